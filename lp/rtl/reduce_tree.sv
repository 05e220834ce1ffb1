// ============================================================================
// reduce_tree.sv : sum of the four slice chunk sums modulo p
// ============================================================================

module reduce_tree
  import field_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       sum_valid,
  input  logic [3:0][30:0] sum_data,

  output logic             tree_valid,
  output logic [30:0]      tree_sum
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic             in_valid;
  logic [3:0][30:0] in_sum;

  // The slices run in lockstep, so their sums arrive together.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= &sum_valid;
    end
  end

  // The sums are used only with their valid, so they load only with it.
  logic input_clk;

  clock_gate u_cg_input (
    .clk         (clk),
    .enable      (&sum_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_sum <= sum_data;
  end

  // ---------------------------------------------------------------------------
  // Add modulo p
  // ---------------------------------------------------------------------------

  function automatic logic [33:0] majority(input logic [33:0] x, input logic [33:0] y,
                                           input logic [33:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // The raw sum is below 4p, so one of four candidates raw - k * p is the
  // result. The carry-save levels are written out by hand so that each
  // candidate gets its own carry-propagate add and all four run side by side.
  localparam logic [33:0] MINUS_P1 = -34'(P);
  localparam logic [33:0] MINUS_P2 = -(34'(P) * 34'd2);
  localparam logic [33:0] MINUS_P3 = -(34'(P) * 34'd3);

  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] save_sum;
  logic [33:0] save_carry;
  // Each candidate is used by its sign and its low 31 bits only
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][33:0] candidate;
  // verilator lint_on UNUSEDSIGNAL
  logic [30:0] reduced;

  assign first_sum   = 34'(in_sum[0]) ^ 34'(in_sum[1]) ^ 34'(in_sum[2]);
  assign first_carry = majority(34'(in_sum[0]), 34'(in_sum[1]), 34'(in_sum[2])) << 1;
  assign save_sum    = first_sum ^ first_carry ^ 34'(in_sum[3]);
  assign save_carry  = majority(first_sum, first_carry, 34'(in_sum[3])) << 1;

  assign candidate[0] = save_sum + save_carry;
  assign candidate[1] = (save_sum ^ save_carry ^ MINUS_P1)
                      + (majority(save_sum, save_carry, MINUS_P1) << 1);
  assign candidate[2] = (save_sum ^ save_carry ^ MINUS_P2)
                      + (majority(save_sum, save_carry, MINUS_P2) << 1);
  assign candidate[3] = (save_sum ^ save_carry ^ MINUS_P3)
                      + (majority(save_sum, save_carry, MINUS_P3) << 1);

  // A candidate below zero has bit 33 set
  always_comb begin
    if (!candidate[3][33]) begin
      reduced = candidate[3][30:0];
    end else if (!candidate[2][33]) begin
      reduced = candidate[2][30:0];
    end else if (!candidate[1][33]) begin
      reduced = candidate[1][30:0];
    end else begin
      reduced = candidate[0][30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= in_valid;
    end
  end

  // The sum is read only with tree_valid, so it loads only with in_valid.
  logic output_clk;

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tree_sum <= reduced;
  end

endmodule

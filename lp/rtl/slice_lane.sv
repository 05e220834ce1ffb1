// ============================================================================
// slice_lane.sv : one Montgomery lane with its build datapath
// ============================================================================

module slice_lane
  import field_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  input  logic             building,
  input  logic [30:0]      challenge,
  input  logic [31:0]      witness,
  input  logic [3:0][30:0] bank_rdata,
  input  logic [1:0]       read_bank,
  input  logic             write_load,

  output logic [30:0]      product,
  output logic [30:0]      write_low_data,
  output logic [30:0]      write_high_data
);

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // The bank word is eqL while streaming and the entry e while building.
  logic [30:0] operand_b;
  logic [31:0] operand_a;

  assign operand_b = bank_rdata[read_bank];
  assign operand_a = building ? {1'b0, challenge} : witness;

  mont_mul u_mont_mul (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .y   (product)
  );

  // ---------------------------------------------------------------------------
  // Build: e - e*r and e*r
  // ---------------------------------------------------------------------------

  // e is delayed to meet its own product.
  logic [30:0] entry_delay [5];
  logic        entry_clk;

  clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (building),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_delay[0] <= operand_b;
    for (int k = 1; k < 5; k++) begin
      entry_delay[k] <= entry_delay[k-1];
    end
  end

  logic write_clk;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_low_data  <= mod_sub(entry_delay[4], product);
    write_high_data <= product;
  end

endmodule

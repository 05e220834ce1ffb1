// ============================================================================
// slice_acc.sv : lane accumulators and chunk sum register
// ============================================================================

module slice_acc
  import field_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic                   first_beat,
  input  logic                   last_beat,
  input  logic [LANES-1:0][30:0] product,

  output logic                   sum_valid,
  output logic [30:0]            sum_data
);

  // ---------------------------------------------------------------------------
  // Beat flags, delayed to meet the products
  // ---------------------------------------------------------------------------

  logic [4:0] valid_delay;
  logic [4:0] first_delay;
  logic [4:0] last_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[3:0], first_beat};
    last_delay  <= {last_delay[3:0], last_beat};
  end

  // ---------------------------------------------------------------------------
  // Lane accumulators
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][30:0] accumulator;
  logic                   chunk_done;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid_delay[4]) begin
        accumulator[lane] <= first_delay[4] ? product[lane]
                                            : mod_add(accumulator[lane], product[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_done <= 1'b0;
    end else begin
      chunk_done <= valid_delay[4] && last_delay[4];
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk sum
  // ---------------------------------------------------------------------------

  logic [30:0] lane_total;

  always_comb begin
    lane_total = accumulator[0];
    for (int lane = 1; lane < LANES; lane++) begin
      lane_total = mod_add(lane_total, accumulator[lane]);
    end
  end

  logic sum_clk;

  clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (chunk_done),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_data <= lane_total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= chunk_done;
    end
  end

endmodule

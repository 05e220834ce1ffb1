// ============================================================================
// eval_acc.sv : evaluation accumulator over the chunks of a table
// ============================================================================

module eval_acc
  import field_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        product_valid,
  input  logic        product_first,
  input  logic        product_last,
  input  logic [30:0] product,

  output logic        result_valid,
  output logic [30:0] result
);

  logic result_clk;

  clock_gate u_cg_result (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= product_first ? product : mod_add(result, product);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid && product_last;
    end
  end

endmodule

// ============================================================================
// xcheck_bad_top.sv : top whose cmd_ready register has no reset
// ============================================================================
module chiffonier_mle (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wit_valid,
  output logic         wit_ready,
  input  logic [255:0] wit_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic hold;

  always_ff @(posedge core_clk) begin
    wit_ready <= core_rst_n;
    res_valid <= 1'b0;
    hold      <= hold;
    cmd_ready <= core_rst_n & hold;
  end

  always_ff @(posedge ring_clk) begin
    ring_in_ready  <= ring_rst_n;
    ring_out_valid <= 1'b0;
  end

  assign res_data      = '0;
  assign ring_out_data = '0;
  assign scan_out      = scan_in;

endmodule

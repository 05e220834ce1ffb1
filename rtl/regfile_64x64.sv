// ============================================================================
// regfile_64x64.sv : clock-gated 64x64 two-port register file
// ============================================================================

module regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic gclk;

  // One gate serves both ports
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wen | ren),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (gclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

// ============================================================================
// sram_256x32.sv : clock-gated 256x32 single-port SRAM
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic gclk;

  // The macro is clocked only in cycles with ce set, which saves its clock
  // power and keeps its output register from going unknown on idle edges.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

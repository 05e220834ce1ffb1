// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst,
  output logic port_block
);

  logic stage1_n;
  logic stage2_n;

  // Assertion and release both pass the two flops, so these have no reset.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_pin;
    stage2_n <= stage1_n;
  end

  // Bypass mux
  // It is built from kit cells because synthesis otherwise folds the pin and
  // the second flop into one consensus term, which the functional mode's case
  // analysis on scan_mode cannot block, so the raw reset would reach every
  // synchronous reset in the crossing analysis.
  logic scan_mode_n;
  logic rst_n_selected;

  INVx2_ASAP7_75t_R u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_pin),
    .B1 (scan_mode_n),
    .B2 (stage2_n),
    .Y  (rst_n_selected)
  );

  assign rst = !rst_n_selected;

  // Ready outputs are gated by the flopped reset in every mode, so the pin
  // never reaches an output port through the scan bypass.
  assign port_block = !stage2_n;

endmodule

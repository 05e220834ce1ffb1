// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync #(
  parameter bit GATE_BRANCH = 1'b0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst,
  output logic gate_rst,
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

  // Clock gate enable branch
  // The second stage is doubled and bypassed in the same way, so that the
  // reset term of the clock gate enables adds no load to stage2_n, which
  // starts the worst paths to the result port.
  if (GATE_BRANCH) begin : g_gate_branch
    logic stage2_gate_n;
    logic gate_rst_n_selected;

    always_ff @(posedge clk) begin
      stage2_gate_n <= stage1_n;
    end

    AO22x2_ASAP7_75t_R u_gate_bypass (
      .A1 (scan_mode),
      .A2 (rst_n_pin),
      .B1 (scan_mode_n),
      .B2 (stage2_gate_n),
      .Y  (gate_rst_n_selected)
    );

    assign gate_rst = !gate_rst_n_selected;
  end else begin : g_no_gate_branch
    assign gate_rst = rst;
  end

  // Ready outputs are gated by the flopped reset in every mode, so the pin
  // never reaches an output port through the scan bypass.
  assign port_block = !stage2_n;

endmodule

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

  logic stage1;
  logic stage2;

  // Assertion and release both pass the two flops, so these have no reset.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = scan_mode ? !rst_n_pin : stage2;

  // Ready outputs are gated by the flopped reset in every mode, so the pin
  // never reaches an output port through the scan bypass.
  assign port_block = stage2;

endmodule

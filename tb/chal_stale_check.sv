// ============================================================================
// chal_stale_check.sv : CHAL_STALE set wins over a same-cycle clear
// ============================================================================
`timescale 1ns/1ps

module chal_stale_check (
  input logic core_clk,
  input logic rst,
  input logic stale_set,
  input logic stale_clear,
  input logic chal_stale
);

  int unsigned both_cycles = 0;

  set_wins: assert property (@(posedge core_clk) disable iff (rst) stale_set |=> chal_stale)
    else $error("CHAL_STALE 0 after a set (clear in the same cycle: %b)", $past(stale_clear));

  // Counted as it happens, because the bench's last line must stay its verdict
  always @(posedge core_clk) begin
    if (!rst && stale_set && stale_clear) begin
      both_cycles++;
      $display("NOTE CHAL_STALE set and clear in one cycle at %0.3f ns (%0d so far)", $realtime, both_cycles);
    end
  end

endmodule

bind core_regs chal_stale_check u_chal_stale_check (.*);

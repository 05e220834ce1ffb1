// ============================================================================
// clock_weak_tree.v : clock through an x2 buffer and a gate
// ============================================================================
module weak_tree (core_clk, enable, d, q);
  input core_clk;
  input enable;
  input d;
  output [2:0] q;
  wire clock_buffered, clock_gated, clock_and, clock_root;

  assign clock_root = core_clk;
  BUFx2_ASAP7_75t_R u_buffer (.A(clock_root), .Y(clock_buffered));
  ICGx4_ASAP7_75t_R u_gate (.CLK(clock_buffered), .ENA(enable), .SE(1'b0), .GCLK(clock_gated));
  AND2x2_ASAP7_75t_R u_and (.A(clock_buffered), .B(enable), .Y(clock_and));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clock_gated), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clock_and), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clock_root), .D(d), .QN(q[2]));
endmodule

// ============================================================================
// slvt_heavy_top.v : top netlist placing the heavy slice four times
// ============================================================================
module chiffonier_mle (a, y);
  input a;
  output [3:0] y;
  wire n1;

  INVx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(y[3]));
  mle_slice u_slice0 (.a(n1), .b(a), .y(y[0]));
  mle_slice u_slice1 (.a(n1), .b(a), .y(y[1]));
  mle_slice u_slice2 (.a(n1), .b(a), .y(y[2]));
  mle_slice \u_slice3 (.a(n1), .b(a), .y());
endmodule

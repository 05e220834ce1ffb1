// ============================================================================
// slvt_heavy_slice.v : slice netlist with four SLVT cells of ten
// ============================================================================
module mle_slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  INVx2_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u2 (.A(b), .Y(n2));
  NAND2x1_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
  NOR2x1_ASAP7_75t_SL u4 (.A(n1), .B(n3), .Y(n4));
  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R u9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule

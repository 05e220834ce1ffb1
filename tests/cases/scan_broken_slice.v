// ============================================================================
// scan_broken_slice.v : slice with a crossed and an open chain
// ============================================================================
module mle_slice (core_clk, rst_n, scan_en, scan_in, scan_out, ctl_valid, ctl_op, ctl_data,
    wit_valid, wit_data, wit_chunk_end, sum_valid, sum_data, sts_build_done, sts_busy);
  input core_clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input ctl_valid;
  input [4:0] ctl_op;
  input [30:0] ctl_data;
  input wit_valid;
  input [63:0] wit_data;
  input wit_chunk_end;
  output sum_valid;
  output [30:0] sum_data;
  output sts_build_done;
  output sts_busy;

  wire q0_0, q0_1, q0_2, q1_0, q1_1, q1_2, q2_0, q2_1, q2_2, q3_0, q3_1, q3_2;

  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q0_0), .QN(q0_1));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q0_1), .QN(q0_2));
  assign scan_out[0] = q0_2;
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q1_0), .QN(q1_1));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q1_1), .QN(q1_2));
  assign scan_out[1] = q1_2;
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q1_0), .QN(q2_1));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q2_1), .QN(q2_2));
  assign scan_out[2] = q2_2;
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q3_0), .QN(q3_1));
  SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(), .QN(q3_2));
  assign scan_out[3] = q3_2;
endmodule

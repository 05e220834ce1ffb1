// ============================================================================
// INVx2_ASAP7_75t_R.sv : simulation model of the x2 inverter
// ============================================================================

module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

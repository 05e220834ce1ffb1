// ============================================================================
// mont_mul.sv : Montgomery product modulo p, five register ranks
// ============================================================================

module mont_mul
  import field_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [30:0] b,
  output logic [30:0] y
);

  // ---------------------------------------------------------------------------
  // Rank 1: operands
  // ---------------------------------------------------------------------------

  logic [31:0] a_q;
  logic [30:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // ---------------------------------------------------------------------------
  // Rank 2: byte partial products a[8k+7:8k] * b
  // ---------------------------------------------------------------------------

  logic [38:0] partial [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= a_q[8*k +: 8] * b_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Rank 3: full product t = a * b
  // ---------------------------------------------------------------------------

  logic [62:0] product;
  logic [31:0] t_low;
  logic [30:0] t_high;

  assign product = {24'd0, partial[0]}
                 + {16'd0, partial[1], 8'd0}
                 + {8'd0,  partial[2], 16'd0}
                 + {partial[3], 24'd0};

  // t < 2^32 * p, so the upper half is below p and fits 31 bits.
  always_ff @(posedge clk) begin
    t_low  <= product[31:0];
    t_high <= product[62:32];
  end

  // ---------------------------------------------------------------------------
  // Rank 4: unfolded result
  // ---------------------------------------------------------------------------

  // -p^-1 mod 2^32 is 15 * 2^27 - 1, so the reduction factor is
  // m = q * 2^27 - t_low mod 2^32 with q = 15 * t_low mod 32. Expanding
  // (t + m * p) / 2^32 and dropping multiples of p leaves
  // U = (32 * t_high + q * p - 15 * t_low) / 32, exact and in (-p, 2p).
  // This keeps m itself and its carry out of the datapath.
  logic [4:0]  q;
  logic [35:0] q_times_p;
  logic [32:0] unfolded;

  assign q         = 5'((t_low[4:0] << 4) - t_low[4:0]);
  assign q_times_p = {31'd0, q} * {5'd0, P};
  assign unfolded  = 33'(({2'd0, t_high, 5'd0}
                        + {2'd0, q_times_p}
                        - {2'd0, t_low, 4'd0}
                        + {6'd0, t_low}) >> 5);

  logic [32:0] unfolded_q;

  always_ff @(posedge clk) begin
    unfolded_q <= unfolded;
  end

  // ---------------------------------------------------------------------------
  // Rank 5: fold into [0, p)
  // ---------------------------------------------------------------------------

  // Arithmetic on 31 bits is exact here because every result lies below p.
  always_ff @(posedge clk) begin
    if (unfolded_q[32]) begin
      y <= unfolded_q[30:0] + P;
    end else if (unfolded_q[31:0] < {1'b0, P}) begin
      y <= unfolded_q[30:0];
    end else begin
      y <= unfolded_q[30:0] - P;
    end
  end

endmodule

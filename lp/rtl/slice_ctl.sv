// ============================================================================
// slice_ctl.sv : slice control decode and build level sequencing
// ============================================================================

module slice_ctl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ctl_valid,
  input  logic [4:0]  ctl_op,
  input  logic [30:0] ctl_data,

  output logic        building,
  output logic        read_en,
  output logic [8:0]  read_index,
  output logic        read_side,
  output logic        write_load,
  output logic        write_en,
  output logic [8:0]  write_index,
  output logic        write_side,
  output logic [7:0]  level_row,
  output logic [30:0] challenge,

  output logic [1:0]  seed_write,
  output logic [30:0] seed_value,

  output logic        sts_build_done,
  output logic        sts_busy
);

  // ---------------------------------------------------------------------------
  // Opcodes and build state
  // ---------------------------------------------------------------------------

  localparam logic [4:0] OP_SEED0 = 5'h01;
  localparam logic [4:0] OP_SEED1 = 5'h02;
  localparam logic [4:0] OP_BUILD = 5'h03;
  localparam logic [4:0] OP_CHAL  = 5'h10;

  localparam int LEVELS = 9;

  logic [8:0] level_bit;
  logic       draining;
  logic       build_start;
  logic       level_start;
  logic       drain_done;

  assign build_start = ctl_valid && ctl_op == OP_BUILD && !building;

  // ---------------------------------------------------------------------------
  // Challenges and seeds
  // ---------------------------------------------------------------------------

  logic [LEVELS-1:0][30:0] challenges;

  for (genvar m = 0; m < LEVELS; m++) begin : g_challenge
    logic write;
    logic gated_clk;

    assign write = ctl_valid && ctl_op == OP_CHAL + 5'(m);

    clock_gate u_cg_challenge (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      challenges[m] <= ctl_data;
    end
  end

  // The select can change only in the cycle after a challenge write, a
  // build start, the end of a level or a reset, so it is clocked then alone.
  logic challenge_load;
  logic challenge_clk;

  always_ff @(posedge clk) begin
    challenge_load <= rst || build_start || drain_done || (ctl_valid && ctl_op[4]);
  end

  clock_gate u_cg_select (
    .clk         (clk),
    .enable      (challenge_load),
    .test_enable (scan_en),
    .gclk        (challenge_clk)
  );

  // One-hot select by level, registered ahead of the level's first product
  always_ff @(posedge challenge_clk) begin
    challenge <= '0;
    for (int m = 0; m < LEVELS; m++) begin
      if (level_bit[m]) begin
        challenge <= challenges[m];
      end
    end
  end

  // Seeds arrive before BUILD. One sent during a build is dropped, because
  // the build owns every bank port then.
  assign seed_write[0] = ctl_valid && ctl_op == OP_SEED0 && !building;
  assign seed_write[1] = ctl_valid && ctl_op == OP_SEED1 && !building;
  assign seed_value    = ctl_data;

  // ---------------------------------------------------------------------------
  // Level sequencing
  // ---------------------------------------------------------------------------

  // read_pipe[k] is set k + 1 cycles after a read. Stage 5 loads the lane
  // write registers and stage 6 is the write itself.
  logic [6:0] read_pipe;
  logic [8:0] read_next;

  assign read_en     = building && !draining;
  assign read_next   = read_index + 9'd1;
  assign drain_done  = draining && read_pipe[5:0] == '0;
  assign level_start = build_start || (drain_done && !level_bit[LEVELS-1]);

  // A level is left when only its last write is in flight, so that the next
  // level reads in the cycle after that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      building       <= 1'b0;
      draining       <= 1'b0;
      read_index     <= '0;
      read_side      <= 1'b0;
      level_bit      <= 9'd1;
      sts_build_done <= 1'b0;
    end else if (build_start) begin
      building       <= 1'b1;
      draining       <= 1'b0;
      read_index     <= '0;
      read_side      <= 1'b0;
      level_bit      <= 9'd1;
      sts_build_done <= 1'b0;
    end else if (read_en) begin
      if (read_next == level_bit) begin
        draining   <= 1'b1;
        read_index <= '0;
      end else begin
        read_index <= read_next;
      end
    end else if (drain_done) begin
      draining <= 1'b0;
      if (level_bit[LEVELS-1]) begin
        building       <= 1'b0;
        sts_build_done <= 1'b1;
      end else begin
        read_side <= !read_side;
        level_bit <= level_bit << 1;
      end
    end
  end

  assign sts_busy  = building;
  assign level_row = level_bit[8:1];

  // ---------------------------------------------------------------------------
  // Write sequencing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[5:0], read_en};
    end
  end

  assign write_load = read_pipe[5];
  assign write_en   = read_pipe[6];
  assign write_side = !read_side;

  always_ff @(posedge clk) begin
    if (level_start) begin
      write_index <= '0;
    end else if (write_en) begin
      write_index <= write_index + 9'd1;
    end
  end

endmodule

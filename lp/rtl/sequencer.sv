// ============================================================================
// sequencer.sv : commands, sessions, build control and slice control
// ============================================================================

module sequencer
  import field_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              gate_rst,
  input  logic              port_block,
  input  logic              scan_en,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  // Bits 59:53 and 47:32 are ignored fields of the command word
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]       cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              cmd_en,

  input  logic              wit_accept,
  output logic              stream_open_next,

  output logic              session_go,
  output logic [3:0]        session_h,
  output logic [7:0]        chunk_mask,
  output logic [19:0][30:0] chal,

  input  logic [7:0][30:0]  seed,
  input  logic              seeds_done,
  input  logic              eqh_done,

  output logic [3:0]        ctl_valid,
  output logic [3:0][4:0]   ctl_op,
  output logic [3:0][30:0]  ctl_data,
  input  logic [3:0]        slice_done,

  input  logic              result_entered,
  input  logic              result_held,

  output logic [2:0]        cmd_error,
  output logic              session_open,
  output logic              building,
  output logic              build_waiting,
  output logic [15:0]       tables_left,
  output logic              stale_set
);

  localparam logic [3:0] OP_CHAL  = 4'h1;
  localparam logic [3:0] OP_BUILD = 4'h2;

  localparam logic [4:0] CTL_SEED0 = 5'h01;
  localparam logic [4:0] CTL_SEED1 = 5'h02;
  localparam logic [4:0] CTL_BUILD = 5'h03;
  localparam logic [4:0] CTL_CHAL  = 5'h10;

  // ---------------------------------------------------------------------------
  // Command port
  // ---------------------------------------------------------------------------

  logic cmd_ready_q;
  logic cmd_accept;
  logic build_accept;

  assign cmd_ready  = cmd_ready_q & ~port_block;
  assign cmd_accept = cmd_valid & cmd_ready;

  // A valid BUILD must drop cmd_ready in the very next cycle, so this part of
  // the decode runs on the port itself. Everything else is decoded from the
  // command register one cycle later.
  assign build_accept = cmd_accept
                     && cmd_data[63:60] == OP_BUILD
                     && cmd_data[15:0] != 16'd0
                     && cmd_data[19:16] <= 4'd8;

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  logic        cmd_q_valid;
  logic [3:0]  cmd_q_op;
  logic [4:0]  cmd_q_index;
  logic [31:0] cmd_q_word;

  // The register is read only with cmd_q_valid or while it holds a waiting
  // BUILD, so it loads only when a command is offered to a ready port.
  logic command_clk;

  clock_gate u_cg_command (
    .clk         (clk),
    .enable      (cmd_valid && cmd_ready_q),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_q_op    <= cmd_data[63:60];
    cmd_q_index <= cmd_data[52:48];
    cmd_q_word  <= cmd_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_q_valid <= 1'b0;
    end else begin
      cmd_q_valid <= cmd_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode and challenges
  // ---------------------------------------------------------------------------

  logic       is_chal;
  logic       is_build;
  logic       chal_ok;
  logic       build_ok;
  logic       build_start;
  logic [3:0] cmd_q_h;
  logic [15:0] cmd_q_tables;

  assign cmd_q_h      = cmd_q_word[19:16];
  assign cmd_q_tables = cmd_q_word[15:0];

  assign is_chal  = cmd_q_valid && cmd_q_op == OP_CHAL;
  assign is_build = cmd_q_valid && cmd_q_op == OP_BUILD;
  assign chal_ok  = cmd_q_index <= 5'd19 && cmd_q_word < {1'b0, P};
  assign build_ok = cmd_q_tables != 16'd0 && cmd_q_h <= 4'd8;

  assign cmd_error[0] = cmd_q_valid && !is_chal && !is_build;
  assign cmd_error[1] = is_chal && !chal_ok;
  assign cmd_error[2] = is_build && !build_ok;

  // Challenge store and written flags
  logic chal_clk;

  clock_gate u_cg_chal (
    .clk         (clk),
    .enable      (gate_rst || is_chal || build_start),
    .test_enable (scan_en),
    .gclk        (chal_clk)
  );

  always_ff @(posedge chal_clk) begin
    if (rst) begin
      chal <= '0;
    end else if (is_chal && chal_ok) begin
      chal[cmd_q_index] <= cmd_q_word[30:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Session state
  // ---------------------------------------------------------------------------

  logic        session_active;
  logic        build_end;
  logic        stream_open;
  logic [15:0] tables_to_finish;
  logic [15:0] results_left;
  logic [16:0] beat_countdown;
  logic        in_table;
  logic        table_last_accept;
  logic        session_last_accept;
  logic        build_waiting_next;
  logic        building_next;
  logic [7:0]  start_mask;

  // Challenges cannot change between the accept of a BUILD and the end of its
  // build because cmd_ready stays low all that time, so the build reads the
  // challenge registers directly and no copy is kept.
  assign build_start = build_waiting && !session_active;

  assign start_mask = 8'((9'd1 << cmd_q_h) - 9'd1);

  assign table_last_accept   = wit_accept && beat_countdown == 17'd0;
  assign session_last_accept = table_last_accept && tables_to_finish == 16'd1;

  assign stream_open_next   = build_end || (stream_open && !session_last_accept);
  assign build_waiting_next = build_accept || (build_waiting && !build_start);
  assign building_next      = build_start || (building && !build_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready_q    <= 1'b1;
      build_waiting  <= 1'b0;
      building       <= 1'b0;
      session_active <= 1'b0;
      stream_open    <= 1'b0;
      session_go     <= 1'b0;
    end else begin
      cmd_ready_q    <= cmd_en && !build_waiting_next && !building_next;
      build_waiting  <= build_waiting_next;
      building       <= building_next;
      stream_open    <= stream_open_next;
      session_go     <= build_start;

      if (build_start) begin
        session_active <= 1'b1;
      end else if (result_entered && results_left == 16'd1) begin
        session_active <= 1'b0;
      end
    end
  end

  // Session shape and table counts
  // The table count moves only on a last beat, which has a zero countdown,
  // so the enable takes the countdown alone and leaves out the witness port.
  logic session_clk;

  clock_gate u_cg_session (
    .clk         (clk),
    .enable      (gate_rst || build_start || beat_countdown == 17'd0 || result_entered),
    .test_enable (scan_en),
    .gclk        (session_clk)
  );

  always_ff @(posedge session_clk) begin
    if (rst) begin
      session_h        <= '0;
      chunk_mask       <= '0;
      tables_to_finish <= '0;
      results_left     <= '0;
    end else if (build_start) begin
      session_h        <= cmd_q_h;
      chunk_mask       <= start_mask;
      tables_to_finish <= cmd_q_tables;
      results_left     <= cmd_q_tables;
    end else begin
      if (table_last_accept) begin
        tables_to_finish <= tables_to_finish - 16'd1;
      end

      if (result_entered) begin
        results_left <= results_left - 16'd1;
      end
    end
  end

  // Beat count
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_countdown <= '0;
      in_table       <= 1'b0;
    end else if (build_start) begin
      beat_countdown <= {start_mask, 9'h1FF};
      in_table       <= 1'b0;
    end else if (wit_accept) begin
      if (table_last_accept) begin
        beat_countdown <= {chunk_mask, 9'h1FF};
        in_table       <= 1'b0;
      end else begin
        beat_countdown <= beat_countdown - 17'd1;
        in_table       <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Written challenges
  // ---------------------------------------------------------------------------

  logic [19:0] chal_written;
  logic [19:0] chal_used;

  // A CHAL can't meet a build start: cmd_ready is low from the BUILD's accept
  always_ff @(posedge chal_clk) begin
    if (rst) begin
      chal_written <= '0;
    end else if (build_start) begin
      chal_written <= '0;
    end else if (is_chal && chal_ok) begin
      chal_written[cmd_q_index] <= 1'b1;
    end
  end

  // Variables 0 to 11 + h of the waiting BUILD
  always_comb begin
    for (int v = 0; v < 20; v++) begin
      chal_used[v] = v < 12 + int'(cmd_q_h);
    end
  end

  assign stale_set = build_start && |(chal_used & ~chal_written);

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign session_open = session_active || result_held;
  assign tables_left  = tables_to_finish - {15'd0, in_table};

  // ---------------------------------------------------------------------------
  // Slice control
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_CHAL,
    STEP_SEEDS,
    STEP_SEED0,
    STEP_SEED1,
    STEP_BUILD,
    STEP_FALL,
    STEP_DONE
  } step_t;

  step_t      step;
  logic [3:0] chal_step;
  logic [3:0] slice_done_q;
  logic       control_clk;

  always_ff @(posedge clk) begin
    slice_done_q <= slice_done;
  end

  // The slices still show the previous build as done for a few cycles after
  // BUILD, so the end is taken only after all four have been seen low.
  assign build_end = step == STEP_DONE && &slice_done_q && eqh_done;

  // Every control word is zero in STEP_DONE, the only step that leads back
  // to STEP_IDLE, so the step and the words can hold while idle.
  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (gate_rst || session_go || step != STEP_IDLE),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      step      <= STEP_IDLE;
      chal_step <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (session_go) begin
            step      <= STEP_CHAL;
            chal_step <= '0;
          end
        end

        STEP_CHAL: begin
          chal_step <= chal_step + 4'd1;
          if (chal_step == 4'd8) begin
            step <= STEP_SEEDS;
          end
        end

        STEP_SEEDS: begin
          if (seeds_done) begin
            step <= STEP_SEED0;
          end
        end

        STEP_SEED0: step <= STEP_SEED1;
        STEP_SEED1: step <= STEP_BUILD;
        STEP_BUILD: step <= STEP_FALL;

        STEP_FALL: begin
          if (slice_done_q == 4'd0) begin
            step <= STEP_DONE;
          end
        end

        STEP_DONE: begin
          if (build_end) begin
            step <= STEP_IDLE;
          end
        end

        default: step <= STEP_IDLE;
      endcase
    end
  end

  // Control words
  logic [30:0] chal_word;

  assign chal_word = chal[5'd3 + {1'b0, chal_step}];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      ctl_valid <= '0;
      ctl_op    <= '0;
      ctl_data  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ctl_valid[s] <= 1'b0;
        ctl_op[s]    <= '0;
        ctl_data[s]  <= '0;

        case (step)
          STEP_CHAL: begin
            ctl_valid[s] <= 1'b1;
            ctl_op[s]    <= CTL_CHAL | {1'b0, chal_step};
            ctl_data[s]  <= chal_word;
          end

          STEP_SEED0: begin
            ctl_valid[s] <= 1'b1;
            ctl_op[s]    <= CTL_SEED0;
            ctl_data[s]  <= seed[2 * s];
          end

          STEP_SEED1: begin
            ctl_valid[s] <= 1'b1;
            ctl_op[s]    <= CTL_SEED1;
            ctl_data[s]  <= seed[2 * s + 1];
          end

          STEP_BUILD: begin
            ctl_valid[s] <= 1'b1;
            ctl_op[s]    <= CTL_BUILD;
          end

          default: ;
        endcase
      end
    end
  end

endmodule

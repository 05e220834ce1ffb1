// ============================================================================
// chiffonier_mle_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module chiffonier_mle_tb;

  import mle_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test_name     = "workload";
  string   case_dir      = "tests/cases";
  bit      verbose       = 1'b0;
  int      seed          = 1;
  real     period_ns     = 0.943;
  int      core_high_ps  = 471;
  int      core_low_ps   = 472;
  int      core_start_ps = 0;
  int      ring_start_ps = 0;
  realtime watchdog_ns   = 1_000_000.0;

  localparam int BUILD_LIMIT  = 800;
  localparam int STREAM_LIMIT = 8216;
  localparam int TAIL_LIMIT   = 24;
  localparam int MAX_FAILURES = 25;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         wit_valid      = 1'b0;
  logic         wit_ready;
  logic [255:0] wit_data       = '0;
  logic         cmd_valid      = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data       = '0;
  logic         res_valid;
  logic         res_ready      = 1'b0;
  logic [31:0]  res_data;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [15:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [19:0]  scan_in        = '0;
  logic [19:0]  scan_out;

  chiffonier_mle dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .wit_valid      (wit_valid),
    .wit_ready      (wit_ready),
    .wit_data       (wit_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================

  int        failures   = 0;
  bit [31:0] rng_state  = 32'h1234_5678;
  longint    core_cycle = 0;
  longint    ring_cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL [%s] t=%0.3f ns core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    if (failures == MAX_FAILURES)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE [%s] t=%0.3f ns core cycle %0d: %s", test_name, $realtime, core_cycle, message);
  endfunction

  function automatic bit [31:0] random32();
    rng_state = xorshift32(rng_state);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic bit [31:0] random_element();
    return random32() % P;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    #(core_start_ps * 1ps);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
      #(core_low_ps * 1ps);
    end
  endtask

  task automatic run_ring_clock();
    #(ring_start_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  endtask

  // A pin change at the same picosecond as a rising edge races the sampling
  // flip-flop, so reset pins only move while clear of every rising edge.
  function automatic bit near_rising_edge(realtime at);
    longint at_ps;
    longint core_phase;
    longint ring_phase;
    int     period_ps;
    at_ps      = longint'(at * 1000.0);
    period_ps  = core_high_ps + core_low_ps;
    core_phase = (at_ps - longint'(core_start_ps)) % longint'(period_ps);
    ring_phase = (at_ps - longint'(ring_start_ps)) % 64'sd10000;
    if (core_phase < 0)
      core_phase += longint'(period_ps);
    if (ring_phase < 0)
      ring_phase += 10000;
    return core_phase < 80 || core_phase > longint'(period_ps) - 80 || ring_phase < 80 || ring_phase > 9920;
  endfunction

  task automatic step_clear_of_edges(realtime length = 0.0);
    while (near_rising_edge($realtime) || (length > 0.0 && near_rising_edge($realtime + length)))
      #0.1ns;
  endtask

  // ==========================================================================
  // Reset models
  // ==========================================================================

  bit [1:0] core_sync         = 2'b00;
  bit       core_in_reset     = 1'b0;
  bit       core_was_in_reset = 1'b0;
  bit       core_seen_reset   = 1'b0;
  bit       core_armed        = 1'b0;
  longint   core_exit_cycle   = -1;
  realtime  core_entry_time   = 0.0;
  realtime  core_exit_time    = 0.0;
  realtime  core_fall_time    = 0.0;
  realtime  core_rise_time    = 0.0;
  int       core_resets       = 0;

  bit [1:0] ring_sync         = 2'b00;
  bit       ring_in_reset     = 1'b0;
  bit       ring_was_in_reset = 1'b0;
  bit       ring_seen_reset   = 1'b0;
  bit       ring_armed        = 1'b0;
  longint   ring_exit_cycle   = -1;
  realtime  ring_entry_time   = 0.0;
  realtime  ring_exit_time    = 0.0;
  int       ring_resets       = 0;

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;

  // ==========================================================================
  // Command, session and result model
  // ==========================================================================

  bit [31:0]    challenge [CHALLENGES];
  session_model stream_sessions [$];
  bit [31:0]    expected_results [$];
  bit [3:0]     sticky_model       = '0;
  bit           cmd_en_model       = 1'b1;
  bit [29:0]    scratch_model      = '0;
  longint       beats_remaining    = 0;
  longint       tables_accepted    = 0;
  longint       results_done       = 0;
  longint       results_total      = 0;
  longint       tables_finished    = 0;
  longint       result_count_model = 0;
  int           flush_count        = 0;

  // per-table timing, indexed from the last reset
  longint       first_beat_cycle [$];
  longint       last_beat_cycle  [$];
  bit           last_beat_free   [$];
  int           table_height     [$];
  longint       tails            [$];
  longint       beat_in_table    = 0;
  longint       table_first      = 0;

  // build tracking
  bit           build_pending    = 1'b0;
  bit           build_at_once    = 1'b0;
  longint       build_accept     = 0;
  longint       beats_ahead      = 0;
  longint       build_cycles_max = -1;
  longint       stream_cycles_max = -1;
  longint       tail_cycles_max  = -1;
  int           builds_measured  = 0;

  // transfer flags of the edge just past, read by the drivers at the falling edge
  bit           cmd_fired        = 1'b0;
  bit           wit_fired        = 1'b0;
  bit           res_fired        = 1'b0;
  longint       cmd_fire_cycle   = 0;
  bit           result_shown     = 1'b0;
  bit           res_hold_valid   = 1'b0;
  logic [31:0]  res_hold_data    = '0;
  bit           cmd_en_changing  = 1'b0;
  bit           wit_meta_last    = 1'b0;
  bit           wit_meta_first   = 1'b0;
  int           wit_meta_height  = 0;

  function automatic bit session_open();
    return results_done < tables_accepted;
  endfunction

  function automatic void decode_command(bit [63:0] word);
    bit [3:0] opcode;
    int       index;
    int       height;
    int       tables;
    opcode = word[63:60];
    index  = int'(word[52:48]);
    height = int'(word[19:16]);
    tables = int'(word[15:0]);
    if (opcode == 4'h1) begin
      if (index > 19 || word[31:0] >= P)
        sticky_model[1] = 1'b1;
      else
        challenge[index] = word[31:0];
    end else if (opcode == 4'h2) begin
      if (tables == 0 || height > 8)
        sticky_model[2] = 1'b1;
      else
        accept_build(height, tables);
    end else begin
      sticky_model[0] = 1'b1;
    end
  endfunction

  bit [31:0] next_session_seed = 32'h0;
  bit [63:0] next_session_raw  = 64'h0;
  bit [31:0] next_session_words [$];

  function automatic void accept_build(int height, int tables);
    session_model session;
    bit [31:0]    session_seed;
    session_seed = next_session_seed;
    if (session_seed == 0)
      session_seed = random32() | 32'h1;
    session = new(challenge, height, tables, session_seed, next_session_raw);
    session.expected_words = next_session_words;
    next_session_seed = 0;
    next_session_raw  = 0;
    next_session_words.delete();
    stream_sessions.push_back(session);
    build_pending   = 1'b1;
    build_at_once   = !session_open();
    build_accept    = core_cycle;
    beats_ahead     = beats_remaining;
    beats_remaining += longint'(tables) << (9 + height);
    tables_accepted += longint'(tables);
  endfunction

  function automatic void core_reset_flush();
    if (!core_was_in_reset)
      flush_count++;
    stream_sessions.delete();
    expected_results.delete();
    first_beat_cycle.delete();
    last_beat_cycle.delete();
    last_beat_free.delete();
    table_height.delete();
    foreach (challenge[i])
      challenge[i] = 0;
    sticky_model       = '0;
    cmd_en_model       = 1'b1;
    scratch_model      = '0;
    beats_remaining    = 0;
    tables_accepted    = 0;
    results_done       = 0;
    tables_finished    = 0;
    result_count_model = 0;
    beat_in_table      = 0;
    build_pending      = 1'b0;
    result_shown       = 1'b0;
    res_hold_valid     = 1'b0;
  endfunction

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  always @(posedge core_clk) begin
    bit checking;
    core_cycle++;
    core_was_in_reset = core_in_reset;
    core_in_reset     = core_sync[1];
    core_sync         = {core_sync[0], ~core_rst_n};
    if (core_in_reset && !core_was_in_reset) begin
      core_seen_reset = 1'b1;
      core_entry_time = $realtime;
    end
    if (!core_in_reset && core_was_in_reset && core_seen_reset) begin
      core_armed      = 1'b1;
      core_exit_cycle = core_cycle;
      core_exit_time  = $realtime;
      core_resets++;
    end
    checking = core_seen_reset;

    cmd_fired = 1'b0;
    wit_fired = 1'b0;
    res_fired = 1'b0;

    // ready outputs in reset
    if (checking && core_in_reset) begin
      if (cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready is %b while the core domain is in reset", cmd_ready));
      if (wit_ready !== 1'b0)
        fail($sformatf("wit_ready is %b while the core domain is in reset", wit_ready));
      if (core_was_in_reset && res_valid !== 1'b0)
        fail($sformatf("res_valid is %b after the core domain entered reset", res_valid));
    end

    if (core_armed) begin
      if ($isunknown({cmd_ready, wit_ready, res_valid}))
        fail("unknown value on cmd_ready, wit_ready or res_valid");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("unknown value on res_data while res_valid is 1");

      // result hold
      if (res_hold_valid && !(core_in_reset && core_was_in_reset)) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before the result was transferred");
        else if (res_data !== res_hold_data)
          fail($sformatf("res_data changed from %08h to %08h before the transfer", res_hold_data, res_data));
      end

      cmd_fired = cmd_valid && cmd_ready === 1'b1;
      wit_fired = wit_valid && wit_ready === 1'b1;
      res_fired = res_valid === 1'b1 && res_ready;

      // witness ready rules
      if (wit_ready === 1'b1 && beats_remaining == 0 && !core_in_reset)
        fail("wit_ready is 1 with no beats of an open session remaining");

      // build end and build_cycles
      if (build_pending && wit_ready === 1'b1 && beats_ahead == 0) begin
        build_pending = 1'b0;
        if (build_at_once) begin
          longint cycles;
          cycles = core_cycle - build_accept + 1;
          builds_measured++;
          if (cycles > build_cycles_max)
            build_cycles_max = cycles;
          if (cycles > longint'(BUILD_LIMIT))
            fail($sformatf("build took %0d cycles, limit %0d", cycles, BUILD_LIMIT));
        end
        if (cmd_en_model && cmd_ready !== 1'b1 && !cmd_en_changing)
          fail("cmd_ready did not rise together with wit_ready at the end of the build");
      end else if (build_pending && core_cycle > build_accept && cmd_ready === 1'b1) begin
        fail("cmd_ready is 1 while a BUILD waits or its build runs");
      end

      if (!cmd_en_model && !cmd_en_changing && cmd_ready === 1'b1)
        fail("cmd_ready is 1 while CTRL.CMD_EN is 0");

      if (verbose && (cmd_fired || core_in_reset != core_was_in_reset))
        $display("CORE cycle %0d reset %b cmd %b/%b %016h wit_ready %b", core_cycle, core_in_reset, cmd_valid,
                 cmd_ready, cmd_data, wit_ready);

      // command
      if (cmd_fired) begin
        cmd_fire_cycle = core_cycle;
        decode_command(cmd_data);
      end

      // witness beat
      if (wit_fired) begin
        if (beats_remaining == 0) begin
          fail("a witness beat was accepted with no session beats remaining");
        end else begin
          beats_remaining--;
          if (beats_ahead > 0)
            beats_ahead--;
          if (wit_meta_first)
            table_first = core_cycle;
          if (wit_meta_last) begin
            first_beat_cycle.push_back(table_first);
            last_beat_cycle.push_back(core_cycle);
            last_beat_free.push_back(results_done == tables_finished);
            table_height.push_back(wit_meta_height);
            tables_finished++;
          end
        end
      end

      // result first seen, tail and stream figures
      if (res_valid === 1'b1 && !result_shown) begin
        result_shown = 1'b1;
        if (last_beat_cycle.size() == 0) begin
          fail("res_valid rose before the last beat of its table was accepted");
        end else begin
          longint tail;
          longint stream;
          tail   = core_cycle - last_beat_cycle[0] + 1;
          stream = core_cycle - first_beat_cycle[0] + 1;
          if (last_beat_free[0]) begin
            tails.push_back(tail);
            if (tail > tail_cycles_max)
              tail_cycles_max = tail;
            if (tail > longint'(TAIL_LIMIT))
              fail($sformatf("tail of %0d cycles with free result slots, limit %0d", tail, TAIL_LIMIT));
            if (table_height[0] == 4 && last_beat_cycle[0] - first_beat_cycle[0] == 8191) begin
              if (stream > stream_cycles_max)
                stream_cycles_max = stream;
              if (stream > longint'(STREAM_LIMIT))
                fail($sformatf("stream took %0d cycles, limit %0d", stream, STREAM_LIMIT));
            end
          end
        end
      end

      // result transfer
      if (res_fired) begin
        if (expected_results.size() == 0) begin
          fail($sformatf("unexpected result %08h", res_data));
        end else begin
          bit [31:0] expected;
          expected = expected_results.pop_front();
          if (res_data !== expected)
            fail($sformatf("result %0d is %08h, expected %08h", results_done, res_data, expected));
        end
        if (last_beat_cycle.size() > 0) begin
          void'(first_beat_cycle.pop_front());
          void'(last_beat_cycle.pop_front());
          void'(last_beat_free.pop_front());
          void'(table_height.pop_front());
        end
        results_done++;
        results_total++;
        result_count_model++;
        result_shown = 1'b0;
      end

      res_hold_valid = res_valid === 1'b1 && !res_ready;
      res_hold_data  = res_data;
    end

    if (core_in_reset && core_seen_reset)
      core_reset_flush();
  end

  // ==========================================================================
  // Witness driver
  // ==========================================================================

  int  gap_percent     = 0;
  int  end_gap_percent = 0;
  bit  stream_drop     = 1'b0;
  int  wit_beat_epoch  = 0;

  always @(negedge core_clk) begin
    if (wit_valid && wit_fired)
      wit_valid = 1'b0;
    if (stream_drop && wit_beat_epoch != flush_count)
      wit_valid = 1'b0;
    if (!wit_valid && stream_sessions.size() > 0) begin
      session_model session;
      bit           near_end;
      int           position;
      session  = stream_sessions[0];
      position = session.beat_index % 512;
      near_end = position >= 510 || position == 0;
      if (!chance(gap_percent) && !(near_end && chance(end_gap_percent))) begin
        bit        last;
        bit [31:0] expected;
        wit_meta_first  = session.beat_index == 0;
        wit_meta_height = session.height;
        wit_data        = session.next_beat(last, expected);
        wit_meta_last   = last;
        wit_beat_epoch  = flush_count;
        wit_valid       = 1'b1;
        if (last && session.expected_words.size() > 0)
          expected_results.push_back(session.expected_words.pop_front());
        else if (last)
          expected_results.push_back(expected);
        if (last && session.table_index == session.tables)
          void'(stream_sessions.pop_front());
      end
    end
  end

  // ==========================================================================
  // Result ready driver
  // ==========================================================================

  typedef enum int {READY_ON, READY_OFF, READY_RANDOM} ready_mode_t;

  ready_mode_t res_mode          = READY_ON;
  int          res_ready_percent = 70;
  int          res_burst_left    = 0;

  always @(negedge core_clk) begin
    case (res_mode)
      READY_ON:  res_ready = 1'b1;
      READY_OFF: res_ready = 1'b0;
      default: begin
        if (res_burst_left > 0) begin
          res_burst_left--;
          res_ready = 1'b0;
        end else begin
          if (chance(1) && chance(20))
            res_burst_left = random_range(400, 1400);
          res_ready = chance(res_ready_percent);
        end
      end
    endcase
  end

  // ==========================================================================
  // Core tasks
  // ==========================================================================

  task automatic core_idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send_cmd(bit [63:0] word, int timeout = 4000);
    cmd_data  = word;
    cmd_valid = 1'b1;
    for (int i = 0; i < timeout; i++) begin
      @(negedge core_clk);
      if (cmd_fired) begin
        cmd_valid = 1'b0;
        return;
      end
    end
    fail($sformatf("command %016h not accepted in %0d cycles", word, timeout));
    cmd_valid = 1'b0;
  endtask

  // Every command of the list must be accepted in consecutive cycles.
  task automatic send_cmds_back_to_back(bit [63:0] words [$]);
    longint previous;
    foreach (words[i]) begin
      send_cmd(words[i]);
      if (i > 0 && cmd_fire_cycle != previous + 1)
        fail($sformatf("command %0d accepted %0d cycles after the one before, expected 1", i, cmd_fire_cycle - previous));
      previous = cmd_fire_cycle;
    end
  endtask

  function automatic bit [63:0] chal_word(int index, bit [31:0] value);
    return {4'h1, 7'h0, 5'(index), 16'h0, value};
  endfunction

  function automatic bit [63:0] build_word(int height, int tables);
    return {4'h2, 40'h0, 4'(height), 16'(tables)};
  endfunction

  task automatic load_challenges(bit [31:0] values [CHALLENGES]);
    bit [63:0] words [$];
    for (int v = 0; v < CHALLENGES; v++)
      words.push_back(chal_word(v, values[v]));
    send_cmds_back_to_back(words);
  endtask

  task automatic load_random_challenges();
    bit [31:0] values [CHALLENGES];
    foreach (values[v])
      values[v] = random_element();
    load_challenges(values);
  endtask

  task automatic start_session(int height, int tables, bit [31:0] witness_seed = 0, bit [63:0] raw = 0);
    next_session_seed = witness_seed;
    next_session_raw  = raw;
    send_cmd(build_word(height, tables));
  endtask

  task automatic wait_results(int timeout = 400000);
    for (int i = 0; i < timeout; i++) begin
      if (!session_open() && stream_sessions.size() == 0 && expected_results.size() == 0 && !build_pending)
        return;
      @(negedge core_clk);
    end
    fail($sformatf("results incomplete after %0d cycles: %0d of %0d tables done", timeout, results_done, tables_accepted));
  endtask

  // A beat held after the build has ended counts as a stall.
  task automatic wait_stream_stalled(int cycles = 4, int timeout = 20000);
    int stalled;
    stalled = 0;
    for (int i = 0; i < timeout; i++) begin
      @(negedge core_clk);
      stalled = (wit_valid && !wit_fired && !build_pending) ? stalled + 1 : 0;
      if (stalled >= cycles)
        return;
    end
    fail("the witness stream never stalled");
  endtask

  task automatic wait_beats_taken(int timeout = 400000);
    for (int i = 0; i < timeout; i++) begin
      if (beats_remaining == 0 && stream_sessions.size() == 0)
        return;
      @(negedge core_clk);
    end
    fail("witness beats still open");
  endtask

  task automatic wait_tables_finished(longint count, int timeout = 400000);
    for (int i = 0; i < timeout; i++) begin
      if (tables_finished >= count)
        return;
      @(negedge core_clk);
    end
    fail($sformatf("only %0d tables finished, waiting for %0d", tables_finished + results_done, count));
  endtask

  // ==========================================================================
  // Ring monitor and drivers
  // ==========================================================================

  typedef struct {
    bit [15:0] word [3];
    int        count;
    realtime   first_time;
  } frame_t;

  bit [15:0]   ring_tx [$];
  frame_t      ring_rx [$];
  frame_t      ring_partial;
  int          ring_gap_percent   = 0;
  ready_mode_t ring_out_mode      = READY_ON;
  int          ring_ready_percent = 60;
  bit          ring_in_fired      = 1'b0;
  bit          ring_out_fired     = 1'b0;
  bit          ring_hold_valid    = 1'b0;
  logic [15:0] ring_hold_data     = '0;
  realtime     ring_header_time   = 0.0;

  always @(posedge ring_clk) begin
    bit checking;
    ring_cycle++;
    ring_was_in_reset = ring_in_reset;
    ring_in_reset     = ring_sync[1];
    ring_sync         = {ring_sync[0], ~ring_rst_n};
    if (ring_in_reset && !ring_was_in_reset) begin
      ring_seen_reset = 1'b1;
      ring_entry_time = $realtime;
    end
    if (!ring_in_reset && ring_was_in_reset && ring_seen_reset) begin
      ring_armed      = 1'b1;
      ring_exit_cycle = ring_cycle;
      ring_exit_time  = $realtime;
      ring_resets++;
      if (ring_in_valid && ring_in_ready !== 1'b1)
        fail("ring_in_ready is 0 in the first ring cycle after the ring reset ends");
    end
    checking = ring_seen_reset;

    ring_in_fired  = 1'b0;
    ring_out_fired = 1'b0;

    if (checking && ring_in_reset) begin
      if (ring_in_ready !== 1'b0)
        fail($sformatf("ring_in_ready is %b while the ring domain is in reset", ring_in_ready));
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while the ring domain is in reset", ring_out_valid));
    end

    if (ring_armed) begin
      if ($isunknown({ring_in_ready, ring_out_valid}))
        fail("unknown value on ring_in_ready or ring_out_valid");

      if (ring_hold_valid && !ring_in_reset) begin
        if (ring_out_valid !== 1'b1)
          fail("ring_out_valid fell before the word was transferred");
        else if (ring_out_data !== ring_hold_data)
          fail($sformatf("ring_out_data changed from %04h to %04h before the transfer", ring_hold_data, ring_out_data));
      end

      ring_in_fired  = ring_in_valid && ring_in_ready === 1'b1;
      ring_out_fired = ring_out_valid === 1'b1 && ring_out_ready;

      if (ring_in_fired && ring_in_data[15])
        ring_header_time = $realtime;
      if (verbose && ring_in_fired)
        $display("RING in  %04h at %0.1f", ring_in_data, $realtime);
      if (verbose && ring_out_fired)
        $display("RING out %04h at %0.1f", ring_out_data, $realtime);
      if (verbose && ring_in_reset != ring_was_in_reset)
        $display("RING reset %b at %0.1f", ring_in_reset, $realtime);

      // next node: assemble frames, keep partial ones as they are
      if (ring_out_fired) begin
        if ($isunknown(ring_out_data)) begin
          fail("unknown ring_out_data in a transfer");
        end else if (ring_out_data[15]) begin
          if (ring_partial.count > 0)
            ring_rx.push_back(ring_partial);
          ring_partial.word[0]    = ring_out_data;
          ring_partial.word[1]    = '0;
          ring_partial.word[2]    = '0;
          ring_partial.count      = 1;
          ring_partial.first_time = $realtime;
        end else if (ring_partial.count == 0) begin
          fail($sformatf("ring data word %04h without a header", ring_out_data));
        end else begin
          ring_partial.word[ring_partial.count] = ring_out_data;
          ring_partial.count++;
          if (ring_partial.count == 3) begin
            ring_rx.push_back(ring_partial);
            ring_partial.count = 0;
          end
        end
      end
      ring_hold_valid = ring_out_valid === 1'b1 && !ring_out_ready;
      ring_hold_data  = ring_out_data;
    end

    if (ring_in_reset && ring_seen_reset) begin
      ring_hold_valid = 1'b0;
      if (ring_partial.count > 0) begin
        ring_rx.push_back(ring_partial);
        ring_partial.count = 0;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_in_valid && ring_in_fired)
      ring_in_valid = 1'b0;
    if (!ring_in_valid && ring_tx.size() > 0 && !chance(ring_gap_percent)) begin
      ring_in_data  = ring_tx.pop_front();
      ring_in_valid = 1'b1;
    end
    case (ring_out_mode)
      READY_ON:  ring_out_ready = 1'b1;
      READY_OFF: ring_out_ready = 1'b0;
      default:   ring_out_ready = chance(ring_ready_percent);
    endcase
  end

  // ==========================================================================
  // Ring tasks
  // ==========================================================================

  localparam bit [6:0] ADDR_CTRL         = 7'h00;
  localparam bit [6:0] ADDR_SCRATCH      = 7'h01;
  localparam bit [6:0] ADDR_ERR_CLEAR    = 7'h02;
  localparam bit [6:0] ADDR_STATUS       = 7'h04;
  localparam bit [6:0] ADDR_RESULT_COUNT = 7'h05;
  localparam bit [6:0] ADDR_SESSION      = 7'h06;
  localparam bit [6:0] ADDR_NODE         = 7'h10;

  function automatic bit [15:0] ring_header(bit write, bit response, int hops, bit nack, bit [6:0] addr);
    return {1'b1, write, response, 5'(hops), nack, addr};
  endfunction

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_send(bit [15:0] header, bit [29:0] value);
    ring_tx.push_back(header);
    ring_tx.push_back({1'b0, value[29:15]});
    ring_tx.push_back({1'b0, value[14:0]});
  endtask

  task automatic ring_receive(output frame_t frame, input int timeout = 600);
    for (int i = 0; i < timeout; i++) begin
      if (ring_rx.size() > 0) begin
        frame = ring_rx.pop_front();
        return;
      end
      @(negedge ring_clk);
    end
    fail($sformatf("no ring frame within %0d ring cycles", timeout));
    frame.count = 0;
  endtask

  task automatic ring_wait_tx_empty(int timeout = 2000);
    for (int i = 0; i < timeout; i++) begin
      if (ring_tx.size() == 0 && !ring_in_valid)
        return;
      @(negedge ring_clk);
    end
    fail("ring words not taken by the node");
  endtask

  function automatic bit [29:0] frame_value(frame_t frame);
    return {frame.word[1][14:0], frame.word[2][14:0]};
  endfunction

  // One access to this node. Returns the NACK bit and the value of the response.
  task automatic ring_access(bit write, bit [6:0] addr, bit [29:0] value,
                             output bit nack, output bit [29:0] data);
    frame_t frame;
    ring_send(ring_header(write, 1'b0, 1, 1'b0, addr), value);
    ring_receive(frame);
    nack = 1'b1;
    data = '0;
    if (frame.count != 3) begin
      fail($sformatf("response to %s of %02h has %0d words", write ? "write" : "read", addr, frame.count));
      return;
    end
    if (frame.word[0] !== ring_header(write, 1'b1, 0, frame.word[0][7], addr))
      fail($sformatf("response header %04h to %s of %02h", frame.word[0], write ? "write" : "read", addr));
    if (frame.word[1][15] || frame.word[2][15])
      fail("response data word with FIRST set");
    nack = frame.word[0][7];
    data = frame_value(frame);
    if (write && data !== value)
      fail($sformatf("write response carries %08h, request had %08h", data, value));
  endtask

  task automatic ring_write(bit [6:0] addr, bit [29:0] value, bit expect_nack = 1'b0);
    bit        nack;
    bit [29:0] data;
    ring_access(1'b1, addr, value, nack, data);
    if (nack !== expect_nack)
      fail($sformatf("write of %02h: NACK %b, expected %b", addr, nack, expect_nack));
  endtask

  task automatic ring_read_check(bit [6:0] addr, bit [29:0] expected, bit [29:0] mask = '1,
                                 bit expect_nack = 1'b0);
    bit        nack;
    bit [29:0] data;
    // status copies trail the core by a few ring cycles
    if (addr == ADDR_STATUS || addr == ADDR_RESULT_COUNT || addr == ADDR_SESSION)
      ring_idle(12);
    ring_access(1'b0, addr, 30'h0, nack, data);
    if (nack !== expect_nack)
      fail($sformatf("read of %02h: NACK %b, expected %b", addr, nack, expect_nack));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %02h returned %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  function automatic bit [29:0] status_idle_model();
    return 30'(sticky_model) << 8;
  endfunction

  // Expected output words of a frame that this node forwards.
  function automatic bit [15:0] forwarded_header(bit [15:0] header);
    if (header[13] || header[12:8] == 0)
      return header;
    return {header[15:13], header[12:8] - 5'd1, header[7:0]};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_domains_running(int timeout = 400);
    for (int i = 0; i < timeout; i++) begin
      if (!core_in_reset && !ring_in_reset && core_rst_n && ring_rst_n && core_armed && ring_armed)
        break;
      @(negedge ring_clk);
    end
    // two ring edges for the ring to see the core reset end, then margin
    ring_idle(4);
    @(negedge core_clk);
  endtask

  task automatic reset_pulse(bit core, bit ring, realtime length);
    step_clear_of_edges(length);
    if (core)
      core_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60ns;
    step_clear_of_edges();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_domains_running();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] case_words [0:63];

  // Runs one vector file as a session. The file's words are the expected
  // results, after a comparison with the bench's own reference.
  task automatic run_case(string name, bit wait_done = 1'b1);
    bit [31:0]    values [CHALLENGES];
    int           height;
    int           tables;
    session_model reference;
    for (int i = 0; i < 64; i++)
      case_words[i] = 64'hDEAD_0000_0000_0000;
    $readmemh({case_dir, "/", name, ".hex"}, case_words);
    if (case_words[0] === 64'hDEAD_0000_0000_0000 || $isunknown(case_words[1])) begin
      fail($sformatf("case file %s/%s.hex missing or empty", case_dir, name));
      return;
    end
    height = int'(case_words[0]);
    tables = int'(case_words[1]);
    for (int v = 0; v < CHALLENGES; v++)
      values[v] = case_words[3 + v][31:0];

    reference = new(values, height, tables, case_words[2][31:0], {case_words[2][63:32], 32'h0});
    for (int t = 0; t < tables; t++) begin
      bit        last;
      bit [31:0] expected;
      do
        void'(reference.next_beat(last, expected));
      while (!last);
      if (expected !== case_words[23 + t][31:0])
        fail($sformatf("case %s table %0d: reference %08h, file %08h", name, t, expected, case_words[23 + t][31:0]));
      next_session_words.push_back(case_words[23 + t][31:0]);
    end

    load_challenges(values);
    next_session_seed = case_words[2][31:0];
    next_session_raw  = {case_words[2][63:32], 32'h0};
    send_cmd(build_word(height, tables));
    if (wait_done)
      wait_results();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    power_up();
    run_case("workload_h4");
    if (builds_measured != 1)
      fail($sformatf("%0d builds measured in the workload, expected 1", builds_measured));
    if (stream_cycles_max < 0)
      fail("no gapless 2^16-entry table was measured");
    $display("FIGURE build_cycles %0d", build_cycles_max);
    $display("FIGURE stream_cycles %0d", stream_cycles_max);
    $display("FIGURE tail_cycles %0d", tail_cycles_max);
    ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
    ring_read_check(ADDR_STATUS, status_idle_model());
  endtask

  // ==========================================================================
  // Run: heights
  // ==========================================================================

  task automatic test_heights();
    power_up();
    run_case("h3");
    run_case("h0");
    run_case("select_h1");
    run_case("edge_h2");
    run_case("h8");
    run_case("h1");
    note($sformatf("largest build %0d cycles, largest tail %0d cycles", build_cycles_max, tail_cycles_max));
  endtask

  // ==========================================================================
  // Run: commands
  // ==========================================================================

  task automatic test_commands();
    bit [63:0] words [$];
    bit [31:0] values [CHALLENGES];
    power_up();
    ring_read_check(ADDR_STATUS, 30'h0);

    // errors leave the challenges alone
    load_random_challenges();
    words.push_back(chal_word(20, random_element()));
    words.push_back(chal_word(31, random_element()));
    words.push_back(chal_word(4, P));
    words.push_back(chal_word(17, 32'hFFFF_FFFF));
    words.push_back(build_word(2, 0));
    words.push_back(build_word(9, 1));
    words.push_back(build_word(15, 2));
    words.push_back({4'h0, 60'h1});
    words.push_back({4'h3, 60'h0});
    words.push_back({4'hF, 60'h2_0001_0001});
    send_cmds_back_to_back(words);
    core_idle(900);
    if (session_open())
      fail("an erroneous BUILD opened a session");
    ring_read_check(ADDR_STATUS, 30'h700);
    ring_read_check(ADDR_SESSION, 30'h0);

    // sticky bits clear one by one
    ring_write(ADDR_ERR_CLEAR, 30'h2);
    sticky_model[1] = 1'b0;
    ring_read_check(ADDR_STATUS, 30'h500);
    ring_write(ADDR_ERR_CLEAR, 30'h3FFF_FFF5);
    sticky_model = '0;
    ring_read_check(ADDR_STATUS, 30'h0);
    start_session(2, 1);
    wait_results();

    // range flags, and challenges changed while tables stream
    run_case("range_h0", 1'b0);
    wait_tables_finished(tables_finished + 1);
    words.delete();
    words.push_back(chal_word(3, random_element()));
    words.push_back(chal_word(7, random_element()));
    words.push_back(chal_word(0, random_element()));
    send_cmds_back_to_back(words);
    wait_results();
    sticky_model[3] = 1'b1;
    ring_read_check(ADDR_STATUS, 30'h800);
    start_session(0, 1);
    wait_results();
    start_session(0, 1, 32'h0000_0001, 64'h0000_0001_0000_0000);
    wait_results();

    // a BUILD right behind the last beat of a session
    foreach (values[v])
      values[v] = random_element();
    for (int delay = -1; delay <= 24; delay += (delay < 3 ? 1 : 7)) begin
      longint target;
      start_session(0, 2);
      target = tables_finished + 2;
      send_cmd(chal_word(random_range(0, 13), random_element()));
      if (delay < 0) begin
        while (!(wit_valid && wit_meta_last && stream_sessions.size() == 0))
          @(negedge core_clk);
      end else begin
        wait_tables_finished(target);
        core_idle(delay);
      end
      send_cmd(build_word(1, 1));
      wait_results();
    end

    // a BUILD that waits while both result slots are taken
    res_mode = READY_OFF;
    start_session(1, 3);
    wait_beats_taken();
    send_cmd(build_word(0, 2));
    core_idle(20);
    ring_read_check(ADDR_STATUS, status_idle_model() | 30'h15);
    ring_read_check(ADDR_SESSION, 30'h1_0000);
    ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
    res_mode = READY_ON;
    wait_results();
    ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
    ring_read_check(ADDR_STATUS, status_idle_model());
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    power_up();

    // results held across three tables
    for (int height = 0; height <= 1; height++) begin
      longint results_before;
      results_before = results_done;
      load_random_challenges();
      res_mode = READY_OFF;
      start_session(height, 3);
      wait_beats_taken();
      core_idle(200);
      if (results_done != results_before || res_valid !== 1'b1)
        fail($sformatf("the first result is not waiting at the blocked result port (%0d results, res_valid %b)", results_done, res_valid));
      ring_read_check(ADDR_STATUS, 30'h11);
      ring_read_check(ADDR_SESSION, 30'(height) << 16);
      res_mode = READY_ON;
      wait_results();
    end

    // short stalls, then tables that meet no hold
    for (int stall = 1; stall <= 40; stall = stall * 3 + 1) begin
      int tails_before;
      load_random_challenges();
      res_mode = READY_OFF;
      start_session(0, 6);
      wait_stream_stalled(1);
      core_idle(stall - 1);
      res_mode = READY_ON;
      tails_before = tails.size();
      wait_results();
      if (tails.size() - tails_before < 3)
        fail($sformatf("only %0d tables after a %0d-cycle stall had free result slots", tails.size() - tails_before, stall));
    end
    note($sformatf("largest tail with free slots %0d cycles", tail_cycles_max));
  endtask

  // ==========================================================================
  // Run: gaps
  // ==========================================================================

  task automatic test_gaps();
    power_up();
    gap_percent     = 25;
    end_gap_percent = 50;
    res_mode        = READY_RANDOM;
    for (int session = 0; session < 5; session++) begin
      load_random_challenges();
      start_session(random_range(0, 2), random_range(1, 3));
      if (chance(50)) begin
        core_idle(random_range(600, 2000));
        send_cmd(chal_word(random_range(0, 19), random_element()));
      end
      wait_results();
    end
    ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic test_ring();
    bit [29:0] patterns [5] = '{30'h2AAA_AAAA, 30'h1555_5555, 30'h3FFF_FFFF, 30'h0, 30'h0000_8001};
    bit [6:0]  unlisted [6] = '{7'h03, 7'h07, 7'h0F, 7'h11, 7'h40, 7'h7F};
    bit [29:0] value;
    frame_t    frame;
    power_up();

    // every register after reset
    ring_read_check(ADDR_CTRL, 30'h1);
    ring_read_check(ADDR_SCRATCH, 30'h0);
    ring_read_check(ADDR_STATUS, 30'h0);
    ring_read_check(ADDR_RESULT_COUNT, 30'h0);
    ring_read_check(ADDR_SESSION, 30'h0);
    ring_read_check(ADDR_NODE, 30'h0);

    // read after write
    foreach (patterns[i]) begin
      value = patterns[i];
      ring_write(ADDR_SCRATCH, value);
      ring_read_check(ADDR_SCRATCH, value);
    end
    ring_send(ring_header(1'b1, 1'b0, 1, 1'b0, ADDR_SCRATCH), 30'h0ABC_DEF1);
    ring_send(ring_header(1'b0, 1'b0, 1, 1'b0, ADDR_SCRATCH), 30'h0);
    ring_receive(frame);
    ring_receive(frame);
    if (frame.count != 3 || frame_value(frame) !== 30'h0ABC_DEF1)
      fail($sformatf("read queued behind a write returned %08h", frame_value(frame)));
    scratch_model = 30'h0ABC_DEF1;

    // CTRL.CMD_EN holds commands back
    cmd_en_changing = 1'b1;
    ring_write(ADDR_CTRL, 30'h3FFF_FFFE);
    cmd_en_model = 1'b0;
    core_idle(4);
    cmd_en_changing = 1'b0;
    ring_read_check(ADDR_CTRL, 30'h0);
    cmd_data  = chal_word(2, 32'h1234);
    cmd_valid = 1'b1;
    core_idle(100);
    if (cmd_fired)
      fail("a command was accepted while CMD_EN is 0");
    cmd_en_changing = 1'b1;
    ring_write(ADDR_CTRL, 30'h1);
    cmd_en_model = 1'b1;
    cmd_en_changing = 1'b0;
    send_cmd(chal_word(2, 32'h1234));
    ring_read_check(ADDR_CTRL, 30'h1);

    // unlisted and read-only addresses
    foreach (unlisted[i]) begin
      ring_read_check(unlisted[i], 30'h0, '1, 1'b1);
      ring_write(unlisted[i], 30'h1555_0000 | 30'(unlisted[i]), 1'b1);
    end
    ring_write(ADDR_STATUS, 30'h3FFF_FFFF, 1'b1);
    ring_write(ADDR_RESULT_COUNT, 30'h1234, 1'b1);
    ring_write(ADDR_SESSION, 30'h5_0003, 1'b1);
    ring_write(ADDR_NODE, 30'h1, 1'b1);
    ring_read_check(ADDR_STATUS, 30'h0);
    ring_read_check(ADDR_RESULT_COUNT, 30'h0);
    ring_read_check(ADDR_SESSION, 30'h0);
    ring_read_check(ADDR_NODE, 30'h0);
    ring_read_check(ADDR_SCRATCH, scratch_model);

    // forwarding under gaps and back-pressure
    for (int round = 0; round < 3; round++) begin
      ring_gap_percent = round == 0 ? 0 : 30;
      ring_out_mode    = round == 0 ? READY_ON : READY_RANDOM;
      ring_traffic(40, 1'b1);
    end
    ring_gap_percent = 0;
    ring_out_mode    = READY_ON;

    // long back-pressure fills the stage
    ring_out_mode = READY_OFF;
    fork
      ring_traffic(12, 1'b0);
      begin
        ring_idle(60);
        if (ring_tx.size() == 0)
          fail("the node took every word while ring_out_ready was 0");
        ring_out_mode = READY_ON;
      end
    join

    // a header in place of a data word drops the frame in progress
    ring_tx.push_back(ring_header(1'b1, 1'b0, 1, 1'b0, ADDR_SCRATCH));
    ring_tx.push_back(16'h1111);
    ring_read_check(ADDR_SCRATCH, scratch_model);
    ring_tx.push_back(ring_header(1'b1, 1'b0, 1, 1'b0, ADDR_SCRATCH));
    ring_read_check(ADDR_SCRATCH, scratch_model);
    ring_tx.push_back(ring_header(1'b0, 1'b0, 3, 1'b0, ADDR_SCRATCH));
    ring_tx.push_back(16'h0123);
    ring_send(ring_header(1'b0, 1'b0, 1, 1'b0, ADDR_SCRATCH), 30'h0);
    ring_receive(frame);
    if (frame.count != 2 || frame.word[0] !== ring_header(1'b0, 1'b0, 2, 1'b0, ADDR_SCRATCH)
        || frame.word[1] !== 16'h0123)
      fail($sformatf("cut frame left as %04h %04h (%0d words), expected its first two words forwarded",
                     frame.word[0], frame.word[1], frame.count));
    ring_receive(frame);
    if (frame.count != 3 || frame_value(frame) !== scratch_model)
      fail("read behind a cut frame failed");
    ring_idle(20);

    // test mode: the logic follows the reset pins, and a session still runs
    if ($test$plusargs("scan_mode")) begin
      scan_mode = 1'b1;
      power_up();
      ring_read_check(ADDR_SCRATCH, 30'h0);
      run_case("h0");
      scan_mode = 1'b0;
    end
    if (ring_rx.size() != 0)
      fail("words left over after the dropped frames");
  endtask

  // Sends a burst of frames for this node and beyond and checks the words that leave.
  task automatic ring_traffic(int frames, bit allow_served);
    frame_t    expected [$];
    frame_t    frame;
    for (int f = 0; f < frames; f++) begin
      bit        write;
      bit        response;
      int        hops;
      bit [6:0]  addr;
      bit [29:0] value;
      bit [15:0] header;
      frame_t    out;
      write    = chance(50);
      response = chance(20);
      hops     = chance(30) ? 0 : random_range(1, 31);
      addr     = chance(50) ? ADDR_SCRATCH : 7'(random32());
      if (!allow_served && hops == 1 && !response)
        hops = 2;
      // served frames go to SCRATCH or to unlisted addresses only
      if (hops == 1 && !response && addr != ADDR_SCRATCH)
        addr = chance(50) ? 7'h03 : 7'h7F;
      value    = 30'(random32());
      header   = ring_header(write, response, hops, response && chance(30), addr);
      ring_send(header, value);
      out.count      = 3;
      out.first_time = 0.0;
      if (!response && hops == 1) begin
        bit        nack;
        bit [29:0] data;
        nack = addr != ADDR_SCRATCH;
        data = write ? value : (addr == ADDR_SCRATCH ? scratch_model : 30'h0);
        if (write && addr == ADDR_SCRATCH)
          scratch_model = value;
        out.word[0] = ring_header(write, 1'b1, 0, nack, addr);
        out.word[1] = {1'b0, data[29:15]};
        out.word[2] = {1'b0, data[14:0]};
      end else begin
        out.word[0] = forwarded_header(header);
        out.word[1] = {1'b0, value[29:15]};
        out.word[2] = {1'b0, value[14:0]};
      end
      expected.push_back(out);
    end
    foreach (expected[i]) begin
      ring_receive(frame, 3000);
      if (frame.count != 3 || frame.word != expected[i].word)
        fail($sformatf("ring frame %0d left as %04h %04h %04h (%0d words), expected %04h %04h %04h", i,
                       frame.word[0], frame.word[1], frame.word[2], frame.count,
                       expected[i].word[0], expected[i].word[1], expected[i].word[2]));
    end
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  // A command held through a core reset must be taken in the first cycle after it.
  task automatic core_first_cycle_access();
    for (int i = 0; i < 200 && !core_in_reset; i++)
      @(negedge core_clk);
    if (!core_in_reset)
      return;
    send_cmd(chal_word(random_range(0, 11), random_element()), 2000);
    if (cmd_fire_cycle != core_exit_cycle)
      fail($sformatf("command held through reset taken in cycle %0d, the first cycle after reset is %0d",
                     cmd_fire_cycle, core_exit_cycle));
  endtask

  task automatic drop_stale_beat();
    core_idle(40);
    stream_drop = 1'b1;
    core_idle(1);
    stream_drop = 1'b0;
  endtask

  task automatic check_registers_after_core_reset();
    ring_read_check(ADDR_CTRL, 30'h1);
    ring_read_check(ADDR_SCRATCH, 30'h0);
    ring_read_check(ADDR_STATUS, 30'h0);
    ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
    ring_read_check(ADDR_NODE, 30'h0);
  endtask

  // One core reset placed against a transfer on the command, witness or result port.
  task automatic core_reset_at_transfer(int port, int offset, realtime length);
    longint target;
    load_random_challenges();
    case (port)
      0: begin
        if (offset < 0) begin
          int resets_before;
          resets_before = core_resets;
          fork
            reset_pulse(1'b1, 1'b0, length);
          join_none
          core_idle(-offset);
          send_cmd(build_word(0, 1), 3000);
          if (core_resets > resets_before && cmd_fire_cycle != core_exit_cycle)
            fail($sformatf("BUILD held through reset taken in cycle %0d, the first cycle after reset is %0d",
                           cmd_fire_cycle, core_exit_cycle));
        end else begin
          fork
            begin
              core_idle(offset);
              reset_pulse(1'b1, 1'b0, length);
            end
          join_none
          send_cmd(build_word(0, 1), 3000);
        end
      end
      1: begin
        start_session(0, 2);
        target = 64'(512 + offset);
        while (!(wit_valid && beat_count_presented() >= target))
          @(negedge core_clk);
        reset_pulse_background(length);
      end
      default: begin
        res_mode = READY_OFF;
        start_session(0, 2);
        while (!result_shown)
          @(negedge core_clk);
        fork
          begin
            core_idle(3);
            res_mode = READY_ON;
          end
        join_none
        core_idle(offset + 3);
        reset_pulse_background(length);
      end
    endcase
    fork
      core_first_cycle_access();
    join
    drop_stale_beat();
    res_mode = READY_ON;
    wait_domains_running();
    wait_results();
  endtask

  task automatic reset_pulse_background(realtime length);
    fork
      reset_pulse(1'b1, 1'b0, length);
    join_none
  endtask

  function automatic longint beat_count_presented();
    if (stream_sessions.size() == 0)
      return 1 << 30;
    return 64'(stream_sessions[0].table_index * stream_sessions[0].beats_per_table + stream_sessions[0].beat_index);
  endfunction

  // A ring write with a reset placed at a given time after it starts.
  task automatic write_across_reset(bit core, bit ring, realtime delay, realtime length);
    bit [29:0] value;
    bit [29:0] previous;
    frame_t    frame;
    bit        got_frame;
    bit        nack;
    realtime   request_time;
    realtime   response_time;
    bit [29:0] allowed [2];
    bit        nack_word;
    value    = 30'(random32());
    previous = scratch_model;
    got_frame = 1'b0;
    ring_send(ring_header(1'b1, 1'b0, 1, 1'b0, ADDR_SCRATCH), value);
    fork
      begin
        #(delay);
        reset_pulse(core, ring, length);
      end
      begin
        for (int i = 0; i < 120 && !got_frame; i++) begin
          @(negedge ring_clk);
          if (ring_rx.size() > 0) begin
            frame     = ring_rx.pop_front();
            got_frame = 1'b1;
          end
        end
      end
    join
    if (core)
      fork
        core_first_cycle_access();
      join_none
    wait_domains_running();
    ring_idle(4);
    while (ring_rx.size() > 0 && !got_frame) begin
      frame     = ring_rx.pop_front();
      got_frame = 1'b1;
    end
    request_time  = ring_header_time;
    response_time = frame.first_time;
    nack_word     = frame.word[0][7];

    // The ring learns of a core reset up to two ring cycles late, so a response
    // within 30 ns of the entry may still report success. A write taken 50 ns
    // after the exit must succeed.
    if (got_frame && frame.count == 3) begin
      nack = nack_word;
      if (frame.word[0] !== ring_header(1'b1, 1'b1, 0, nack, ADDR_SCRATCH) || frame_value(frame) !== value)
        fail($sformatf("write response %04h %04h %04h across a reset", frame.word[0], frame.word[1], frame.word[2]));
      if (!core && nack)
        fail("write NACKed across a ring reset alone");
      if (core && !nack && response_time > core_entry_time + 30.0 && response_time < core_exit_time)
        fail($sformatf("write reported performed at %0.1f ns, after the core reset began at %0.1f ns",
                       response_time, core_entry_time));
      if (core && !nack && !ring && request_time > core_entry_time + 30.0 && request_time < core_rise_time)
        fail("write taken while the ring sees the core in reset was performed");
      if (core && nack && request_time > core_exit_time + 50.0)
        fail("write NACKed well after the core reset ended");
      if (core)
        allowed[0] = (!nack && response_time > core_exit_time) ? value : 30'h0;
      else
        allowed[0] = nack ? previous : value;
      allowed[1] = allowed[0];
    end else if (got_frame && !ring) begin
      fail($sformatf("write response cut to %0d words by a core reset", frame.count));
      allowed = '{30'h0, value};
    end else begin
      if (!ring)
        fail("write response lost in a core reset");
      allowed[0] = core ? 30'h0 : previous;
      allowed[1] = value;
    end

    begin
      bit        read_nack;
      bit [29:0] data;
      ring_access(1'b0, ADDR_SCRATCH, 30'h0, read_nack, data);
      if (read_nack || !(data == allowed[0] || data == allowed[1]))
        fail($sformatf("SCRATCH reads %08h (NACK %b) after a write across a reset, allowed %08h or %08h",
                       data, read_nack, allowed[0], allowed[1]));
      scratch_model = data;
    end
    ring_write(ADDR_SCRATCH, value ^ 30'h2AAA_AAAA);
    ring_read_check(ADDR_SCRATCH, value ^ 30'h2AAA_AAAA);
    scratch_model = value ^ 30'h2AAA_AAAA;
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic test_core_reset();
    power_up();
    ring_write(ADDR_SCRATCH, 30'h1234_5678);

    // every phase of a transfer on every port
    for (int port = 0; port < 3; port++)
      for (int offset = -3; offset <= 3; offset++) begin
        core_reset_at_transfer(port, offset, 40.0 + 10.0 * random_range(0, 8));
        if (offset == 0)
          check_registers_after_core_reset();
      end

    // the ring during a long core reset
    ring_write(ADDR_SCRATCH, 30'h0765_4321);
    ring_write(ADDR_CTRL, 30'h0);
    reset_pulse_background(600.0);
    while (!core_in_reset)
      @(negedge core_clk);
    ring_idle(4);
    ring_read_check(ADDR_NODE, 30'h1);
    ring_read_check(ADDR_SCRATCH, 30'h0);
    ring_read_check(ADDR_CTRL, 30'h1);
    ring_read_check(ADDR_STATUS, 30'h0);
    ring_write(ADDR_SCRATCH, 30'h0000_0055, 1'b1);
    ring_traffic(6, 1'b0);
    fork
      core_first_cycle_access();
    join
    wait_domains_running();
    ring_read_check(ADDR_NODE, 30'h0);
    ring_read_check(ADDR_SCRATCH, 30'h0);
    ring_read_check(ADDR_CTRL, 30'h1);
    scratch_model = 0;

    // ring writes across a core reset, and just after one
    for (int step = 0; step < 36; step++)
      write_across_reset(1'b1, 1'b0, 2.0 + 6.3 * step, 40.0 + 5.0 * (step % 3));
    start_session(0, 1);
    wait_results();
  endtask

  // ==========================================================================
  // Run: ring reset
  // ==========================================================================

  bit      background_running = 1'b0;

  task automatic background_sessions(int count);
    background_running = 1'b1;
    for (int i = 0; i < count; i++) begin
      load_random_challenges();
      start_session(1, 2);
      wait_results();
    end
    background_running = 1'b0;
  endtask

  realtime ring_header_log [$];

  always @(posedge ring_clk)
    if (ring_armed && ring_in_valid && ring_in_ready === 1'b1 && ring_in_data[15])
      ring_header_log.push_back($realtime);

  // Frames in flight at a ring reset may be lost or cut. Later ones must pass whole.
  task automatic ring_reset_in_frames(int offset, realtime length);
    frame_t  expected [$];
    bit      droppable [$];
    ring_header_log.delete();
    for (int f = 0; f < 8; f++) begin
      bit [15:0] header;
      bit [29:0] value;
      frame_t    out;
      if (f == 4)
        fork
          begin
            ring_idle(offset);
            reset_pulse(1'b0, 1'b1, length);
          end
        join_none
      value = 30'(random32());
      if (chance(40)) begin
        header      = ring_header(1'b0, 1'b0, 1, 1'b0, ADDR_SCRATCH);
        out.word[0] = ring_header(1'b0, 1'b1, 0, 1'b0, ADDR_SCRATCH);
        out.word[1] = {1'b0, scratch_model[29:15]};
        out.word[2] = {1'b0, scratch_model[14:0]};
      end else begin
        header      = ring_header(chance(50), chance(20), chance(20) ? 0 : random_range(2, 31), 1'b0, 7'(random32()));
        out.word[0] = forwarded_header(header);
        out.word[1] = {1'b0, value[29:15]};
        out.word[2] = {1'b0, value[14:0]};
      end
      out.count = 3;
      ring_send(header, value);
      expected.push_back(out);
      if (f == 4)
        ring_wait_tx_empty();
    end
    ring_wait_tx_empty();
    foreach (expected[f])
      droppable.push_back(f >= ring_header_log.size() || ring_header_log[f] < ring_exit_time + 1.0);

    ring_idle(60);

    // identical responses make a greedy match ambiguous, so search every alignment
    begin
      frame_t received [$];
      bit     reachable [0:16][0:16];
      int     count;
      received = ring_rx;
      ring_rx.delete();
      count    = received.size();
      if (count > 16) begin
        fail($sformatf("%0d ring frames left after a ring reset, %0d sent", count, expected.size()));
        return;
      end
      foreach (reachable[i, j])
        reachable[i][j] = 1'b0;
      reachable[0][0] = 1'b1;
      for (int j = 0; j < expected.size(); j++)
        for (int i = 0; i <= count; i++)
          if (reachable[i][j]) begin
            if (droppable[j])
              reachable[i][j + 1] = 1'b1;
            if (i < count && frame_prefix(received[i], expected[j]) && (received[i].count == 3 || droppable[j]))
              reachable[i + 1][j + 1] = 1'b1;
          end
      if (!reachable[count][expected.size()]) begin
        fail($sformatf("ring frames around a ring reset at offset %0d do not match those sent", offset));
        foreach (expected[f])
          note($sformatf("sent %0d: %04h %04h %04h%s", f, expected[f].word[0], expected[f].word[1],
                         expected[f].word[2], droppable[f] ? " (may be lost)" : ""));
        foreach (received[f])
          note($sformatf("left %0d: %04h %04h %04h (%0d words)", f, received[f].word[0], received[f].word[1],
                         received[f].word[2], received[f].count));
      end
    end
  endtask

  function automatic bit frame_prefix(frame_t frame, frame_t expected);
    for (int w = 0; w < frame.count; w++)
      if (frame.word[w] !== expected.word[w])
        return 1'b0;
    return frame.count > 0;
  endfunction

  task automatic test_ring_reset();
    power_up();
    ring_write(ADDR_SCRATCH, 30'h1357_9BDF);
    scratch_model = 30'h1357_9BDF;
    fork
      background_sessions(4);
    join_none

    // every phase of a frame at the ring ports
    for (int offset = 0; offset < 12; offset++)
      ring_reset_in_frames(offset, 40.0 + 10.0 * random_range(0, 4));
    ring_read_check(ADDR_SCRATCH, scratch_model);

    // ring writes across a ring reset
    for (int step = 0; step < 30; step++)
      write_across_reset(1'b0, 1'b1, 2.0 + 7.1 * step, 40.0 + 5.0 * (step % 3));
    ring_read_check(ADDR_CTRL, 30'h1);

    while (background_running)
      core_idle(100);
    ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
  endtask

  // ==========================================================================
  // Run: minimum-length resets from a random start
  // ==========================================================================

  task automatic test_reset_min();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #15ns;
    reset_pulse(1'b1, 1'b1, 40.0);
    wait_domains_running();
    check_registers_after_core_reset();
    ring_read_check(ADDR_SESSION, 30'h0);
    start_session(0, 1);
    wait_results();

    // each alone and both together in mid-traffic
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit ring;
      core = kind != 1;
      ring = kind != 0;
      load_random_challenges();
      start_session(1, 2);
      core_idle(random_range(700, 2200));
      if (ring)
        reset_pulse(core, ring, 40.0);
      else
        fork
          reset_pulse(core, ring, 40.0);
          ring_traffic(3, 1'b0);
        join
      if (core) begin
        fork
          core_first_cycle_access();
        join
        drop_stale_beat();
      end
      wait_domains_running();
      ring_rx.delete();
      ring_traffic(3, 1'b0);
      wait_results();
      if (core)
        check_registers_after_core_reset();
      scratch_model = core ? 30'h0 : scratch_model;
      ring_read_check(ADDR_SCRATCH, scratch_model);
    end

    // each alone and both together across a ring write
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 14; step++)
        write_across_reset(kind != 1, kind != 0, 1.0 + 11.3 * step, 40.0);
    start_session(0, 1);
    wait_results();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // a run of its own may slow the core clock to change the clock ratio
    void'($value$plusargs("core_period_ns=%f", period_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    verbose = $test$plusargs("verbose");
    rng_state = xorshift32(32'(seed) ^ 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 32'h1;
    period_ps     = int'(period_ns * 1000.0);
    core_high_ps  = period_ps / 2;
    core_low_ps   = period_ps - core_high_ps;
    core_start_ps = 0;
    ring_start_ps = random_range(100, 9900);
    foreach (challenge[i])
      challenge[i] = 0;
    ring_partial.word       = '{default: 16'h0};
    ring_partial.count      = 0;
    ring_partial.first_time = 0.0;
    $display("RUN %s seed %0d core period %0d ps ring phase %0d ps", test_name, seed, period_ps, ring_start_ps);

    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(watchdog_ns * 1ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "heights":      test_heights();
      "commands":     test_commands();
      "backpressure": test_backpressure();
      "gaps":         test_gaps();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "reset_min":    test_reset_min();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    core_idle(50);
    finish_run();
  end

  function automatic void finish_run();
    $display("END %s: %0d results checked, %0d core resets, %0d ring resets", test_name, results_total,
             core_resets, ring_resets);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in %s", failures, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

endmodule

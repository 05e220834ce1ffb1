// ============================================================================
// read_pipe_reset_tb.sv : short core resets during slice table traffic
// ============================================================================

`timescale 1ns/1ps

module read_pipe_reset_tb;

  import mle_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real     period_ns     = 10.0;
  int      reset_list [$];
  int      seed          = 1;
  bit      functional    = 1'b0;

  localparam int WAIT_LIMIT     = 40000;
  localparam int HOLD_CYCLES    = 300;
  localparam int MAX_FAILURES   = 25;
  localparam int RING_HALF_PS   = 5000;
  localparam int RING_PHASE_PS  = 3700;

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
  logic         res_ready      = 1'b1;
  logic [31:0]  res_data;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [15:0]  ring_out_data;
  logic         scan_mode      = 1'b1;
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
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================

  string     scenario   = "power-up";
  int        failures   = 0;
  longint    core_cycle = 0;
  bit [31:0] rng_state  = 32'h2545_F491;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL [%s] t=%0.3f ns core cycle %0d: %s", scenario, $realtime, core_cycle, message);
    if (failures == MAX_FAILURES)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE [%s] t=%0.3f ns core cycle %0d: %s", scenario, $realtime, core_cycle, message);
  endfunction

  function automatic bit [31:0] random32();
    rng_state = xorshift32(rng_state);
    return rng_state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Pins change on the falling edge of core_clk, half a period clear of
  // every rising edge. The ring runs at 10 ns with a fixed offset.
  task automatic run_core_clock();
    int half_ps;
    half_ps = int'(period_ns * 500.0);
    forever begin
      #(half_ps * 1ps);
      core_clk = 1'b1;
      #(half_ps * 1ps);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE_PS * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS * 1ps);
      ring_clk = 1'b0;
      #(RING_HALF_PS * 1ps);
    end
  endtask

  // ==========================================================================
  // Session model and witness feed
  // ==========================================================================

  session_model feed;
  bit [31:0]    feed_state      = '0;
  longint       feed_beats_left = 0;
  bit           beat_presented  = 1'b0;
  bit           beat_last       = 1'b0;
  bit [31:0]    beat_expected   = '0;
  bit [31:0]    expected_results [$];

  bit           session_open_model = 1'b0;
  bit           flushing           = 1'b0;
  bit           hold_window        = 1'b0;
  longint       beats_accepted     = 0;
  int           session_results    = 0;
  int           results_checked    = 0;
  int           results_flushed    = 0;
  int           resets_applied     = 0;
  int           scenarios_run      = 0;

  // build timing, from the BUILD transfer to the first wit_ready cycle
  bit           build_timing       = 1'b0;
  longint       build_accept_cycle = -1;
  int           build_cycles       = 0;

  int           commands_accepted  = 0;

  bit           feed_last_tmp;
  bit [31:0]    feed_expected_tmp;

  // Beats are offered without a gap whenever the feed has one, whether or
  // not a session is open.
  always @(negedge core_clk) begin
    if (!beat_presented && feed != null && feed_beats_left > 0) begin
      feed_state      = feed.witness_state;
      wit_data        = feed.next_beat(feed_last_tmp, feed_expected_tmp);
      beat_last       = feed_last_tmp;
      beat_expected   = feed_expected_tmp;
      beat_presented  = 1'b1;
      feed_beats_left--;
    end
    wit_valid = beat_presented;
  end

  // The beat on the port, if any, is kept and becomes beat 0 of the new
  // model, so valid and data stay stable across the reset.
  function automatic void switch_feed(bit [31:0] values [CHALLENGES], int height, int tables);
    bit [31:0]  start_state;
    bit [255:0] first_beat;
    start_state = beat_presented ? feed_state : (random32() | 32'h1);
    feed = new(values, height, tables, start_state, 64'h0);
    feed_beats_left = longint'(tables) << (9 + height);
    if (beat_presented) begin
      feed_state    = feed.witness_state;
      first_beat    = feed.next_beat(feed_last_tmp, feed_expected_tmp);
      beat_last     = feed_last_tmp;
      beat_expected = feed_expected_tmp;
      feed_beats_left--;
      if (first_beat !== wit_data)
        fail("held beat differs from beat 0 of the new session model");
    end
    session_results = 0;
  endfunction

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  always @(posedge core_clk) begin
    core_cycle++;

    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      commands_accepted++;
      if (cmd_data[63:60] == 4'h2) begin
        session_open_model = 1'b1;
        build_timing       = 1'b1;
        build_accept_cycle = core_cycle;
      end
    end

    if (build_timing && wit_ready === 1'b1) begin
      build_timing = 1'b0;
      build_cycles = int'(core_cycle - build_accept_cycle + 1);
    end

    if (wit_valid === 1'b1 && wit_ready === 1'b1) begin
      if (!session_open_model && !flushing)
        fail("witness beat accepted with no session open");
      beat_presented = 1'b0;
      beats_accepted++;
      if (beat_last && !flushing)
        expected_results.push_back(beat_expected);
    end

    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (flushing) begin
        results_flushed++;
      end else if (expected_results.size() == 0) begin
        fail($sformatf("result %08h with none expected", res_data));
      end else begin
        bit [31:0] expected;
        expected = expected_results.pop_front();
        if (res_data !== expected)
          fail($sformatf("result %08h, expected %08h", res_data, expected));
        session_results++;
        results_checked++;
      end
    end

    if (hold_window) begin
      if (wit_ready !== 1'b0)
        fail($sformatf("wit_ready %b with no session after the reset", wit_ready));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid %b with no session after the reset", res_valid));
    end
  end

  // ==========================================================================
  // Command tasks
  // ==========================================================================

  task automatic core_idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic send_command(bit [63:0] word);
    int waited;
    waited = 0;
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_data  = word;
    do begin
      @(posedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("command %016h never accepted", word));
        finish_run();
      end
    end while (cmd_ready !== 1'b1);
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  function automatic bit [63:0] chal_word(int index, bit [31:0] value);
    return {4'h1, 7'd0, 5'(index), 16'd0, value};
  endfunction

  function automatic bit [63:0] build_word(int height, int tables);
    return {4'h2, 40'd0, 4'(height), 16'(tables)};
  endfunction

  function automatic void random_challenges(output bit [31:0] values [CHALLENGES]);
    foreach (values[v])
      values[v] = random32() % P;
  endfunction

  task automatic send_challenges(bit [31:0] values [CHALLENGES], int height);
    for (int v = 0; v < 12 + height; v++)
      send_command(chal_word(v, values[v]));
  endtask

  task automatic wait_session_results(int tables);
    int waited;
    waited = 0;
    while (session_results < tables || feed_beats_left > 0 || beat_presented) begin
      @(posedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%0d of %0d results after %0d cycles", session_results, tables, waited));
        finish_run();
      end
    end
    if (expected_results.size() != 0)
      fail($sformatf("%0d results left over", expected_results.size()));
  endtask

  // A full session: challenges, BUILD, every table streamed and checked
  task automatic run_session(int height, int tables);
    bit [31:0] values [CHALLENGES];
    random_challenges(values);
    switch_feed(values, height, tables);
    send_challenges(values, height);
    send_command(build_word(height, tables));
    wait_session_results(tables);
  endtask

  // ==========================================================================
  // Ring tasks
  // ==========================================================================

  localparam bit [6:0] ADDR_STATUS  = 7'h04;
  localparam bit [6:0] ADDR_SESSION = 7'h06;

  logic [15:0] ring_words [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1)
      ring_words.push_back(ring_out_data);
  end

  task automatic ring_put(bit [15:0] word);
    int waited;
    waited = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    do begin
      @(posedge ring_clk);
      if (++waited > 400) begin
        fail($sformatf("ring word %04h never accepted", word));
        finish_run();
      end
    end while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Read served by this node (HOPS = 1). The copy may be 12 ring cycles old,
  // so the read waits that long first.
  task automatic ring_read(bit [6:0] address, output logic [29:0] value);
    int waited;
    repeat (13) @(posedge ring_clk);
    ring_words.delete();
    ring_put({1'b1, 1'b0, 1'b0, 5'd1, 1'b0, address});
    ring_put(16'h0000);
    ring_put(16'h0000);
    waited = 0;
    while (ring_words.size() < 3) begin
      @(posedge ring_clk);
      if (++waited > 400) begin
        fail($sformatf("no response to the read of %02h", address));
        value = '1;
        return;
      end
    end
    if (ring_words[0] !== {1'b1, 1'b0, 1'b1, 5'd0, 1'b0, address}
        || ring_words[1][15] !== 1'b0 || ring_words[2][15] !== 1'b0)
      fail($sformatf("read of %02h answered %04h %04h %04h", address, ring_words[0], ring_words[1], ring_words[2]));
    value = {ring_words[1][14:0], ring_words[2][14:0]};
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The pin is low for exactly `cycles` rising edges. A BUILD given as
  // held_build is raised after the second of them, where cmd_ready is 0
  // already, so it is neither taken and lost inside the reset nor late.
  task automatic core_reset(int cycles, bit [63:0] held_build = 64'h0);
    @(negedge core_clk);
    flushing           = 1'b1;
    session_open_model = 1'b0;
    build_timing       = 1'b0;
    core_rst_n         = 1'b0;
    resets_applied++;
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge core_clk);
      if (edge_count == 1 && held_build != 64'h0) begin
        cmd_valid = 1'b1;
        cmd_data  = held_build;
      end
    end
    core_rst_n = 1'b1;

    // results of the reset session are dropped
    @(posedge core_clk);
    expected_results.delete();
    flushing = 1'b0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  typedef enum {AT_BUILD, AT_BEAT, AFTER_LAST_BEAT, AFTER_RESULTS, HELD_BUILD} point_t;

  // Reset points: cycles after the BUILD transfer, cycles before the build
  // end, beats into the stream and cycles after its last beat. The slices
  // write their last entries 6 to 12 cycles before wit_ready rises, so the
  // late points are dense there.
  int early_points [3]  = '{2, 10, 25};
  int late_margins [14] = '{40, 30, 16, 15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 3};
  int beat_points  [4]  = '{1, 200, 511, 700};
  int tail_points  [3]  = '{0, 10, 20};

  // Opens a session of two h = 0 tables, resets the core at the point given,
  // offers the stream again without a BUILD, then builds and streams anew.
  task automatic reset_scenario(point_t kind, int offset, int cycles, int next_height);
    bit [31:0]   values [CHALLENGES];
    logic [29:0] status;
    logic [29:0] session;
    logic [29:0] read_value;
    int          waited;
    int          next_tables;
    int          accepted_before;
    longint      beats_before;

    scenario = $sformatf("%s+%0d reset %0d", kind.name(), offset, cycles);
    scenarios_run++;
    random_challenges(values);
    switch_feed(values, 0, 2);
    send_challenges(values, 0);
    send_command(build_word(0, 2));
    beats_before = beats_accepted;

    // reset point
    waited = 0;
    case (kind)
      AT_BUILD, HELD_BUILD: begin
        while (core_cycle < build_accept_cycle + offset)
          @(posedge core_clk);
        if (!build_timing)
          fail("build already ended at the reset point");
      end
      AT_BEAT: begin
        while (beats_accepted - beats_before < offset) begin
          @(posedge core_clk);
          if (++waited > WAIT_LIMIT) begin
            fail("stream stopped before the reset point");
            finish_run();
          end
        end
      end
      AFTER_LAST_BEAT: begin
        while (feed_beats_left > 0 || beat_presented) begin
          @(posedge core_clk);
          if (++waited > WAIT_LIMIT) begin
            fail("stream stopped before its last beat");
            finish_run();
          end
        end
        core_idle(offset);
      end
      AFTER_RESULTS: begin
        wait_session_results(2);
        core_idle(offset);
      end
    endcase

    random_challenges(values);
    next_tables = next_height == 0 ? 2 : 1;

    if (kind == HELD_BUILD) begin
      // BUILD with no CHAL since the reset: every challenge is 0
      foreach (values[v])
        values[v] = 0;
      accepted_before = commands_accepted;
      core_reset(cycles, build_word(next_height, next_tables));
      switch_feed(values, next_height, next_tables);
      @(negedge core_clk);
      waited = 1;
      while (commands_accepted == accepted_before) begin
        @(negedge core_clk);
        if (++waited > 20) begin
          fail("BUILD held through the reset not accepted");
          finish_run();
        end
      end
      cmd_valid = 1'b0;
      note($sformatf("held BUILD accepted at the rising edge %0d after the reset pin rose", waited));
    end else begin
      core_reset(cycles);
      switch_feed(values, next_height, next_tables);

      // stream offered again without a BUILD
      hold_window = 1'b1;
      core_idle(HOLD_CYCLES);
      ring_read(ADDR_STATUS, read_value);
      status = read_value;
      ring_read(ADDR_SESSION, read_value);
      session = read_value;
      hold_window = 1'b0;
      if (status !== 30'd0 || session !== 30'd0)
        fail($sformatf("STATUS %08h SESSION %08h while the stream is offered without a session", status, session));
      note($sformatf("beat offered for %0d cycles without a BUILD: wit_ready 0, no result, STATUS %0h, SESSION %0h",
                     HOLD_CYCLES, status, session));

      // new BUILD over the same beats
      send_challenges(values, next_height);
      send_command(build_word(next_height, next_tables));
    end

    wait_session_results(next_tables);
    note($sformatf("results checked, build %0d cycles", build_cycles));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int reset_cycles;
    int points [$];

    void'($value$plusargs("core_period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    functional = $test$plusargs("functional");
    scan_mode  = !functional;
    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      reset_list.push_back(reset_cycles);
    else
      reset_list = '{4, 5, 6};
    rng_state = xorshift32(rng_state ^ 32'(seed));
    $display("RUN read pipe reset, core period %0.3f ns, scan_mode %b, resets of %p cycles",
             period_ns, scan_mode, reset_list);

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    // power-up with the shortest reset on both pins
    repeat (reset_list[0]) @(negedge core_clk);
    core_rst_n = 1'b1;
    #40ns;
    ring_rst_n = 1'b1;
    core_idle(20);

    scenario = "baseline";
    run_session(0, 2);
    note($sformatf("baseline build %0d cycles", build_cycles));
    if (build_cycles < 100) begin
      fail("build shorter than 100 cycles, reset points cannot be placed");
      finish_run();
    end

    foreach (reset_list[r]) begin
      int length;
      int build_span;
      length     = reset_list[r];
      build_span = build_cycles;

      points.delete();
      foreach (early_points[p])
        points.push_back(early_points[p]);
      for (int k = 1; k < 32; k++)
        points.push_back(k * build_span / 32);
      foreach (late_margins[p])
        points.push_back(build_span - late_margins[p]);

      foreach (points[p])
        reset_scenario(AT_BUILD, points[p], length, p % 2);
      foreach (beat_points[p])
        reset_scenario(AT_BEAT, beat_points[p], length, p % 2);
      foreach (tail_points[p])
        reset_scenario(AFTER_LAST_BEAT, tail_points[p], length, p % 2);
      reset_scenario(AFTER_RESULTS, 3, length, 0);
      if (length >= 3) begin
        reset_scenario(HELD_BUILD, build_span / 2, length, 0);
        reset_scenario(HELD_BUILD, build_span - 40, length, 1);
      end
    end

    scenario = "final";
    run_session(0, 1);
    finish_run();
  end

  function automatic void finish_run();
    $display("END %0d scenarios, %0d core resets, %0d results checked, %0d dropped by a reset",
             scenarios_run, resets_applied, results_checked, results_flushed);
    if (failures == 0 && (results_checked == 0 || resets_applied == 0)) begin
      failures++;
      $display("BENCH FAIL [%s]: incomplete run", scenario);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule

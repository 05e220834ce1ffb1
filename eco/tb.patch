diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -54,6 +54,10 @@
 Ring output                            words held until the transfer, no data
                                        word without a header
 Unknown values                         none on control outputs after reset
+Stale challenges                       STATUS bit 12 in every STATUS read
+                                       equal to the reference of the written
+                                       flags, left open only while a waiting
+                                       BUILD may start
 ====================================== =======================================
 
 2 Runs
@@ -72,7 +76,8 @@
 ``+test=heights``                              the vector files ``h3``, ``h0``
                                                (h = 0 after h = 3),
                                                ``select_h1``, ``edge_h2``,
-                                               ``h8`` and ``h1``
+                                               ``h8`` and ``h1``, STATUS after
+                                               each
 ``+test=commands``                             command errors sent back to
                                                back, sticky STATUS bits and
                                                ERR_CLEAR, elements of p or
@@ -80,7 +85,8 @@
                                                tables stream, a BUILD queued 0
                                                to 24 cycles behind the last
                                                beat and one that waits on full
-                                               result slots
+                                               result slots, stale challenges
+                                               (below)
 ``+test=backpressure``                         ``res_ready`` low across three
                                                tables at h = 0 and h = 1, then
                                                stalls of 1, 4, 13 and 40 cycles
@@ -100,10 +106,13 @@
                                                transfer on each core port, the
                                                ring during a core reset, ring
                                                writes swept across a core
-                                               reset
+                                               reset, stale challenges across
+                                               core resets (below)
 ``+test=ring_reset +seed=5``                   ring reset at twelve phases of
                                                a frame while tables stream,
                                                ring writes swept across a ring
+                                               reset, CHAL_STALE and the
+                                               written flags across a ring
                                                reset
 ``+test=reset_min +seed=6 +verilator+rand+reset+2``
                                                both resets at 40 ns from a
@@ -131,6 +140,41 @@
 ring cycles, the bound that the interface document gives for the age of
 the copy.
 
+The stale-challenge flag of release 1.2 (STATUS bit 12) is checked by the
+cases below, each followed by a STATUS read over the ring.
+
+======================== ======================================================
+Run                      Case
+======================== ======================================================
+``+test=commands``       variable 11 + h unwritten sets the bit and 12 + h
+                         unwritten does not, at h = 0 and 1
+``+test=commands``       a build with every used flag written keeps the bit at
+                         0 and at 1
+``+test=commands``       ERR_CLEAR bits 0 to 3 leave the bit, bit 4 alone
+                         clears it and no other
+``+test=commands``       CHALs with a command error set no flag, BUILDs with
+                         a command error neither start nor clear flags
+``+test=commands``       every flag cleared at a build start
+``+test=commands``       CHALs taken while a session streams count for the
+                         BUILD queued behind it
+``+test=commands``       a BUILD queued while a session streams is tested
+                         when it starts, after an ERR_CLEAR during its wait
+``+test=commands``       ERR_CLEAR bit 4 swept one core cycle at a time across
+                         the start of a build that sets the bit
+``+test=heights``        every vector file leaves the bit at 0
+``+test=core_reset``     variable 19 unwritten at h = 8, a core reset in that
+                         session, then a CHAL held through the reset and taken
+                         in the first cycle, which must count
+``+test=core_reset``     a BUILD taken in the first cycle after a core reset
+                         finds every flag cleared
+``+test=ring_reset``     a ring reset alone keeps the bit and the flags
+======================== ======================================================
+
+The cycle in which a ring write acts in the core domain is not seen at the
+ports, so the sweep checks the outcome exactly only where the BUILD is
+accepted after the write response. Elsewhere it requires that the outcome
+never falls as the BUILD moves later and that both outcomes occur.
+
 3 Figures
 =========
 
diff -ruN a/tb/chiffonier_mle_tb.sv b/tb/chiffonier_mle_tb.sv
--- a/tb/chiffonier_mle_tb.sv
+++ b/tb/chiffonier_mle_tb.sv
@@ -162,6 +162,12 @@
     return core_phase < 80 || core_phase > longint'(period_ps) - 80 || ring_phase < 80 || ring_phase > 9920;
   endfunction
 
+  function automatic int core_phase_ps(realtime at);
+    longint phase;
+    phase = (longint'(at * 1000.0) - longint'(core_start_ps)) % longint'(core_high_ps + core_low_ps);
+    return int'(phase);
+  endfunction
+
   task automatic step_clear_of_edges(realtime length = 0.0);
     while (near_rising_edge($realtime) || (length > 0.0 && near_rising_edge($realtime + length)))
       #0.1ns;
@@ -214,6 +220,12 @@
   longint       result_count_model = 0;
   int           flush_count        = 0;
 
+  // written flags and CHAL_STALE
+  bit [CHALLENGES-1:0] written_model  = '0;
+  bit                  stale_model    = 1'b0;
+  bit                  stale_waiting  = 1'b0;
+  int                  waiting_height = 0;
+
   // per-table timing, indexed from the last reset
   longint       first_beat_cycle [$];
   longint       last_beat_cycle  [$];
@@ -260,10 +272,12 @@
     height = int'(word[19:16]);
     tables = int'(word[15:0]);
     if (opcode == 4'h1) begin
-      if (index > 19 || word[31:0] >= P)
+      if (index > 19 || word[31:0] >= P) begin
         sticky_model[1] = 1'b1;
-      else
-        challenge[index] = word[31:0];
+      end else begin
+        challenge[index]     = word[31:0];
+        written_model[index] = 1'b1;
+      end
     end else if (opcode == 4'h2) begin
       if (tables == 0 || height > 8)
         sticky_model[2] = 1'b1;
@@ -293,11 +307,34 @@
     build_pending   = 1'b1;
     build_at_once   = !session_open();
     build_accept    = core_cycle;
+    if (build_at_once) begin
+      start_flags(height);
+    end else begin
+      stale_waiting  = 1'b1;
+      waiting_height = height;
+    end
     beats_ahead     = beats_remaining;
     beats_remaining += longint'(tables) << (9 + height);
     tables_accepted += longint'(tables);
   endfunction
 
+  // A build start tests the flags of variables 0 to 11 + h and clears every flag.
+  // No command is taken between the accept of a BUILD and its start, so a waiting
+  // BUILD is applied when its build is seen to end.
+  function automatic void start_flags(int height);
+    if (stale_at_start(written_model, height))
+      stale_model = 1'b1;
+    written_model = '0;
+  endfunction
+
+  // A waiting BUILD that will set CHAL_STALE has surely not started while beats of
+  // the open session remain or its last beat is held behind two reserved slots.
+  function automatic bit stale_unsettled();
+    if (!stale_waiting || stale_model || !stale_at_start(written_model, waiting_height))
+      return 1'b0;
+    return beats_ahead == 0 && tables_finished - results_done <= 2;
+  endfunction
+
   function automatic void core_reset_flush();
     if (!core_was_in_reset)
       flush_count++;
@@ -310,6 +347,9 @@
     foreach (challenge[i])
       challenge[i] = 0;
     sticky_model       = '0;
+    written_model      = '0;
+    stale_model        = 1'b0;
+    stale_waiting      = 1'b0;
     cmd_en_model       = 1'b1;
     scratch_model      = '0;
     beats_remaining    = 0;
@@ -384,6 +424,10 @@
       // build end and build_cycles
       if (build_pending && wit_ready === 1'b1 && beats_ahead == 0) begin
         build_pending = 1'b0;
+        if (stale_waiting) begin
+          start_flags(waiting_height);
+          stale_waiting = 1'b0;
+        end
         if (build_at_once) begin
           longint cycles;
           cycles = core_cycle - build_accept + 1;
@@ -603,6 +647,15 @@
     send_cmds_back_to_back(words);
   endtask
 
+  // Valid CHALs for variables first to last, except skip.
+  task automatic load_chal_range(int first, int last, int skip = -1);
+    bit [63:0] words [$];
+    for (int v = first; v <= last; v++)
+      if (v != skip)
+        words.push_back(chal_word(v, random_element()));
+    send_cmds_back_to_back(words);
+  endtask
+
   task automatic load_random_challenges();
     bit [31:0] values [CHALLENGES];
     foreach (values[v])
@@ -638,6 +691,18 @@
     fail("the witness stream never stalled");
   endtask
 
+  task automatic run_session(int height, int tables = 1);
+    start_session(height, tables);
+    wait_results();
+  endtask
+
+  task automatic wait_build_end(int timeout = 4000);
+    for (int i = 0; i < timeout && build_pending; i++)
+      @(negedge core_clk);
+    if (build_pending)
+      fail($sformatf("build not ended after %0d cycles", timeout));
+  endtask
+
   task automatic wait_beats_taken(int timeout = 400000);
     for (int i = 0; i < timeout; i++) begin
       if (beats_remaining == 0 && stream_sessions.size() == 0)
@@ -866,10 +931,21 @@
                                  bit expect_nack = 1'b0);
     bit        nack;
     bit [29:0] data;
+    bit        stale_before;
+    bit        stale_open;
+    stale_before = stale_model;
+    stale_open   = stale_unsettled();
     // status copies trail the core by a few ring cycles
     if (addr == ADDR_STATUS || addr == ADDR_RESULT_COUNT || addr == ADDR_SESSION)
       ring_idle(12);
     ring_access(1'b0, addr, 30'h0, nack, data);
+
+    // CHAL_STALE always from the model, open while a waiting BUILD may start
+    if (addr == ADDR_STATUS) begin
+      expected[12] = stale_model;
+      if (stale_open || stale_unsettled() || stale_before != stale_model)
+        mask[12] = 1'b0;
+    end
     if (nack !== expect_nack)
       fail($sformatf("read of %02h: NACK %b, expected %b", addr, nack, expect_nack));
     if ((data & mask) !== (expected & mask))
@@ -877,9 +953,23 @@
   endtask
 
   function automatic bit [29:0] status_idle_model();
-    return 30'(sticky_model) << 8;
+    return (30'(sticky_model) << 8) | (30'(stale_model) << 12);
   endfunction
 
+  task automatic err_clear(bit [29:0] value);
+    ring_write(ADDR_ERR_CLEAR, value);
+    sticky_model = sticky_model & ~value[3:0];
+    if (value[4])
+      stale_model = 1'b0;
+  endtask
+
+  // The expected bit is stated by the case, and must also be what the model says.
+  task automatic check_stale(bit expected, bit [29:0] others = 30'h0);
+    if (stale_model !== expected)
+      fail($sformatf("model has CHAL_STALE %b where the case expects %b", stale_model, expected));
+    ring_read_check(ADDR_STATUS, status_idle_model() | others);
+  endtask
+
   // Expected output words of a frame that this node forwards.
   function automatic bit [15:0] forwarded_header(bit [15:0] header);
     if (header[13] || header[12:8] == 0)
@@ -993,13 +1083,12 @@
   // ==========================================================================
 
   task automatic test_heights();
+    string names [6] = '{"h3", "h0", "select_h1", "edge_h2", "h8", "h1"};
     power_up();
-    run_case("h3");
-    run_case("h0");
-    run_case("select_h1");
-    run_case("edge_h2");
-    run_case("h8");
-    run_case("h1");
+    foreach (names[i]) begin
+      run_case(names[i]);
+      check_stale(1'b0);
+    end
     note($sformatf("largest build %0d cycles, largest tail %0d cycles", build_cycles_max, tail_cycles_max));
   endtask
 
@@ -1033,11 +1122,9 @@
     ring_read_check(ADDR_SESSION, 30'h0);
 
     // sticky bits clear one by one
-    ring_write(ADDR_ERR_CLEAR, 30'h2);
-    sticky_model[1] = 1'b0;
+    err_clear(30'h2);
     ring_read_check(ADDR_STATUS, 30'h500);
-    ring_write(ADDR_ERR_CLEAR, 30'h3FFF_FFF5);
-    sticky_model = '0;
+    err_clear(30'h3FFF_FFF5);
     ring_read_check(ADDR_STATUS, 30'h0);
     start_session(2, 1);
     wait_results();
@@ -1090,6 +1177,161 @@
     wait_results();
     ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
     ring_read_check(ADDR_STATUS, status_idle_model());
+
+    stale_commands();
+  endtask
+
+  // ==========================================================================
+  // Stale challenges in the commands run
+  // ==========================================================================
+
+  task automatic stale_commands();
+    bit [63:0] words [$];
+    err_clear(30'h1F);
+    check_stale(1'b0);
+
+    // boundary variable 11 + h used, 12 + h not
+    for (int height = 0; height <= 1; height++) begin
+      load_chal_range(0, 19, 11 + height);
+      run_session(height);
+      check_stale(1'b1);
+      load_chal_range(0, 11 + height);
+      run_session(height);
+      check_stale(1'b1);
+      send_cmd({4'h3, 60'h0});
+      err_clear(30'h0F);
+      check_stale(1'b1);
+      send_cmd({4'h3, 60'h0});
+      err_clear(30'h10);
+      check_stale(1'b0);
+      load_chal_range(0, 11 + height);
+      run_session(height);
+      check_stale(1'b0);
+      err_clear(30'h1);
+    end
+
+    // every flag is cleared when a build starts
+    load_chal_range(0, 11);
+    run_session(0);
+    check_stale(1'b0);
+    run_session(0);
+    check_stale(1'b1);
+    err_clear(30'h10);
+
+    // CHALs with a command error set no flag
+    load_chal_range(0, 10);
+    words.push_back(chal_word(11, P));
+    words.push_back(chal_word(11, 32'hFFFF_FFFF));
+    words.push_back(chal_word(27, 32'h5));
+    words.push_back(chal_word(20, 32'h7));
+    send_cmds_back_to_back(words);
+    run_session(0);
+    check_stale(1'b1);
+    err_clear(30'h12);
+    check_stale(1'b0);
+
+    // BUILDs with a command error neither start nor clear flags
+    load_chal_range(0, 11);
+    words.delete();
+    words.push_back(build_word(9, 1));
+    words.push_back(build_word(0, 0));
+    words.push_back(build_word(15, 3));
+    send_cmds_back_to_back(words);
+    core_idle(20);
+    check_stale(1'b0);
+    run_session(0);
+    check_stale(1'b0);
+    err_clear(30'h4);
+
+    // CHALs taken while a session streams count for the BUILD queued behind it
+    load_chal_range(0, 19);
+    start_session(0, 2);
+    wait_build_end();
+    load_chal_range(0, 11);
+    start_session(0, 1);
+    wait_results();
+    check_stale(1'b0);
+
+    // a BUILD queued while a session streams is tested when it starts, after an
+    // ERR_CLEAR during its wait
+    load_chal_range(0, 19);
+    res_mode = READY_OFF;
+    start_session(0, 3);
+    wait_build_end();
+    load_chal_range(0, 10);
+    send_cmd(build_word(0, 1));
+    if (beats_ahead == 0)
+      fail("the queued BUILD was taken after the last beat of the open session");
+    for (int i = 0; i < 20000 && beats_ahead > 0; i++)
+      @(negedge core_clk);
+    core_idle(20);
+    check_stale(1'b0, 30'h15);
+    err_clear(30'h10);
+    check_stale(1'b0, 30'h15);
+    res_mode = READY_ON;
+    wait_results();
+    check_stale(1'b1);
+    err_clear(30'h10);
+
+    clear_across_start(24, 120);
+  endtask
+
+  // ERR_CLEAR bit 4 swept across the start of a build that sets CHAL_STALE,
+  // until three steps have kept the bit. The cycle in which the write acts is
+  // not seen at the ports, so each outcome is free until the BUILD comes after
+  // the write response, which needs a 1. Over the sweep the outcome can only
+  // rise, and both outcomes must occur.
+  task automatic clear_across_start(int first, int last);
+    int        offset;
+    int        ones     = 0;
+    int        zeros    = 0;
+    bit        previous = 1'b0;
+    string     pattern  = "";
+    for (offset = first; offset <= last && ones < 3; offset++) begin
+      frame_t    frame;
+      longint    header_cycle;
+      realtime   accept_time;
+      bit        nack;
+      bit [29:0] data;
+      bit        outcome;
+      // A header at one phase of core_clk keeps the write's crossing time in
+      // core cycles the same in every step.
+      do
+        @(posedge ring_clk);
+      while (core_phase_ps($realtime + 10.0) < 150 || core_phase_ps($realtime + 10.0) >= 250);
+      ring_send(ring_header(1'b1, 1'b0, 1, 1'b0, ADDR_ERR_CLEAR), 30'h10);
+      @(posedge ring_clk iff (ring_in_valid && ring_in_ready === 1'b1 && ring_in_data[15]));
+      header_cycle = core_cycle;
+      while (core_cycle < header_cycle + offset - 1)
+        @(negedge core_clk);
+      start_session(0, 1);
+      accept_time = $realtime;
+      if (cmd_fire_cycle != header_cycle + offset)
+        fail($sformatf("BUILD of the sweep taken in cycle %0d, expected %0d", cmd_fire_cycle, header_cycle + offset));
+      ring_receive(frame);
+      if (frame.count != 3 || frame.word[0] !== ring_header(1'b1, 1'b1, 0, 1'b0, ADDR_ERR_CLEAR))
+        fail($sformatf("ERR_CLEAR response %04h (%0d words)", frame.word[0], frame.count));
+      wait_results();
+      ring_idle(12);
+      ring_access(1'b0, ADDR_STATUS, 30'h0, nack, data);
+      outcome = data[12];
+      if (nack || (data & ~30'h1000) !== (status_idle_model() & ~30'h1000))
+        fail($sformatf("STATUS %08h in the ERR_CLEAR sweep, expected %08h apart from bit 12", data, status_idle_model()));
+      if (!outcome && accept_time > frame.first_time)
+        fail($sformatf("CHAL_STALE clear after a BUILD accepted behind the ERR_CLEAR response (offset %0d)", offset));
+      if (!outcome && zeros + ones > 0 && previous)
+        fail($sformatf("CHAL_STALE 0 at offset %0d after 1 at an earlier BUILD", offset));
+      ones        += outcome;
+      zeros       += !outcome;
+      previous     = outcome;
+      stale_model  = outcome;
+      pattern      = {pattern, outcome ? "1" : "0"};
+    end
+    note($sformatf("CHAL_STALE after ERR_CLEAR with BUILD %0d to %0d cycles behind its header: %s",
+                   first, offset - 1, pattern));
+    if (ones == 0 || zeros == 0)
+      fail($sformatf("the ERR_CLEAR sweep missed the build start (%0d cleared, %0d set)", zeros, ones));
+    err_clear(30'h10);
   endtask
 
   // ==========================================================================
@@ -1558,6 +1800,53 @@
       write_across_reset(1'b1, 1'b0, 2.0 + 6.3 * step, 40.0 + 5.0 * (step % 3));
     start_session(0, 1);
     wait_results();
+
+    stale_core_reset();
+  endtask
+
+  // Core resets in mid-session, with a CHAL or a BUILD held through each
+  task automatic stale_core_reset();
+    err_clear(30'h1F);
+    load_chal_range(0, 19);
+    run_session(0);
+    check_stale(1'b0);
+
+    // variable 19 used at h = 8, flags written while streaming are lost
+    load_chal_range(0, 18);
+    start_session(8, 1);
+    wait_build_end();
+    check_stale(1'b1, 30'h1);
+    load_chal_range(0, 11);
+    reset_pulse_background(40.0);
+    while (!core_in_reset)
+      @(negedge core_clk);
+    send_cmd(chal_word(0, random_element()), 2000);
+    if (cmd_fire_cycle != core_exit_cycle)
+      fail($sformatf("CHAL held through reset taken in cycle %0d, the first cycle after reset is %0d",
+                     cmd_fire_cycle, core_exit_cycle));
+    load_chal_range(1, 11);
+    start_session(0, 1);
+    drop_stale_beat();
+    wait_domains_running();
+    wait_results();
+    check_stale(1'b0);
+
+    // a BUILD in the first cycle after a reset finds every flag cleared
+    load_chal_range(0, 19);
+    start_session(0, 2);
+    wait_build_end();
+    load_chal_range(0, 11);
+    reset_pulse_background(40.0);
+    while (!core_in_reset)
+      @(negedge core_clk);
+    start_session(0, 1);
+    if (cmd_fire_cycle != core_exit_cycle)
+      fail($sformatf("BUILD held through reset taken in cycle %0d, the first cycle after reset is %0d",
+                     cmd_fire_cycle, core_exit_cycle));
+    drop_stale_beat();
+    wait_domains_running();
+    wait_results();
+    check_stale(1'b1);
   endtask
 
   // ==========================================================================
@@ -1685,6 +1974,19 @@
     while (background_running)
       core_idle(100);
     ring_read_check(ADDR_RESULT_COUNT, 30'(result_count_model));
+
+    // a ring reset keeps CHAL_STALE and the written flags
+    load_chal_range(0, 10);
+    run_session(0);
+    load_chal_range(0, 11);
+    check_stale(1'b1);
+    reset_pulse(1'b0, 1'b1, 40.0);
+    wait_domains_running();
+    check_stale(1'b1);
+    err_clear(30'h10);
+    check_stale(1'b0);
+    run_session(0);
+    check_stale(1'b0);
   endtask
 
   // ==========================================================================
diff -ruN a/tb/mle_model_pkg.sv b/tb/mle_model_pkg.sv
--- a/tb/mle_model_pkg.sv
+++ b/tb/mle_model_pkg.sv
@@ -55,6 +55,18 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Stale challenges
+  // --------------------------------------------------------------------------
+
+  // A build with parameter h uses variables 0 to 11 + h.
+  function automatic bit stale_at_start(bit [CHALLENGES-1:0] written, int height);
+    for (int v = 0; v < 12 + height; v++)
+      if (!written[v])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Session reference
   // --------------------------------------------------------------------------
 

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,8 +56,8 @@
 Unknown values                         none on control outputs after reset
 Stale challenges                       STATUS bit 12 in every STATUS read
                                        equal to the reference of the written
-                                       flags, left open only while a waiting
-                                       BUILD may start
+                                       flags and CTRL.STALE_MASK, left open
+                                       only while a waiting BUILD may start
 ====================================== =======================================
 
 2 Runs
@@ -86,7 +86,7 @@
                                                to 24 cycles behind the last
                                                beat and one that waits on full
                                                result slots, stale challenges
-                                               (below)
+                                               and the stale mask (below)
 ``+test=backpressure``                         ``res_ready`` low across three
                                                tables at h = 0 and h = 1, then
                                                stalls of 1, 4, 13 and 40 cycles
@@ -97,7 +97,9 @@
                                                ends, random ``res_ready`` with
                                                long holds, random h and T
 ``+test=ring +seed=3``                         every register, read after
-                                               write, CMD_EN, unlisted and
+                                               write, CMD_EN, CTRL written
+                                               with bits 29:1 set reads 0x2,
+                                               unlisted and
                                                read-only addresses, forwarding
                                                by HOPS and RESP under gaps and
                                                ``ring_out_ready``
@@ -175,6 +177,66 @@
 accepted after the write response. Elsewhere it requires that the outcome
 never falls as the BUILD moves later and that both outcomes occur.
 
+The stale mask of release 1.5 (CTRL bit 1, STALE_MASK) is checked by the
+cases below. They close the commands run, in the order given, and form a
+run of their own with ``+test=stale_mask``. That run is not in the design
+file's list, which holds at most twelve runs, and serves to try a changed
+RTL quickly. Each case prints a line with its verdict. A stale build is a
+BUILD at h = 0 with variable 11 unwritten.
+
+============================================ ==================================
+Case                                         Check
+============================================ ==================================
+CTRL = 0x3, stale builds at h = 0 and at     CHAL_STALE stays 0
+h = 1 (variable 12 unwritten)
+CTRL = 0x3, a build with variables 0 to 11   the second build sets CHAL_STALE,
+written, then CTRL = 0x1 and a build with    because the masked start cleared
+no CHAL                                      every flag
+CTRL = 0x1, a stale build                    CHAL_STALE set
+CTRL = 0x3 while CHAL_STALE is 1, then a     the bit stays 1
+full and a stale build
+ERR_CLEAR bits 0 to 3, then bit 4, with      only bit 4 clears the bit, CTRL
+CTRL = 0x3                                   still reads 0x3, a stale build
+                                             then sets nothing
+CTRL written 0x3 over 0x1, and 0x1 over      the write counts for the next
+0x3, swept across the start of a stale       build when it is performed in the
+build                                        cycle of the build start (below)
+ERR_CLEAR bit 4 at the offset of that build  with CTRL = 0x1 the set wins there
+start and one cycle on either side           and a clear one cycle earlier
+                                             acts, with CTRL = 0x3 the bit is
+                                             cleared at all three
+twelve CTRL writes through every change of   CTRL reads bits 1:0, ``cmd_ready``
+bits 1:0, alone and together, with random    equals CMD_EN through every write
+bits 29:2                                    that keeps CMD_EN and for 20
+                                             cycles after every write, a stale
+                                             build sets CHAL_STALE only with
+                                             the mask 0
+core reset of 600 ns with CTRL = 0x3         CTRL reads 0x1 during and after
+                                             it, a stale build then sets
+                                             CHAL_STALE
+ring reset with CTRL = 0x3                   CTRL reads 0x3 after it, a stale
+                                             build sets nothing
+14 CTRL writes of 0x3 and 0x2 with a core    CTRL reads 0x1 after the reset
+reset 1 to 88 ns behind each                 unless the write was reported
+                                             performed after it, as shown by a
+                                             stale build, and at least one
+                                             write must be caught in flight
+                                             (NACK after a header taken before
+                                             the core entered reset)
+============================================ ==================================
+
+The sweep takes each write's header at one phase of ``core_clk``, so the
+write acts the same number of core cycles behind its header at every step.
+The stale BUILD is taken 8, 16, 24 and so on cycles behind the header until
+the outcome turns, then one cycle at a time from the last step with the old
+outcome. The outcome may turn only once, from the old mask to the new, and
+the two steps on either side of the turn are repeated. The BUILD after each
+step must find the written mask. The last step with the old outcome is the
+one whose build start falls in the cycle in which the write acts, so both
+sweeps must give it at the same offset, and the run fails when they do not.
+The four-state runs also print a note from the bound checker for every CTRL
+write performed in the cycle of a stale build start.
+
 3 Figures
 =========
 
@@ -199,11 +261,14 @@
 files from another folder, and ``+verbose`` prints every command and ring
 transfer.
 
-``chal_stale_check.sv`` is bound into the core registers of the patched
-copy of release 1.2 and of the 1.2 GHz grade. It asserts that CHAL_STALE is
-1 in the cycle after every set, also when ERR_CLEAR bit 4 clears it in the
-same cycle, and prints a note for each such cycle. Because it reaches
+``chal_stale_check.sv`` is bound into the core registers of the patched copy
+of release 1.2, of the 1.2 GHz grade and of the changed top of release 1.5.
+It asserts that CHAL_STALE is 1 in the cycle after every set, also when
+ERR_CLEAR bit 4 clears it in the same cycle, and prints a note for each such
+cycle. A build start while STALE_MASK is 1 must set nothing, the bit may
+fall only on ERR_CLEAR bit 4, and the checker prints a note for every CTRL
+write performed in the cycle of a stale build start. Because it reaches
 inside the design, it is added only to the four-state runs (``make
-bench-sim-eco``, ``make bench-sim-1200``) and not to the bench list of
-sign-off. ``make stale-fault-eco`` runs every run on a copy whose clear
-wins, and fails unless the checker stops one of them.
+bench-sim-eco``, ``make bench-sim-1200``, ``make bench-sim-mask``) and not
+to the bench list of sign-off. ``make stale-fault-eco`` runs every run on a
+copy whose clear wins, and fails unless the checker stops one of them.
diff -ruN a/tb/chal_stale_check.sv b/tb/chal_stale_check.sv
--- a/tb/chal_stale_check.sv
+++ b/tb/chal_stale_check.sv
@@ -1,26 +1,46 @@
 // ============================================================================
-// chal_stale_check.sv : CHAL_STALE set wins over a same-cycle clear
+// chal_stale_check.sv : CHAL_STALE set, mask and clear rules
 // ============================================================================
 `timescale 1ns/1ps
 
 module chal_stale_check (
-  input logic core_clk,
-  input logic rst,
-  input logic stale_set,
-  input logic stale_clear,
-  input logic chal_stale
+  input logic       core_clk,
+  input logic       rst,
+  input logic       stale_set,
+  input logic       stale_clear,
+  input logic       stale_mask,
+  input logic       chal_stale,
+  input logic       write_perform,
+  input logic [1:0] wr_sel
 );
 
   int unsigned both_cycles = 0;
+  int unsigned ctrl_cycles = 0;
 
-  set_wins: assert property (@(posedge core_clk) disable iff (rst) stale_set |=> chal_stale)
+  set_wins: assert property (@(posedge core_clk) disable iff (rst) stale_set && !stale_mask |=> chal_stale)
     else $error("CHAL_STALE 0 after a set (clear in the same cycle: %b)", $past(stale_clear));
 
+  // A masked build start sets nothing, so only the clear acts
+  masked_start: assert property (@(posedge core_clk) disable iff (rst)
+    stale_set && stale_mask |=> chal_stale == $past(chal_stale && !stale_clear))
+    else $error("CHAL_STALE %b after a masked build start (before %b, clear %b)", chal_stale, $past(chal_stale),
+                $past(stale_clear));
+
+  // The mask never clears the bit, so only ERR_CLEAR bit 4 and a core reset do
+  kept: assert property (@(posedge core_clk) disable iff (rst) chal_stale && !stale_clear |=> chal_stale)
+    else $error("CHAL_STALE cleared without ERR_CLEAR bit 4 (mask %b)", $past(stale_mask));
+
   // Counted as it happens, because the bench's last line must stay its verdict
   always @(posedge core_clk) begin
     if (!rst && stale_set && stale_clear) begin
       both_cycles++;
-      $display("NOTE CHAL_STALE set and clear in one cycle at %0.3f ns (%0d so far)", $realtime, both_cycles);
+      $display("NOTE CHAL_STALE set and clear in one cycle at %0.3f ns, mask %b (%0d so far)", $realtime,
+               stale_mask, both_cycles);
+    end
+    if (!rst && stale_set && write_perform && wr_sel == 2'd0) begin
+      ctrl_cycles++;
+      $display("NOTE CTRL write performed in the cycle of a stale build start at %0.3f ns, mask %b (%0d so far)",
+               $realtime, stale_mask, ctrl_cycles);
     end
   end
 
diff -ruN a/tb/chiffonier_mle_tb.sv b/tb/chiffonier_mle_tb.sv
--- a/tb/chiffonier_mle_tb.sv
+++ b/tb/chiffonier_mle_tb.sv
@@ -211,6 +211,7 @@
   bit [31:0]    expected_results [$];
   bit [3:0]     sticky_model       = '0;
   bit           cmd_en_model       = 1'b1;
+  bit           stale_mask_model   = 1'b0;
   bit [29:0]    scratch_model      = '0;
   longint       beats_remaining    = 0;
   longint       tables_accepted    = 0;
@@ -318,11 +319,13 @@
     tables_accepted += longint'(tables);
   endfunction
 
-  // A build start tests the flags of variables 0 to 11 + h and clears every flag.
-  // No command is taken between the accept of a BUILD and its start, so a waiting
-  // BUILD is applied when its build is seen to end.
+  // A build start tests the flags of variables 0 to 11 + h and clears every flag,
+  // and CTRL.STALE_MASK keeps the test from setting CHAL_STALE. No command is
+  // taken between the accept of a BUILD and its start, so a waiting BUILD is
+  // applied when its build is seen to end. No case changes the mask while a
+  // BUILD waits.
   function automatic void start_flags(int height);
-    if (stale_at_start(written_model, height))
+    if (!stale_mask_model && stale_at_start(written_model, height))
       stale_model = 1'b1;
     written_model = '0;
   endfunction
@@ -330,7 +333,7 @@
   // A waiting BUILD that will set CHAL_STALE has surely not started while beats of
   // the open session remain or its last beat is held behind two reserved slots.
   function automatic bit stale_unsettled();
-    if (!stale_waiting || stale_model || !stale_at_start(written_model, waiting_height))
+    if (!stale_waiting || stale_model || stale_mask_model || !stale_at_start(written_model, waiting_height))
       return 1'b0;
     return beats_ahead == 0 && tables_finished - results_done <= 2;
   endfunction
@@ -351,6 +354,7 @@
     stale_model        = 1'b0;
     stale_waiting      = 1'b0;
     cmd_en_model       = 1'b1;
+    stale_mask_model   = 1'b0;
     scratch_model      = '0;
     beats_remaining    = 0;
     tables_accepted    = 0;
@@ -952,6 +956,10 @@
       fail($sformatf("read of %02h returned %08h, expected %08h (mask %08h)", addr, data, expected, mask));
   endtask
 
+  function automatic bit [29:0] ctrl_model();
+    return {28'h0, stale_mask_model, cmd_en_model};
+  endfunction
+
   function automatic bit [29:0] status_idle_model();
     return (30'(sticky_model) << 8) | (30'(stale_model) << 12);
   endfunction
@@ -1274,6 +1282,9 @@
     err_clear(30'h10);
 
     clear_across_start(24, 120);
+
+    ring_read_check(ADDR_CTRL, 30'h1);
+    stale_mask_cases();
   endtask
 
   // ERR_CLEAR bit 4 swept across the start of a build that sets CHAL_STALE,
@@ -1432,10 +1443,11 @@
     // CTRL.CMD_EN holds commands back
     cmd_en_changing = 1'b1;
     ring_write(ADDR_CTRL, 30'h3FFF_FFFE);
-    cmd_en_model = 1'b0;
+    cmd_en_model     = 1'b0;
+    stale_mask_model = 1'b1;
     core_idle(4);
     cmd_en_changing = 1'b0;
-    ring_read_check(ADDR_CTRL, 30'h0);
+    ring_read_check(ADDR_CTRL, 30'h2);
     cmd_data  = chal_word(2, 32'h1234);
     cmd_valid = 1'b1;
     core_idle(100);
@@ -1443,7 +1455,8 @@
       fail("a command was accepted while CMD_EN is 0");
     cmd_en_changing = 1'b1;
     ring_write(ADDR_CTRL, 30'h1);
-    cmd_en_model = 1'b1;
+    cmd_en_model     = 1'b1;
+    stale_mask_model = 1'b0;
     cmd_en_changing = 1'b0;
     send_cmd(chal_word(2, 32'h1234));
     ring_read_check(ADDR_CTRL, 30'h1);
@@ -2045,6 +2058,387 @@
   endtask
 
   // ==========================================================================
+  // Run: stale mask
+  // ==========================================================================
+
+  int case_failures = 0;
+
+  function automatic void case_end(string name);
+    note($sformatf("case %s: %s", name, failures == case_failures ? "pass" : "FAIL"));
+    case_failures = failures;
+  endfunction
+
+  // While a CTRL write keeps CMD_EN, cmd_ready must keep its value through
+  // the write and the cycles after it.
+  task automatic ctrl_write(bit [29:0] value);
+    bit held;
+    bit done;
+    int wrong;
+    held            = value[0] == cmd_en_model;
+    done            = 1'b0;
+    wrong           = 0;
+    cmd_en_changing = !held;
+    fork
+      begin
+        ring_write(ADDR_CTRL, value);
+        cmd_en_model     = value[0];
+        stale_mask_model = value[1];
+        core_idle(4);
+        done = 1'b1;
+      end
+      while (!done) begin
+        @(negedge core_clk);
+        if (held && !build_pending && !core_in_reset && cmd_ready !== cmd_en_model)
+          wrong++;
+      end
+    join
+    cmd_en_changing = 1'b0;
+    if (wrong > 0)
+      fail($sformatf("cmd_ready left CMD_EN %b in %0d cycles around a CTRL write of %08h", cmd_en_model, wrong,
+                     value));
+  endtask
+
+  task automatic check_cmd_ready(int cycles);
+    for (int i = 0; i < cycles; i++) begin
+      @(negedge core_clk);
+      if (cmd_ready !== cmd_en_model) begin
+        fail($sformatf("cmd_ready is %b with CTRL at %0h", cmd_ready, ctrl_model()));
+        return;
+      end
+    end
+  endtask
+
+  // h = 0 with variable 11 unwritten
+  task automatic stale_build();
+    load_chal_range(0, 10);
+    run_session(0);
+  endtask
+
+  // A header taken at one phase of core_clk makes the write act the same
+  // number of core cycles behind its header every time.
+  task automatic ring_write_at_phase(bit [6:0] addr, bit [29:0] value, output longint header_cycle);
+    do
+      @(posedge ring_clk);
+    while (core_phase_ps($realtime + 10.0) < 150 || core_phase_ps($realtime + 10.0) >= 250);
+    ring_send(ring_header(1'b1, 1'b0, 1, 1'b0, addr), value);
+    @(posedge ring_clk iff (ring_in_valid && ring_in_ready === 1'b1 && ring_in_data[15]));
+    header_cycle = core_cycle;
+  endtask
+
+  // A stale BUILD taken offset core cycles behind the header of a write, then
+  // its outcome in STATUS bit 12
+  task automatic build_behind_write(bit [6:0] addr, bit [29:0] value, int offset, output bit flag);
+    frame_t    frame;
+    longint    header_cycle;
+    bit        nack;
+    bit [29:0] data;
+    load_chal_range(0, 10);
+    ring_write_at_phase(addr, value, header_cycle);
+    while (core_cycle < header_cycle + offset - 1)
+      @(negedge core_clk);
+    start_session(0, 1);
+    if (cmd_fire_cycle != header_cycle + offset)
+      fail($sformatf("BUILD behind the write of %02h taken in cycle %0d, expected %0d", addr, cmd_fire_cycle,
+                     header_cycle + offset));
+    ring_receive(frame);
+    if (frame.count != 3 || frame.word[0] !== ring_header(1'b1, 1'b1, 0, 1'b0, addr))
+      fail($sformatf("response %04h (%0d words) to the write of %02h", frame.word[0], frame.count, addr));
+    if (addr == ADDR_CTRL) begin
+      cmd_en_model     = value[0];
+      stale_mask_model = value[1];
+    end
+    wait_results();
+    ring_idle(12);
+    ring_access(1'b0, ADDR_STATUS, 30'h0, nack, data);
+    if (nack || (data & ~30'h1000) !== (status_idle_model() & ~30'h1000))
+      fail($sformatf("STATUS %08h behind the write of %02h, expected %08h apart from bit 12", data, addr,
+                     status_idle_model()));
+    flag        = data[12];
+    stale_model = flag;
+  endtask
+
+  // One step of the mask sweep, from the other mask value. Returns whether
+  // the write counted for the BUILD behind it. The next BUILD must always
+  // find the written mask.
+  task automatic mask_step(bit [29:0] value, int offset, output bit counted);
+    bit flag;
+    if (ctrl_model() != (value ^ 30'h2))
+      ctrl_write(value ^ 30'h2);
+    build_behind_write(ADDR_CTRL, value, offset, flag);
+    counted = flag == !value[1];
+    err_clear(30'h10);
+    stale_build();
+    check_stale(!value[1]);
+    err_clear(30'h10);
+  endtask
+
+  // The write moves across the build start in steps of eight core cycles,
+  // then of one, until the outcome turns. The outcome may turn only once,
+  // from the old mask to the new, and the steps on both sides of the turn
+  // must repeat. The last step with the old outcome is the build whose start
+  // meets the write.
+  task automatic mask_sweep(bit [29:0] value, output int boundary);
+    int    old_last  = -1;
+    int    new_first = -1;
+    int    offset;
+    bit    counted;
+    string pattern   = "";
+    boundary = -1;
+    for (offset = 8; offset <= 200 && new_first < 0; offset += 8) begin
+      mask_step(value, offset, counted);
+      pattern = {pattern, $sformatf(" %0d:%0d", offset, counted)};
+      if (counted)
+        new_first = offset;
+      else
+        old_last = offset;
+    end
+    if (old_last < 0 || new_first < 0) begin
+      fail($sformatf("the sweep of CTRL = %0h did not cross the build start (offset:counted%s)", value, pattern));
+      return;
+    end
+    offset = old_last + 1;
+    while (offset < new_first) begin
+      mask_step(value, offset, counted);
+      pattern = {pattern, $sformatf(" %0d:%0d", offset, counted)};
+      if (counted)
+        new_first = offset;
+      else
+        old_last = offset;
+      offset++;
+    end
+    mask_step(value, old_last, counted);
+    pattern = {pattern, $sformatf(" %0d:%0d", old_last, counted)};
+    if (counted)
+      fail($sformatf("CTRL = %0h at offset %0d counted for its BUILD when repeated", value, old_last));
+    for (offset = new_first; offset <= new_first + 1; offset++) begin
+      mask_step(value, offset, counted);
+      pattern = {pattern, $sformatf(" %0d:%0d", offset, counted)};
+      if (!counted)
+        fail($sformatf("CTRL = %0h at offset %0d did not count for its BUILD after it did at %0d", value,
+                       offset, new_first));
+    end
+    note($sformatf("CTRL = %0h behind its header (offset:counted)%s", value, pattern));
+    boundary = old_last;
+  endtask
+
+  // ERR_CLEAR bit 4 with a set CHAL_STALE, offset cycles in front of a stale BUILD
+  task automatic clear_step(bit mask, int offset, bit expected);
+    bit flag;
+    if (!stale_model) begin
+      if (ctrl_model() != 30'h1)
+        ctrl_write(30'h1);
+      stale_build();
+    end
+    if (ctrl_model() != {28'h0, mask, 1'b1})
+      ctrl_write({28'h0, mask, 1'b1});
+    build_behind_write(ADDR_ERR_CLEAR, 30'h10, offset, flag);
+    if (flag !== expected)
+      fail($sformatf("CHAL_STALE %b after ERR_CLEAR %0d cycles in front of a BUILD with the mask %b, expected %b",
+                     flag, offset, mask, expected));
+  endtask
+
+  // A CTRL write with a core reset placed at a given time after it starts.
+  // Returns how the write ended: performed before the reset (0), caught in
+  // flight (1), refused because the ring saw the reset first (2) or performed
+  // after the reset (3).
+  task automatic ctrl_write_across_core_reset(bit [29:0] value, realtime delay, output int outcome);
+    frame_t    frame;
+    bit        got_frame;
+    bit        nack;
+    realtime   request_time;
+    realtime   response_time;
+    bit [29:0] expected;
+    got_frame       = 1'b0;
+    outcome         = 0;
+    cmd_en_changing = 1'b1;
+    ring_send(ring_header(1'b1, 1'b0, 1, 1'b0, ADDR_CTRL), value);
+    fork
+      begin
+        #(delay);
+        reset_pulse(1'b1, 1'b0, 40.0);
+      end
+      begin
+        for (int i = 0; i < 120 && !got_frame; i++) begin
+          @(negedge ring_clk);
+          if (ring_rx.size() > 0) begin
+            frame     = ring_rx.pop_front();
+            got_frame = 1'b1;
+          end
+        end
+      end
+    join
+    wait_domains_running();
+    ring_idle(4);
+    cmd_en_changing = 1'b0;
+    if (!got_frame || frame.count != 3) begin
+      fail($sformatf("CTRL write response lost or cut across a core reset (delay %0.1f ns)", delay));
+      return;
+    end
+    request_time  = ring_header_time;
+    response_time = frame.first_time;
+    nack          = frame.word[0][7];
+    if (frame.word[0] !== ring_header(1'b1, 1'b1, 0, nack, ADDR_CTRL) || frame_value(frame) !== value)
+      fail($sformatf("CTRL write response %04h %04h %04h across a core reset", frame.word[0], frame.word[1],
+                     frame.word[2]));
+    if (!nack && response_time > core_entry_time + 30.0 && response_time < core_exit_time)
+      fail($sformatf("CTRL write reported performed at %0.1f ns, after the core reset began at %0.1f ns",
+                     response_time, core_entry_time));
+    if (!nack && request_time > core_entry_time + 30.0 && request_time < core_rise_time)
+      fail("CTRL write taken while the ring sees the core in reset was performed");
+    if (nack)
+      outcome = request_time < core_entry_time ? 1 : 2;
+    else
+      outcome = response_time > core_exit_time ? 3 : 0;
+    expected = outcome == 3 ? {28'h0, value[1:0]} : 30'h1;
+    ring_read_check(ADDR_CTRL, expected);
+    cmd_en_model     = expected[0];
+    stale_mask_model = expected[1];
+    check_cmd_ready(8);
+    if (expected[0]) begin
+      stale_build();
+      check_stale(!expected[1]);
+      err_clear(30'h10);
+    end
+    if (expected != 30'h1)
+      ctrl_write(30'h1);
+  endtask
+
+  task automatic test_stale_mask();
+    power_up();
+    ring_read_check(ADDR_CTRL, 30'h1);
+    ring_read_check(ADDR_STATUS, 30'h0);
+    stale_mask_cases();
+  endtask
+
+  // Starts with CTRL at 0x1, CHAL_STALE at 0 and no session open
+  task automatic stale_mask_cases();
+    bit [29:0] steps [12] = '{30'h3, 30'h2, 30'h0, 30'h2, 30'h3, 30'h0, 30'h1, 30'h2, 30'h1, 30'h0, 30'h3, 30'h1};
+    int        mask_on;
+    int        mask_off;
+    int        outcomes [4];
+    case_failures = failures;
+
+    // masked stale builds set nothing
+    ctrl_write(30'h3);
+    ring_read_check(ADDR_CTRL, 30'h3);
+    stale_build();
+    check_stale(1'b0);
+    load_chal_range(0, 19, 12);
+    run_session(1);
+    check_stale(1'b0);
+    case_end("mask 1, stale builds at h = 0 and 1, CHAL_STALE stays 0");
+
+    // a masked build start still clears every flag
+    load_chal_range(0, 11);
+    run_session(0);
+    ctrl_write(30'h1);
+    run_session(0);
+    check_stale(1'b1);
+    err_clear(30'h10);
+    case_end("flags cleared by a masked build start, the next build sets CHAL_STALE");
+
+    stale_build();
+    check_stale(1'b1);
+    case_end("mask 0, the same stale build sets CHAL_STALE");
+
+    // the mask leaves a set CHAL_STALE alone
+    ctrl_write(30'h3);
+    check_stale(1'b1);
+    load_chal_range(0, 11);
+    run_session(0);
+    check_stale(1'b1);
+    stale_build();
+    check_stale(1'b1);
+    case_end("mask set after CHAL_STALE, the bit stays set");
+
+    err_clear(30'h0F);
+    check_stale(1'b1);
+    err_clear(30'h10);
+    check_stale(1'b0);
+    ring_read_check(ADDR_CTRL, 30'h3);
+    stale_build();
+    check_stale(1'b0);
+    case_end("ERR_CLEAR with the mask set clears CHAL_STALE and keeps the mask");
+
+    // a write in the cycle of a build start counts for the next build
+    mask_sweep(30'h3, mask_on);
+    mask_sweep(30'h1, mask_off);
+    if (mask_on < 0 || mask_on != mask_off)
+      fail($sformatf("the sweeps place the build start at offsets %0d (mask set) and %0d (mask cleared)",
+                     mask_on, mask_off));
+    else
+      note($sformatf("CTRL write performed in the cycle of the build start %0d cycles behind its header", mask_on));
+    case_end("CTRL write in the cycle of a build start counts for the next build, both ways");
+
+    if (mask_on >= 1) begin
+      clear_step(1'b0, mask_on - 1, 1'b0);
+      clear_step(1'b0, mask_on, 1'b1);
+      for (int offset = mask_on - 1; offset <= mask_on + 1; offset++)
+        clear_step(1'b1, offset, 1'b0);
+      case_end("ERR_CLEAR in the cycle of a build start, set wins with the mask 0, nothing set with the mask 1");
+    end
+    if (stale_model)
+      err_clear(30'h10);
+
+    // CMD_EN and STALE_MASK written together and apart, every change once
+    if (ctrl_model() != 30'h1)
+      ctrl_write(30'h1);
+    foreach (steps[i]) begin
+      ctrl_write(steps[i] | (30'(random32()) & 30'h3FFF_FFFC));
+      ring_read_check(ADDR_CTRL, steps[i]);
+      check_cmd_ready(20);
+      if (steps[i][0]) begin
+        stale_build();
+        check_stale(!steps[i][1]);
+        if (stale_model)
+          err_clear(30'h10);
+      end
+    end
+    case_end("CMD_EN and STALE_MASK written together and apart, cmd_ready follows CMD_EN alone");
+
+    // core reset with the mask set
+    ctrl_write(30'h3);
+    ring_read_check(ADDR_CTRL, 30'h3);
+    reset_pulse_background(600.0);
+    while (!core_in_reset)
+      @(negedge core_clk);
+    ring_idle(4);
+    ring_read_check(ADDR_NODE, 30'h1);
+    ring_read_check(ADDR_CTRL, 30'h1);
+    wait_domains_running();
+    ring_read_check(ADDR_CTRL, 30'h1);
+    check_cmd_ready(8);
+    stale_build();
+    check_stale(1'b1);
+    err_clear(30'h10);
+    case_end("core reset with the mask set, CTRL 0x1 during and after it, the mask cleared");
+
+    // ring reset with the mask set
+    ctrl_write(30'h3);
+    reset_pulse(1'b0, 1'b1, 40.0);
+    wait_domains_running();
+    ring_read_check(ADDR_CTRL, 30'h3);
+    stale_build();
+    check_stale(1'b0);
+    ctrl_write(30'h1);
+    case_end("ring reset with the mask set, the mask kept");
+
+    // CTRL writes caught by a core reset
+    outcomes = '{default: 0};
+    for (int step = 0; step < 14; step++) begin
+      int outcome;
+      ctrl_write_across_core_reset((step % 2 == 0 ? 30'h3 : 30'h2) | (30'(random32()) & 30'h3FFF_FFFC),
+                                   1.0 + 6.7 * step, outcome);
+      outcomes[outcome]++;
+    end
+    note($sformatf("CTRL writes across a core reset: %0d performed before it, %0d caught in flight, %0d refused, %0d %s",
+                   outcomes[0], outcomes[1], outcomes[2], outcomes[3], "performed after it"));
+    if (outcomes[1] == 0)
+      fail("no CTRL write was caught in flight by a core reset");
+    case_end("CTRL writes across a core reset, CTRL 0x1 after each unless performed after it");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2092,6 +2486,7 @@
       "core_reset":   test_core_reset();
       "ring_reset":   test_ring_reset();
       "reset_min":    test_reset_min();
+      "stale_mask":   test_stale_mask();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     core_idle(50);

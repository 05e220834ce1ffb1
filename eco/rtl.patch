diff -ru a/rtl/chiffonier_mle.sv b/rtl/chiffonier_mle.sv
--- a/rtl/chiffonier_mle.sv
+++ b/rtl/chiffonier_mle.sv
@@ -71,7 +71,7 @@
   // Register ring and core registers
   // ---------------------------------------------------------------------------
 
-  localparam int SNAP_W = 76;
+  localparam int SNAP_W = 77;
 
   logic              wr_req;
   logic [1:0]        wr_sel;
@@ -90,6 +90,7 @@
   logic              result_taken;
   logic [15:0]       tables_left;
   logic [3:0]        session_h;
+  logic              stale_set;
 
   ring_node #(.SNAP_W(SNAP_W)) u_ring_node (
     .ring_clk       (ring_clk),
@@ -129,7 +130,8 @@
     .slots         (slots),
     .result_taken  (result_taken),
     .tables_left   (tables_left),
-    .session_h     (session_h)
+    .session_h     (session_h),
+    .stale_set     (stale_set)
   );
 
   // ---------------------------------------------------------------------------
@@ -183,7 +185,8 @@
     .session_open     (session_open),
     .building         (building),
     .build_waiting    (build_waiting),
-    .tables_left      (tables_left)
+    .tables_left      (tables_left),
+    .stale_set        (stale_set)
   );
 
   assign err_set = {range_error, cmd_error};
diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module core_regs #(
-  parameter int SNAP_W = 76
+  parameter int SNAP_W = 77
 ) (
   input  logic              core_clk,
   input  logic              rst,
@@ -25,7 +25,8 @@
   input  logic [1:0]        slots,
   input  logic              result_taken,
   input  logic [15:0]       tables_left,
-  input  logic [3:0]        session_h
+  input  logic [3:0]        session_h,
+  input  logic              stale_set
 );
 
   // --------------------------------------------------------------------------
@@ -73,6 +74,8 @@
   logic [3:0]  errors;
   logic [3:0]  error_clear;
   logic [15:0] result_count;
+  logic        chal_stale;
+  logic        stale_clear;
 
   always_ff @(posedge core_clk) begin
     if (rst) begin
@@ -99,6 +102,16 @@
     end
   end
 
+  assign stale_clear = write_perform && wr_sel == SEL_ERR_CLEAR && wr_value[4];
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      chal_stale <= 1'b0;
+    end else begin
+      chal_stale <= (chal_stale && !stale_clear) || stale_set;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (rst) begin
       result_count <= '0;
@@ -131,11 +144,13 @@
   end
 
   // Snapshot layout
+  //   76     STATUS[12]
   //   75:56  SESSION       55:40  RESULT_COUNT   39:36  STATUS[11:8]
   //   35:31  STATUS[4:0]   30:1   SCRATCH        0      CTRL
   always_ff @(posedge core_clk) begin
     if (!snap_req && !snap_ack_seen) begin
-      snap_data <= {session_h, tables_left,
+      snap_data <= {chal_stale,
+                    session_h, tables_left,
                     result_count,
                     errors,
                     slots, build_waiting, building, session_open,
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module ring_node #(
-  parameter int SNAP_W = 76
+  parameter int SNAP_W = 77
 ) (
   input  logic              ring_clk,
   input  logic              ring_rst,
@@ -391,6 +391,7 @@
   logic [3:0]  copy_errors;
   logic [15:0] copy_result_count;
   logic [19:0] copy_session;
+  logic        copy_chal_stale;
 
   assign copy_cmd_en       = copy[0];
   assign copy_scratch      = copy[30:1];
@@ -398,6 +399,7 @@
   assign copy_errors       = copy[39:36];
   assign copy_result_count = copy[55:40];
   assign copy_session      = copy[75:56];
+  assign copy_chal_stale   = copy[76];
 
   always_comb begin
     read_done  = 1'b1;
@@ -416,7 +418,7 @@
           unique case (access_addr)
             ADDR_CTRL:         read_value[0]     = copy_cmd_en;
             ADDR_SCRATCH:      read_value        = copy_scratch;
-            ADDR_STATUS:       read_value[11:0]  = {copy_errors, 3'b000, copy_status_low};
+            ADDR_STATUS:       read_value[12:0]  = {copy_chal_stale, copy_errors, 3'b000, copy_status_low};
             ADDR_RESULT_COUNT: read_value[15:0]  = copy_result_count;
             ADDR_SESSION:      read_value[19:0]  = copy_session;
             default:           read_value        = '0;
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -41,7 +41,8 @@
   output logic              session_open,
   output logic              building,
   output logic              build_waiting,
-  output logic [15:0]       tables_left
+  output logic [15:0]       tables_left,
+  output logic              stale_set
 );
 
   localparam logic [3:0] OP_CHAL  = 4'h1;
@@ -219,6 +220,33 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Written challenges
+  // ---------------------------------------------------------------------------
+
+  logic [19:0] chal_written;
+  logic [19:0] chal_used;
+
+  // A CHAL can't meet a build start: cmd_ready is low from the BUILD's accept
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      chal_written <= '0;
+    end else if (build_start) begin
+      chal_written <= '0;
+    end else if (is_chal && chal_ok) begin
+      chal_written[cmd_q_index] <= 1'b1;
+    end
+  end
+
+  // Variables 0 to 11 + h of the waiting BUILD
+  always_comb begin
+    for (int v = 0; v < 20; v++) begin
+      chal_used[v] = v < 12 + int'(cmd_q_h);
+    end
+  end
+
+  assign stale_set = build_start && |(chal_used & ~chal_written);
+
+  // ---------------------------------------------------------------------------
   // Status
   // ---------------------------------------------------------------------------
 

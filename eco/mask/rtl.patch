diff -ru a/rtl/chiffonier_mle.sv b/rtl/chiffonier_mle.sv
--- a/rtl/chiffonier_mle.sv
+++ b/rtl/chiffonier_mle.sv
@@ -71,7 +71,7 @@
   // Register ring and core registers
   // ---------------------------------------------------------------------------
 
-  localparam int SNAP_W = 77;
+  localparam int SNAP_W = 78;
 
   logic              wr_req;
   logic [1:0]        wr_sel;
diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module core_regs #(
-  parameter int SNAP_W = 77
+  parameter int SNAP_W = 78
 ) (
   input  logic              core_clk,
   input  logic              rst,
@@ -76,14 +76,17 @@
   logic [15:0] result_count;
   logic        chal_stale;
   logic        stale_clear;
+  logic        stale_mask;
 
   always_ff @(posedge core_clk) begin
     if (rst) begin
-      cmd_en  <= 1'b1;
-      scratch <= '0;
+      cmd_en     <= 1'b1;
+      stale_mask <= 1'b0;
+      scratch    <= '0;
     end else if (write_perform) begin
       if (wr_sel == SEL_CTRL) begin
-        cmd_en <= wr_value[0];
+        cmd_en     <= wr_value[0];
+        stale_mask <= wr_value[1];
       end
       if (wr_sel == SEL_SCRATCH) begin
         scratch <= wr_value;
@@ -108,7 +111,7 @@
     if (rst) begin
       chal_stale <= 1'b0;
     end else begin
-      chal_stale <= (chal_stale && !stale_clear) || stale_set;
+      chal_stale <= (chal_stale && !stale_clear) || (stale_set && !stale_mask);
     end
   end
 
@@ -144,12 +147,12 @@
   end
 
   // Snapshot layout
-  //   76     STATUS[12]
+  //   77     CTRL[1]       76     STATUS[12]
   //   75:56  SESSION       55:40  RESULT_COUNT   39:36  STATUS[11:8]
   //   35:31  STATUS[4:0]   30:1   SCRATCH        0      CTRL
   always_ff @(posedge core_clk) begin
     if (!snap_req && !snap_ack_seen) begin
-      snap_data <= {chal_stale,
+      snap_data <= {stale_mask, chal_stale,
                     session_h, tables_left,
                     result_count,
                     errors,
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module ring_node #(
-  parameter int SNAP_W = 77
+  parameter int SNAP_W = 78
 ) (
   input  logic              ring_clk,
   input  logic              ring_rst,
@@ -392,6 +392,7 @@
   logic [15:0] copy_result_count;
   logic [19:0] copy_session;
   logic        copy_chal_stale;
+  logic        copy_stale_mask;
 
   assign copy_cmd_en       = copy[0];
   assign copy_scratch      = copy[30:1];
@@ -400,6 +401,7 @@
   assign copy_result_count = copy[55:40];
   assign copy_session      = copy[75:56];
   assign copy_chal_stale   = copy[76];
+  assign copy_stale_mask   = copy[77];
 
   always_comb begin
     read_done  = 1'b1;
@@ -416,7 +418,7 @@
           read_done = 1'b0;
         end else begin
           unique case (access_addr)
-            ADDR_CTRL:         read_value[0]     = copy_cmd_en;
+            ADDR_CTRL:         read_value[1:0]   = {copy_stale_mask, copy_cmd_en};
             ADDR_SCRATCH:      read_value        = copy_scratch;
             ADDR_STATUS:       read_value[12:0]  = {copy_chal_stale, copy_errors, 3'b000, copy_status_low};
             ADDR_RESULT_COUNT: read_value[15:0]  = copy_result_count;

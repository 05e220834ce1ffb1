--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -20,10 +20,13 @@
   end
 
   // Bypass mux
-  // It is built from kit cells because synthesis otherwise folds the pin and
-  // the second flop into one consensus term, which the functional mode's case
-  // analysis on scan_mode cannot block, so the raw reset would reach every
-  // synchronous reset in the crossing analysis.
+  // In scan mode the logic takes its reset from the first flop, not from the
+  // pin, so that the ready outputs, which are registered, can drop in the
+  // cycle in which the logic enters reset. The mux is built from kit cells
+  // because synthesis otherwise folds both flops into one consensus term,
+  // which the functional mode's case analysis on scan_mode cannot block, so
+  // the first flop would reach every synchronous reset in the crossing
+  // analysis.
   logic scan_mode_n;
   logic rst_n_selected;
 
@@ -34,7 +37,7 @@
 
   AO22x2_ASAP7_75t_R u_bypass (
     .A1 (scan_mode),
-    .A2 (rst_n_pin),
+    .A2 (stage1_n),
     .B1 (scan_mode_n),
     .B2 (stage2_n),
     .Y  (rst_n_selected)
@@ -42,8 +45,8 @@
 
   assign rst = !rst_n_selected;
 
-  // Ready outputs are gated by the flopped reset in every mode, so the pin
-  // never reaches an output port through the scan bypass.
-  assign port_block = !stage2_n;
+  // Ready and valid outputs are blocked by the logic's own reset, which
+  // comes from a flop in every mode.
+  assign port_block = rst;
 
 endmodule

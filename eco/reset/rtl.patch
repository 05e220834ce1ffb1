--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -19,23 +19,20 @@
     stage2_n <= stage1_n;
   end
 
-  // Bypass mux
-  // It is built from kit cells because synthesis otherwise folds the pin and
-  // the second flop into one consensus term, which the functional mode's case
-  // analysis on scan_mode cannot block, so the raw reset would reach every
-  // synchronous reset in the crossing analysis.
-  logic scan_mode_n;
+  // Bypass
+  // In scan mode the logic is reset only while both the pin and the second
+  // flop hold it, so that the ready outputs, which the second flop blocks,
+  // are always low when the logic is in reset. It is built from a kit cell
+  // because synthesis otherwise folds the pin and the second flop into one
+  // term, which the functional mode's case analysis on scan_mode cannot
+  // block, so the raw reset would reach every synchronous reset in the
+  // crossing analysis.
   logic rst_n_selected;
 
-  INVx2_ASAP7_75t_R u_scan_mode_inverter (
-    .A (scan_mode),
-    .Y (scan_mode_n)
-  );
-
   AO22x2_ASAP7_75t_R u_bypass (
     .A1 (scan_mode),
     .A2 (rst_n_pin),
-    .B1 (scan_mode_n),
+    .B1 (stage2_n),
     .B2 (stage2_n),
     .Y  (rst_n_selected)
   );

diff -ru a/rtl/ec_tap.sv b/rtl/ec_tap.sv
--- a/rtl/ec_tap.sv
+++ b/rtl/ec_tap.sv
@@ -4,10 +4,14 @@
 // on the falling edge. BISTCTRL holds the BIST request level, which the clk
 // domain synchronizes. BISTSTAT reads the result through a synchronized done,
 // and after the request is raised it reports done as 0 until that done has
-// been seen low, so a poll never returns the previous run's result.
+// been seen low, so a poll never returns the previous run's result. rst_n,
+// which clears done and the pass bits in the clk domain, clears the
+// synchronized done at once as well, so a capture during or after rst_n
+// reads done 0 and never pairs an old done with cleared pass bits.
 module ec_tap (
     input  logic        tck,
     input  logic        trst_n,
+    input  logic        rst_n,
     input  logic        tms,
     input  logic        tdi,
     output logic        tdo,
@@ -50,6 +54,7 @@
     logic [31:0] dr_captured;
     logic        dr_step;
     logic        done_sync;
+    logic        done_rst_n;
     logic        start_pending;
     logic        done_seen;
     logic        raise;
@@ -105,9 +110,19 @@
     end
 
     // BIST request and result
+    // The synchronized done is reset by trst_n or rst_n, through a kit AND
+    // cell so that synthesis keeps the reset free of other logic. It is
+    // released while done is held low in the clk domain, so the release needs
+    // no synchronizer of its own.
+    sg13g2_and2_1 u_done_rst (
+        .A (trst_n),
+        .B (rst_n),
+        .X (done_rst_n)
+    );
+
     ec_sync u_done_sync (
         .clk   (tck),
-        .rst_n (trst_n),
+        .rst_n (done_rst_n),
         .d     (bist_done),
         .q     (done_sync)
     );
diff -ru a/rtl/lucerne_ec.sv b/rtl/lucerne_ec.sv
--- a/rtl/lucerne_ec.sv
+++ b/rtl/lucerne_ec.sv
@@ -164,6 +164,7 @@
     ec_tap u_tap (
         .tck          (tck),
         .trst_n       (trst_n),
+        .rst_n        (rst_n),
         .tms          (tms),
         .tdi          (tdi),
         .tdo          (tdo),

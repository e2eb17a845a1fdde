diff -ruN a/model/ec_model_check.sv b/model/ec_model_check.sv
--- a/model/ec_model_check.sv	2026-12-23 12:44:44.293841246 +0000
+++ b/model/ec_model_check.sv	2026-12-23 15:17:11.588324275 +0000
@@ -86,6 +86,27 @@
                 $display("MODEL FAIL bin %0d: first update after silence gave weight (%0d, %0d)", k, band.weight_i[k], band.weight_q[k]);
                 failures++;
             end
+
+        // A restarted band with its own DELAY and STEP matches a fresh one
+        begin
+            ec_band_model fresh;
+            logic [31:0] expected;
+            settings.delay = 5;
+            for (int n = 0; n < 300; n++)
+                result = band.frame(next_random(), next_random(), settings);
+            band.restart();
+            fresh = new(BINS);
+            expect_equal("frame count after restart", band.frame_count, 0);
+            for (int n = 0; n < 2 * BINS; n++) begin
+                logic [31:0] received;
+                logic [31:0] transmitted;
+                received = next_random();
+                transmitted = next_random();
+                result = band.frame(received, transmitted, settings);
+                expected = fresh.frame(received, transmitted, settings);
+                expect_equal($sformatf("frame %0d after restart", n), result, expected);
+            end
+        end
     endtask
 
     // Echo cancellation
diff -ruN a/model/ec_model_pkg.sv b/model/ec_model_pkg.sv
--- a/model/ec_model_pkg.sv	2026-12-23 12:44:44.293898093 +0000
+++ b/model/ec_model_pkg.sv	2026-12-23 15:16:59.361434733 +0000
@@ -123,7 +123,9 @@
             clear();
         endfunction
 
-        function void clear();
+        // Clear of the band by CLEAR, as after rst_n. DELAY and STEP are kept
+        // by the caller, so the delay line and the DFT restart together at n = 0.
+        function void restart();
             foreach (state_i[k]) begin
                 state_i[k] = 0;
                 state_q[k] = 0;
@@ -136,6 +138,10 @@
             error8_i = 0;
             error8_q = 0;
             frame_count = 0;
+        endfunction
+
+        function void clear();
+            restart();
             update_sum = 0;
             update_moves = 0;
             rounding_sum = 0.0;

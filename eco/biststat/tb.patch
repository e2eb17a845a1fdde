diff -ru a/tb/ec_tb_tap.sv b/tb/ec_tb_tap.sv
--- a/tb/ec_tb_tap.sv
+++ b/tb/ec_tb_tap.sv
@@ -8,7 +8,9 @@
     input  logic tdo_oe
 );
 
+    // tck periods, nominal and slowest allowed
     localparam real PERIOD_NS = 50.0;
+    localparam real SLOWEST_PERIOD_NS = 1000.0;
 
     typedef enum int {
         TEST_LOGIC_RESET, RUN_TEST_IDLE,
@@ -21,13 +23,14 @@
     realtime last_fall = 0.0;
     realtime last_update_dr = 0.0;
     bit checks_on = 1'b0;
+    real period_ns = PERIOD_NS;
 
     initial begin
         tck = 1'b0;
         tms = 1'b1;
         tdi = 1'b0;
         trst_n = 1'b0;
-        forever #(PERIOD_NS / 2.0) tck = ~tck;
+        forever #(period_ns / 2.0) tck = ~tck;
     end
 
     function automatic tap_state_t next_state(tap_state_t now, logic select);
@@ -102,10 +105,16 @@
         tms = 1'b1;
         #(length_ns);
         @(negedge tck);
-        #(PERIOD_NS / 4.0);
+        #(period_ns / 4.0);
         trst_n = 1'b1;
     endtask
 
+    // The new period applies from the high phase after the next falling edge.
+    task automatic set_period(input real length_ns);
+        @(negedge tck);
+        period_ns = length_ns;
+    endtask
+
     task automatic go_idle();
         steps(1'b0, 1);
     endtask
diff -ru a/tb/lucerne_ec_tb.sv b/tb/lucerne_ec_tb.sv
--- a/tb/lucerne_ec_tb.sv
+++ b/tb/lucerne_ec_tb.sv
@@ -1291,7 +1291,7 @@
             bist_request(1'b1);
             while (bist_end_cycle == end_before)
                 @(negedge clk);
-            #(delay * u_tap.PERIOD_NS);
+            #(delay * u_tap.period_ns);
             clk_reset();
             after_reset();
             bist_status(done, pass);
@@ -1325,6 +1325,63 @@
         wait_idle();
     endtask
 
+    // BISTSTAT across rst_n
+    // Each case starts from a passing run with BISTSTAT selected. A capture
+    // may read that run's result or done 0, never done 1 with the pass bits
+    // that rst_n has cleared.
+    function automatic bit biststat_allowed(logic [16:0] captured);
+        return captured === 17'h1_ffff || captured === 17'h0_0000;
+    endfunction
+
+    // rst_n falls within the two tck periods before the capture edge, while
+    // the TAP's copy of done can still be high.
+    task automatic biststat_reset_before_capture();
+        real lead_ns[] = '{5.0, 25.0, 45.0, 65.0, 85.0, 95.0, 99.0};
+        logic [63:0] captured;
+
+        foreach (lead_ns[i]) begin
+            bist_run(16'hFFFF);
+            fork
+                tap_data(64'h1_ffff, 17, captured);
+                begin
+                    wait (u_tap.state == u_tap.SELECT_DR);
+                    #(2.0 * u_tap.period_ns - lead_ns[i]);
+                    rst_n = 1'b0;
+                    #(RST_MIN_NS);
+                    rst_n = 1'b1;
+                end
+            join
+            if (!biststat_allowed(captured[16:0]))
+                fail($sformatf("BISTSTAT 0x%05x with rst_n falling %0.0f ns before the capture, expected 0x1ffff or 0x00000",
+                               captured[16:0], lead_ns[i]));
+            note($sformatf("rst_n %0.0f ns before the capture: BISTSTAT 0x%05x", lead_ns[i], captured[16:0]));
+            after_reset();
+        end
+    endtask
+
+    // The first capture after a shortest rst_n, with tck at its slowest. The
+    // pulse lies inside Capture-DR, so the TAP's copy of done is still high
+    // at the capture unless rst_n clears it.
+    task automatic biststat_reset_slow_tck();
+        logic [63:0] captured;
+
+        bist_run(16'hFFFF);
+        u_tap.set_period(u_tap.SLOWEST_PERIOD_NS);
+        fork
+            tap_data(64'h1_ffff, 17, captured);
+            begin
+                wait (u_tap.state == u_tap.CAPTURE_DR);
+                #(0.3 * u_tap.period_ns);
+                clk_reset();
+            end
+        join
+        if (captured[16:0] !== 17'h0_0000)
+            fail($sformatf("BISTSTAT 0x%05x on the first capture after rst_n with tck at %0.0f ns, expected 0x00000",
+                           captured[16:0], u_tap.period_ns));
+        note($sformatf("rst_n inside Capture-DR with tck at %0.0f ns: BISTSTAT 0x%05x", u_tap.period_ns, captured[16:0]));
+        u_tap.set_period(u_tap.PERIOD_NS);
+    endtask
+
     // Resets of the TAP
     task automatic test_reset_tap();
         logic [63:0] captured;
@@ -1377,7 +1434,7 @@
         fork
             tap_data(64'(next_random()), 32, captured);
             begin
-                #(10.0 * u_tap.PERIOD_NS);
+                #(10.0 * u_tap.period_ns);
                 u_tap.pulse_trst(TRST_MIN_NS);
             end
         join
@@ -1445,6 +1502,10 @@
         end
         stop_feeding();
         wait_idle();
+
+        // BISTSTAT across rst_n
+        biststat_reset_before_capture();
+        biststat_reset_slow_tck();
     endtask
 
     // Memory BIST with traffic

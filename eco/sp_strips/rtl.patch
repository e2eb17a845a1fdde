--- a/rtl/lucerne_ec.sv
+++ b/rtl/lucerne_ec.sv
@@ -5,7 +5,8 @@
 // The TAP, BIST controller, configuration decoder and reset entry sit at the
 // west end. BIST operations and band registers travel east along the strip
 // through one register stage per band, and idle, stray and fail flags come
-// back west the same way.
+// back west the same way. A strip stage is clocked only when its input may
+// differ from its value.
 module lucerne_ec #(
     parameter int BINS = ec_config_pkg::BINS
 ) (
@@ -121,6 +122,8 @@
     logic             bist_data;
     logic             bist_clear;
 
+    // Each bit of a BIST strip register is clocked by its own stage's gate.
+    // verilator lint_off MULTIDRIVEN
     logic [3:0]       stage_hold;
     logic [3:0]       stage_en;
     logic [3:0]       stage_men;
@@ -130,6 +133,7 @@
     logic [3:0][7:0]  stage_addr;
     logic [3:0]       stage_data;
     logic [3:0]       stage_clear;
+    // verilator lint_on MULTIDRIVEN
     logic [3:0]       line_men;
     logic [3:0]       clear_start;
     logic [3:0]       clear_busy;
@@ -157,6 +161,20 @@
     logic [5:0]       band_fail_stage2;
     logic [2:0]       band_fail_stage3;
 
+    logic             command_taken;
+    logic [3:1]       strip_follow;
+    logic [3:0]       strip_load;
+    logic [3:0]       strip_clk;
+    logic [15:0]      bist_op;
+    logic [3:0][15:0] stage_op;
+    logic [3:0][15:0] op_west;
+    logic [2:0]       flag_follow;
+    logic             hold_east;
+    logic [3:0]       hold_before;
+    logic [3:0]       flag_change;
+    logic [3:0]       flag_load;
+    logic [3:0]       flag_clk;
+
     assign scan_out = '0;
 
     // reset entry
@@ -230,27 +248,52 @@
     assign rx_head_ready[3:1] = rx_user[3:1] | rx_sample_ready[3:1];
     assign stray              = rx_user[3:1] & rx_head_valid[3:1];
 
+    // north strip, west to east: enables
+    // Stage 0 takes the band registers, which change only on an edge that
+    // ends a cycle with a command taken, and the BIST operation, which
+    // changes only next to a cycle with bist_hold high. Every other stage
+    // loads in the cycle after the stage west of it. Every stage also loads
+    // while rst_sync_n is low, because stage_en and the band registers have
+    // no reset and must have settled before the partitions' clears start.
+    always_ff @(posedge clk) begin
+        command_taken <= cmd_valid && cmd_ready;
+        strip_follow  <= strip_load[2:0];
+    end
+
+    assign strip_load[0]   = command_taken || bist_hold || stage_hold[0] || !rst_sync_n;
+    assign strip_load[3:1] = strip_follow | {3{!rst_sync_n}};
+
     // north strip, west to east: BIST operations
-    always_ff @(posedge clk or negedge rst_sync_n) begin
-        if (!rst_sync_n) begin
-            stage_hold <= '0;
-            stage_men  <= '0;
-        end else begin
-            stage_hold <= {stage_hold[2:0], bist_hold};
-            stage_men  <= {stage_men[2:0], bist_men};
+    assign bist_op = {bist_hold, bist_men, bist_en, bist_wen, bist_ren, bist_port_b, bist_addr, bist_data, bist_clear};
+    assign op_west = {stage_op[2:0], bist_op};
+
+    for (genvar s = 0; s < 4; s++) begin : gen_strip
+        ec_clock_gate u_gate (
+            .clk         (clk),
+            .enable      (strip_load[s]),
+            .test_enable (scan_en),
+            .gated_clk   (strip_clk[s])
+        );
+
+        assign stage_op[s] = {stage_hold[s], stage_men[s], stage_en[s], stage_wen[s], stage_ren[s], stage_port_b[s],
+                              stage_addr[s], stage_data[s], stage_clear[s]};
+
+        always_ff @(posedge strip_clk[s] or negedge rst_sync_n) begin
+            if (!rst_sync_n) begin
+                stage_hold[s] <= 1'b0;
+                stage_men[s]  <= 1'b0;
+            end else begin
+                {stage_hold[s], stage_men[s]} <= op_west[s][15:14];
+            end
         end
-    end
 
-    // BIST_EN has no reset on purpose. A reset clears MEN at once and BIST_EN
-    // follows a cycle later, which keeps the SRAMs' rule around its change.
-    always_ff @(posedge clk) begin
-        stage_en     <= {stage_en[2:0], bist_en};
-        stage_wen    <= {stage_wen[2:0], bist_wen};
-        stage_ren    <= {stage_ren[2:0], bist_ren};
-        stage_port_b <= {stage_port_b[2:0], bist_port_b};
-        stage_addr   <= {stage_addr[2:0], bist_addr};
-        stage_data   <= {stage_data[2:0], bist_data};
-        stage_clear  <= {stage_clear[2:0], bist_clear};
+        // BIST_EN has no reset on purpose. A reset clears MEN at once and
+        // BIST_EN follows a cycle later, which keeps the SRAMs' rule around
+        // its change.
+        always_ff @(posedge strip_clk[s]) begin
+            {stage_en[s], stage_wen[s], stage_ren[s], stage_port_b[s], stage_addr[s], stage_data[s], stage_clear[s]}
+                <= op_west[s][13:0];
+        end
     end
 
     // delay lines sit out the port B March
@@ -258,10 +301,21 @@
 
     // clear of single bands
     // Each band's clear raises only its own bist_en and hold, after the
-    // strip's registers, so a clear never travels on to the next band.
+    // strip's registers, so a clear never travels on to the next band. A
+    // sequencer holds its state between requests, so its clock runs only
+    // from the request to the end of the clear, and in reset.
     for (genvar b = 0; b < 4; b++) begin : gen_clear
-        ec_clear_seq u_clear_seq (
+        logic sequencer_clk;
+
+        ec_clock_gate u_gate (
             .clk         (clk),
+            .enable      (clear_start[b] || clear_busy[b] || !rst_sync_n),
+            .test_enable (scan_en),
+            .gated_clk   (sequencer_clk)
+        );
+
+        ec_clear_seq u_clear_seq (
+            .clk         (sequencer_clk),
             .rst_n       (rst_sync_n),
             .start       (clear_start[b]),
             .bist_hold   (stage_hold[b]),
@@ -277,41 +331,153 @@
     assign feeder_hold  = stage_hold | clear_hold;
 
     // north strip, west to east: band registers
-    always_ff @(posedge clk) begin
+    always_ff @(posedge strip_clk[0]) begin
         cfg_stage0 <= band_cfg;
+    end
+
+    always_ff @(posedge strip_clk[1]) begin
         cfg_stage1 <= cfg_stage0[67:17];
+    end
+
+    always_ff @(posedge strip_clk[2]) begin
         cfg_stage2 <= cfg_stage1[50:17];
+    end
+
+    always_ff @(posedge strip_clk[3]) begin
         cfg_stage3 <= cfg_stage2[33:17];
     end
 
-    // north strip, east to west: idle, stray beats and BIST fails
+    // north strip, east to west: idle
+    // idle follows the traffic, so it stays on the free-running clock.
     always_ff @(posedge clk or negedge rst_sync_n) begin
         if (!rst_sync_n) begin
-            idle_stage   <= '0;
-            stray_stage0 <= '0;
-            stray_stage1 <= '0;
-            stray_stage2 <= '0;
+            idle_stage <= '0;
+        end else begin
+            idle_stage <= clear_idle & {1'b1, idle_stage[3:1]};
+        end
+    end
+
+    // north strip, east to west: enables of the stray and fail flags
+    // Stage b loads when band b's stray or partition fail flags differ from
+    // their copy, in the cycle after stage b+1 loaded, and in reset. The
+    // feeder's fail flag has no reset and is unknown until the first BIST
+    // run, so it is not compared: it changes only on an edge after a cycle
+    // in which the strip's hold or clear was at band b, and hold_before
+    // carries that one cycle on.
+    always_ff @(posedge clk) begin
+        flag_follow <= flag_load[3:1];
+        hold_east   <= stage_hold[3] || stage_clear[3] || !rst_sync_n;
+    end
+
+    assign hold_before = {hold_east, stage_hold[3:1] | stage_clear[3:1]};
+
+    assign flag_change[0] = band_fail[0] != band_fail_stage0[2:0];
+    assign flag_change[1] = band_fail[1] != band_fail_stage1[2:0] || stray[1] != stray_stage1[0];
+    assign flag_change[2] = band_fail[2] != band_fail_stage2[2:0] || stray[2] != stray_stage2[0];
+    assign flag_change[3] = band_fail[3] != band_fail_stage3 || stray[3] != stray_stage3;
+
+    assign flag_load = flag_change | hold_before | {1'b0, flag_follow} | {4{!rst_sync_n}};
+
+    for (genvar s = 0; s < 4; s++) begin : gen_flag
+        ec_clock_gate u_gate (
+            .clk         (clk),
+            .enable      (flag_load[s]),
+            .test_enable (scan_en),
+            .gated_clk   (flag_clk[s])
+        );
+    end
+
+    // north strip, east to west: stray beats and BIST fails
+    always_ff @(posedge flag_clk[3] or negedge rst_sync_n) begin
+        if (!rst_sync_n) begin
             stray_stage3 <= 1'b0;
         end else begin
-            idle_stage   <= clear_idle & {1'b1, idle_stage[3:1]};
-            stray_stage0 <= stray_stage1;
-            stray_stage1 <= {stray_stage2, stray[1]};
-            stray_stage2 <= {stray_stage3, stray[2]};
             stray_stage3 <= stray[3];
         end
     end
 
-    always_ff @(posedge clk) begin
-        line_fail_stage0 <= {line_fail_stage1, line_fail[0]};
-        line_fail_stage1 <= {line_fail_stage2, line_fail[1]};
-        line_fail_stage2 <= {line_fail_stage3, line_fail[2]};
+    always_ff @(posedge flag_clk[3]) begin
         line_fail_stage3 <= line_fail[3];
-        band_fail_stage0 <= {band_fail_stage1, band_fail[0]};
-        band_fail_stage1 <= {band_fail_stage2, band_fail[1]};
-        band_fail_stage2 <= {band_fail_stage3, band_fail[2]};
         band_fail_stage3 <= band_fail[3];
     end
 
+    always_ff @(posedge flag_clk[2] or negedge rst_sync_n) begin
+        if (!rst_sync_n) begin
+            stray_stage2 <= '0;
+        end else begin
+            stray_stage2 <= {stray_stage3, stray[2]};
+        end
+    end
+
+    always_ff @(posedge flag_clk[2]) begin
+        line_fail_stage2 <= {line_fail_stage3, line_fail[2]};
+        band_fail_stage2 <= {band_fail_stage3, band_fail[2]};
+    end
+
+    always_ff @(posedge flag_clk[1] or negedge rst_sync_n) begin
+        if (!rst_sync_n) begin
+            stray_stage1 <= '0;
+        end else begin
+            stray_stage1 <= {stray_stage2, stray[1]};
+        end
+    end
+
+    always_ff @(posedge flag_clk[1]) begin
+        line_fail_stage1 <= {line_fail_stage2, line_fail[1]};
+        band_fail_stage1 <= {band_fail_stage2, band_fail[1]};
+    end
+
+    always_ff @(posedge flag_clk[0] or negedge rst_sync_n) begin
+        if (!rst_sync_n) begin
+            stray_stage0 <= '0;
+        end else begin
+            stray_stage0 <= stray_stage1;
+        end
+    end
+
+    always_ff @(posedge flag_clk[0]) begin
+        line_fail_stage0 <= {line_fail_stage1, line_fail[0]};
+        band_fail_stage0 <= {band_fail_stage1, band_fail[0]};
+    end
+
+`ifndef SYNTHESIS
+    // strip_steady: a stage whose clock is held already holds its input, so
+    // every stage has the value of a stage clocked on every cycle. A scan
+    // shift leaves the strips undefined until the next reset.
+    logic [3:0] strip_steady;
+    logic [3:0] flag_steady;
+    bit         strip_known;
+
+    assign strip_steady[0] = cfg_stage0 === band_cfg && stage_op[0] === op_west[0];
+    assign strip_steady[1] = cfg_stage1 === cfg_stage0[67:17] && stage_op[1] === op_west[1];
+    assign strip_steady[2] = cfg_stage2 === cfg_stage1[50:17] && stage_op[2] === op_west[2];
+    assign strip_steady[3] = cfg_stage3 === cfg_stage2[33:17] && stage_op[3] === op_west[3];
+
+    assign flag_steady[0] = {line_fail_stage0, band_fail_stage0, stray_stage0}
+                        === {line_fail_stage1, line_fail[0], band_fail_stage1, band_fail[0], stray_stage1};
+    assign flag_steady[1] = {line_fail_stage1, band_fail_stage1, stray_stage1}
+                        === {line_fail_stage2, line_fail[1], band_fail_stage2, band_fail[1], stray_stage2, stray[1]};
+    assign flag_steady[2] = {line_fail_stage2, band_fail_stage2, stray_stage2}
+                        === {line_fail_stage3, line_fail[2], band_fail_stage3, band_fail[2], stray_stage3, stray[2]};
+    assign flag_steady[3] = {line_fail_stage3, band_fail_stage3, stray_stage3}
+                        === {line_fail[3], band_fail[3], stray[3]};
+
+    always @(posedge clk) begin
+        if (scan_en !== 1'b0) begin
+            strip_known <= 1'b0;
+        end else if (rst_sync_n !== 1'b1) begin
+            strip_known <= 1'b1;
+        end else if (strip_known) begin
+            if ((strip_load | strip_steady) !== 4'hf) begin
+                $error("strip_steady: west-to-east stages %b held off their input", ~(strip_load | strip_steady));
+            end
+            if ((flag_load | flag_steady) !== 4'hf) begin
+                $error("strip_steady: east-to-west stages %b held off their input", ~(flag_load | flag_steady));
+            end
+        end
+    end
+`endif
+
     // Partition scan outputs stay open until stitching, and only band 0's
     // output stage and feeder serve the decoder.
     // verilator lint_off PINCONNECTEMPTY

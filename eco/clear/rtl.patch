diff -ruN a/rtl/ec_cfg_decoder.sv b/rtl/ec_cfg_decoder.sv
--- a/rtl/ec_cfg_decoder.sv	2026-12-23 12:44:44.288882855 +0000
+++ b/rtl/ec_cfg_decoder.sv	2026-12-23 12:44:55.067314484 +0000
@@ -23,11 +23,13 @@
     output logic        reply_valid,
     output logic [31:0] reply_data,
     input  logic        reply_ready,
-    output logic [67:0] band_cfg
+    output logic [67:0] band_cfg,
+    output logic [3:0]  clear_start,
+    input  logic [3:0]  clear_busy
 );
 
     localparam logic [7:0]  DELAY_MAX = 8'(255 - BINS);
-    localparam logic [15:0] ID_VALUE  = 16'hEC01;
+    localparam logic [15:0] ID_VALUE  = 16'hEC02;
 
     logic [3:0]  opcode;
     logic [7:0]  address;
@@ -37,6 +39,7 @@
     logic        hit_id;
     logic        hit_bins;
     logic        hit_status;
+    logic        hit_clear;
     logic        hit_band;
     logic [1:0]  band;
     logic        is_step;
@@ -64,13 +67,14 @@
     assign hit_id     = address == 8'h00;
     assign hit_bins   = address == 8'h01;
     assign hit_status = address == 8'h02;
+    assign hit_clear  = address == 8'h03;
     assign hit_band   = address[7:4] == 4'h1 && !address[1];
     assign band       = address[3:2];
     assign is_step    = address[0];
 
     assign well_formed = (is_write || is_read)
                       && cmd_data[27:24] == 4'd0
-                      && (hit_id || hit_bins || hit_status || hit_band)
+                      && (hit_id || hit_bins || hit_status || hit_clear || hit_band)
                       && !(is_write && (hit_id || hit_bins))
                       && !(is_write && hit_band && !is_step && wdata[7:0] > DELAY_MAX);
 
@@ -90,6 +94,9 @@
         end
     end
 
+    // CLEAR
+    assign clear_start = wdata[3:0] & {4{write && hit_clear}};
+
     // band registers
     // Their gates also open in reset, so a simulator that acts on clock
     // edges alone still applies the reset value.
@@ -146,6 +153,8 @@
             value = 16'(BINS);
         end else if (hit_status) begin
             value = {12'd0, status_next, 1'b0};
+        end else if (hit_clear) begin
+            value = {12'd0, clear_busy | clear_start};
         end else if (is_step) begin
             value = {7'd0, step_value};
         end else begin
diff -ruN a/rtl/ec_clear_seq.sv b/rtl/ec_clear_seq.sv
--- a/rtl/ec_clear_seq.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ec_clear_seq.sv	2026-12-23 12:44:54.923097210 +0000
@@ -0,0 +1,87 @@
+// Clear of one band's adaptive state on request.
+//
+// A request holds the band's feeder, waits until the band has been idle for
+// eight cycles in a row and then raises the band's bist_en for one cycle with
+// every MEN low. The partition and the feeder clear their SRAMs on its fall,
+// as at the end of a BIST run, and the hold is released once both report idle
+// again. BIST has priority: a request that has not yet raised bist_en is
+// dropped when the BIST hold reaches the band, since the run ends with the
+// same clear, and from the pulse on the band reports busy to the BIST
+// controller, whose drain then waits for the clear to end.
+module ec_clear_seq (
+    input  logic clk,
+    input  logic rst_n,
+    input  logic start,
+    input  logic bist_hold,
+    input  logic feeder_idle,
+    output logic hold,
+    output logic bist_en,
+    output logic busy,
+    output logic idle
+);
+
+    typedef enum logic [1:0] {
+        IDLE,
+        DRAIN,
+        SETTLE,
+        FINISH
+    } state_e;
+
+    state_e     state;
+    state_e     state_next;
+    logic [2:0] count;
+    logic       fire;
+    logic       restart;
+
+    assign fire = state == DRAIN && !bist_hold && feeder_idle && count == 3'd7;
+
+    always_comb begin
+        state_next = state;
+        case (state)
+            IDLE: begin
+                if (start) begin
+                    state_next = DRAIN;
+                end
+            end
+            DRAIN: begin
+                if (bist_hold) begin
+                    state_next = IDLE;
+                end else if (fire) begin
+                    state_next = SETTLE;
+                end
+            end
+            SETTLE: begin
+                if (count == 3'd7) begin
+                    state_next = FINISH;
+                end
+            end
+            FINISH: begin
+                if (feeder_idle) begin
+                    state_next = IDLE;
+                end
+            end
+        endcase
+    end
+
+    // cycles of idle in DRAIN, and from the pulse in SETTLE
+    assign restart = state == IDLE || state == FINISH || state_next != state || (state == DRAIN && !feeder_idle);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            state   <= IDLE;
+            count   <= '0;
+            bist_en <= 1'b0;
+        end else begin
+            state   <= state_next;
+            count   <= restart ? 3'd0 : count + 3'd1;
+            bist_en <= fire;
+        end
+    end
+
+    // A request holds the feeder in its own cycle, so on band 0 no sample
+    // beat behind the command is paired before the clear.
+    assign hold = start || state != IDLE;
+    assign busy = state != IDLE;
+    assign idle = feeder_idle && (state == IDLE || state == DRAIN);
+
+endmodule
diff -ruN a/rtl/ec_tap.sv b/rtl/ec_tap.sv
--- a/rtl/ec_tap.sv	2026-12-23 12:44:44.289255352 +0000
+++ b/rtl/ec_tap.sv	2026-12-23 12:44:48.773047617 +0000
@@ -39,7 +39,7 @@
     localparam logic [3:0]  IDCODE   = 4'b0001;
     localparam logic [3:0]  BISTCTRL = 4'b0010;
     localparam logic [3:0]  BISTSTAT = 4'b0011;
-    localparam logic [31:0] ID_VALUE = 32'h1EC01001;
+    localparam logic [31:0] ID_VALUE = 32'h2EC01001;
 
     state_t      state;
     state_t      state_next;
diff -ruN a/rtl/lucerne_ec.sv b/rtl/lucerne_ec.sv
--- a/rtl/lucerne_ec.sv	2026-12-23 12:44:44.289429288 +0000
+++ b/rtl/lucerne_ec.sv	2026-12-23 12:45:00.371667458 +0000
@@ -131,6 +131,13 @@
     logic [3:0]       stage_data;
     logic [3:0]       stage_clear;
     logic [3:0]       line_men;
+    logic [3:0]       clear_start;
+    logic [3:0]       clear_busy;
+    logic [3:0]       clear_hold;
+    logic [3:0]       clear_en;
+    logic [3:0]       clear_idle;
+    logic [3:0]       band_bist_en;
+    logic [3:0]       feeder_hold;
     logic [67:0]      cfg_stage0;
     logic [50:0]      cfg_stage1;
     logic [33:0]      cfg_stage2;
@@ -209,7 +216,9 @@
         .reply_valid (reply_valid),
         .reply_data  (reply_data),
         .reply_ready (reply_ready),
-        .band_cfg    (band_cfg)
+        .band_cfg    (band_cfg),
+        .clear_start (clear_start),
+        .clear_busy  (clear_busy)
     );
 
     // receive heads: samples to the feeders, commands to the decoder
@@ -247,6 +256,26 @@
     // delay lines sit out the port B March
     assign line_men = stage_men & ~stage_port_b;
 
+    // clear of single bands
+    // Each band's clear raises only its own bist_en and hold, after the
+    // strip's registers, so a clear never travels on to the next band.
+    for (genvar b = 0; b < 4; b++) begin : gen_clear
+        ec_clear_seq u_clear_seq (
+            .clk         (clk),
+            .rst_n       (rst_sync_n),
+            .start       (clear_start[b]),
+            .bist_hold   (stage_hold[b]),
+            .feeder_idle (feeder_idle[b]),
+            .hold        (clear_hold[b]),
+            .bist_en     (clear_en[b]),
+            .busy        (clear_busy[b]),
+            .idle        (clear_idle[b])
+        );
+    end
+
+    assign band_bist_en = stage_en | clear_en;
+    assign feeder_hold  = stage_hold | clear_hold;
+
     // north strip, west to east: band registers
     always_ff @(posedge clk) begin
         cfg_stage0 <= band_cfg;
@@ -264,7 +293,7 @@
             stray_stage2 <= '0;
             stray_stage3 <= 1'b0;
         end else begin
-            idle_stage   <= feeder_idle & {1'b1, idle_stage[3:1]};
+            idle_stage   <= clear_idle & {1'b1, idle_stage[3:1]};
             stray_stage0 <= stray_stage1;
             stray_stage1 <= {stray_stage2, stray[1]};
             stray_stage2 <= {stray_stage3, stray[2]};
@@ -325,7 +354,7 @@
         .rst_n         (rst_sync_n),
         .scan_en       (scan_en),
         .test_mode     (test_mode),
-        .hold          (stage_hold[0]),
+        .hold          (feeder_hold[0]),
         .delay         (cfg_stage0[7:0]),
         .rx_valid      (rx_sample_valid[0]),
         .rx_data       (rx_head[0][31:0]),
@@ -342,7 +371,7 @@
         .frame_ref_old (frame_ref_old[0]),
         .frame_ready   (frame_ready[0]),
         .band_idle     (band_idle[0]),
-        .bist_en       (stage_en[0]),
+        .bist_en       (band_bist_en[0]),
         .bist_men      (line_men[0]),
         .bist_wen      (stage_wen[0]),
         .bist_ren      (stage_ren[0]),
@@ -370,7 +399,7 @@
         .cfg_step_shift (cfg_stage0[11:8]),
         .cfg_beta       (cfg_stage0[15:12]),
         .cfg_adapt      (cfg_stage0[16]),
-        .bist_en        (stage_en[0]),
+        .bist_en        (band_bist_en[0]),
         .bist_men       (stage_men[0]),
         .bist_wen       (stage_wen[0]),
         .bist_ren       (stage_ren[0]),
@@ -436,7 +465,7 @@
         .rst_n         (rst_sync_n),
         .scan_en       (scan_en),
         .test_mode     (test_mode),
-        .hold          (stage_hold[1]),
+        .hold          (feeder_hold[1]),
         .delay         (cfg_stage1[7:0]),
         .rx_valid      (rx_sample_valid[1]),
         .rx_data       (rx_head[1][31:0]),
@@ -453,7 +482,7 @@
         .frame_ref_old (frame_ref_old[1]),
         .frame_ready   (frame_ready[1]),
         .band_idle     (band_idle[1]),
-        .bist_en       (stage_en[1]),
+        .bist_en       (band_bist_en[1]),
         .bist_men      (line_men[1]),
         .bist_wen      (stage_wen[1]),
         .bist_ren      (stage_ren[1]),
@@ -481,7 +510,7 @@
         .cfg_step_shift (cfg_stage1[11:8]),
         .cfg_beta       (cfg_stage1[15:12]),
         .cfg_adapt      (cfg_stage1[16]),
-        .bist_en        (stage_en[1]),
+        .bist_en        (band_bist_en[1]),
         .bist_men       (stage_men[1]),
         .bist_wen       (stage_wen[1]),
         .bist_ren       (stage_ren[1]),
@@ -547,7 +576,7 @@
         .rst_n         (rst_sync_n),
         .scan_en       (scan_en),
         .test_mode     (test_mode),
-        .hold          (stage_hold[2]),
+        .hold          (feeder_hold[2]),
         .delay         (cfg_stage2[7:0]),
         .rx_valid      (rx_sample_valid[2]),
         .rx_data       (rx_head[2][31:0]),
@@ -564,7 +593,7 @@
         .frame_ref_old (frame_ref_old[2]),
         .frame_ready   (frame_ready[2]),
         .band_idle     (band_idle[2]),
-        .bist_en       (stage_en[2]),
+        .bist_en       (band_bist_en[2]),
         .bist_men      (line_men[2]),
         .bist_wen      (stage_wen[2]),
         .bist_ren      (stage_ren[2]),
@@ -592,7 +621,7 @@
         .cfg_step_shift (cfg_stage2[11:8]),
         .cfg_beta       (cfg_stage2[15:12]),
         .cfg_adapt      (cfg_stage2[16]),
-        .bist_en        (stage_en[2]),
+        .bist_en        (band_bist_en[2]),
         .bist_men       (stage_men[2]),
         .bist_wen       (stage_wen[2]),
         .bist_ren       (stage_ren[2]),
@@ -658,7 +687,7 @@
         .rst_n         (rst_sync_n),
         .scan_en       (scan_en),
         .test_mode     (test_mode),
-        .hold          (stage_hold[3]),
+        .hold          (feeder_hold[3]),
         .delay         (cfg_stage3[7:0]),
         .rx_valid      (rx_sample_valid[3]),
         .rx_data       (rx_head[3][31:0]),
@@ -675,7 +704,7 @@
         .frame_ref_old (frame_ref_old[3]),
         .frame_ready   (frame_ready[3]),
         .band_idle     (band_idle[3]),
-        .bist_en       (stage_en[3]),
+        .bist_en       (band_bist_en[3]),
         .bist_men      (line_men[3]),
         .bist_wen      (stage_wen[3]),
         .bist_ren      (stage_ren[3]),
@@ -703,7 +732,7 @@
         .cfg_step_shift (cfg_stage3[11:8]),
         .cfg_beta       (cfg_stage3[15:12]),
         .cfg_adapt      (cfg_stage3[16]),
-        .bist_en        (stage_en[3]),
+        .bist_en        (band_bist_en[3]),
         .bist_men       (stage_men[3]),
         .bist_wen       (stage_wen[3]),
         .bist_ren       (stage_ren[3]),

diff -ruN a/rtl/ec_band.sv b/rtl/ec_band.sv
--- a/rtl/ec_band.sv	2026-12-25 03:45:27.734876655 +0000
+++ b/rtl/ec_band.sv	2026-12-25 03:45:40.609378824 +0000
@@ -2,9 +2,12 @@
 //
 // Each frame runs its bins one per cycle through stages 0 to 7 (R0, R1, U1
 // to U4, P1, P2), and after the last bin stages 8 and 9 (E1, E2) produce e
-// and e8. The state SRAM is read in stage 0, the power SRAM in stage 2 and
-// the weight SRAM in stage 3, so each value reaches its read register just
-// before it is used, and each SRAM writes its new value back through port B.
+// and e8. Each SRAM is a 64x64 single-port macro whose word holds two bins
+// (state, weights) or four (powers). A word is read in the stage of its
+// first bin and written back whole in the stage of its last, and the two
+// never fall in one cycle: the state word is read in stage 0 and written in
+// stage 6, the power word read in stage 2 and written in stage 5, and the
+// weight word read in stage 2 and written in stage 6.
 module ec_band #(
     parameter int BINS = ec_config_pkg::BINS
 ) (
@@ -36,7 +39,10 @@
     input  logic        bist_men,
     input  logic        bist_wen,
     input  logic        bist_ren,
+    // both Marches run on the single port
+    // verilator lint_off UNUSEDSIGNAL
     input  logic        bist_port_b,
+    // verilator lint_on UNUSEDSIGNAL
     input  logic [7:0]  bist_addr,
     input  logic        bist_data,
     input  logic        bist_clear,
@@ -46,6 +52,13 @@
 
     localparam int BIN_WIDTH = $clog2(BINS);
 
+    localparam logic [BIN_WIDTH-1:0] LAST_BIN = BIN_WIDTH'(BINS - 1);
+
+    // accepted bin counts
+    if (BINS < 48 || BINS > 96) begin : g_bins_check
+        $error("ec_band: BINS = %0d lies outside 48 to 96", BINS);
+    end
+
     // tied low until the chains are stitched after placement
     assign scan_out = 4'h0;
 
@@ -62,17 +75,13 @@
     // control
     logic                       run;
     logic                       clearing;
-    logic [7:0]                 clear_addr;
+    logic                       clear_write;
+    logic [5:0]                 clear_word;
     logic                       result_sent;
     logic                       take;
     logic [1:0]                 reference_step;
     logic [7:0]                 stage_valid;
-    logic [BIN_WIDTH-1:0]       state_read_bin;
-    logic [BIN_WIDTH-1:0]       power_read_bin;
-    logic [BIN_WIDTH-1:0]       weight_read_bin;
-    logic [BIN_WIDTH-1:0]       twiddle_bin;
-    logic [BIN_WIDTH-1:0]       power_write_bin;
-    logic [BIN_WIDTH-1:0]       write_bin;
+    logic [6:0][BIN_WIDTH-1:0]  stage_bin;
     logic                       last_read;
     logic                       sum_first;
     logic [1:0]                 frame_end;
@@ -81,10 +90,8 @@
     logic                       macro_bist_men;
     logic                       macro_bist_wen;
     logic                       macro_bist_ren;
-    logic                       macro_bist_port_b;
-    logic [7:0]                 macro_bist_addr;
+    logic [5:0]                 macro_bist_addr;
     logic                       macro_bist_data;
-    logic                       bist_capture;
 
     ec_band_frame_ctrl #(
         .BINS (BINS)
@@ -98,12 +105,7 @@
         .take            (take),
         .reference_step  (reference_step),
         .stage_valid     (stage_valid),
-        .state_read_bin  (state_read_bin),
-        .power_read_bin  (power_read_bin),
-        .weight_read_bin (weight_read_bin),
-        .twiddle_bin     (twiddle_bin),
-        .power_write_bin (power_write_bin),
-        .write_bin       (write_bin),
+        .stage_bin       (stage_bin),
         .last_read       (last_read),
         .sum_first       (sum_first),
         .frame_end       (frame_end),
@@ -111,12 +113,13 @@
     );
 
     ec_band_clear u_clear (
-        .clk        (clk),
-        .rst_n      (reset_n),
-        .bist_en    (macro_bist_en),
-        .run        (run),
-        .clearing   (clearing),
-        .clear_addr (clear_addr)
+        .clk         (clk),
+        .rst_n       (reset_n),
+        .bist_en     (macro_bist_en),
+        .run         (run),
+        .clearing    (clearing),
+        .clear_write (clear_write),
+        .clear_word  (clear_word)
     );
 
     // frame pin registers, loaded while frame_ready offers a transfer
@@ -163,56 +166,77 @@
         adapt      <= adapt_pin;
     end
 
-    // SRAM read registers, also used by the BIST comparators
+    // SRAM read registers
+    // A macro's output holds the word until its next read, so each bin's
+    // part is taken straight from it: the state in stage 1 and the power in
+    // stage 3. The weight word is read a stage early to keep clear of the
+    // write-back. Its even half is taken in stage 4 and its odd half is held
+    // from stage 3 of the odd bin, the cycle that ends with the next pair's
+    // read.
     logic        state_read_clk;
     logic        power_read_clk;
+    logic        weight_odd_read_clk;
     logic        weight_read_clk;
-    logic [31:0] state_dout;
-    logic [15:0] power_dout;
-    logic [31:0] weight_dout;
+    logic [63:0] state_dout;
+    logic [63:0] power_dout;
+    logic [63:0] weight_dout;
     logic [31:0] state_read;
     logic [15:0] power_read;
+    logic [31:0] weight_odd_read;
     logic [31:0] weight_read;
 
     ec_clock_gate u_gate_state_read (
         .clk         (clk),
-        .enable      (stage_valid[1] | bist_capture),
+        .enable      (stage_valid[1]),
         .test_enable (scan_en),
         .gated_clk   (state_read_clk)
     );
 
     ec_clock_gate u_gate_power_read (
         .clk         (clk),
-        .enable      (stage_valid[3] | bist_capture),
+        .enable      (stage_valid[3]),
         .test_enable (scan_en),
         .gated_clk   (power_read_clk)
     );
 
+    ec_clock_gate u_gate_weight_odd_read (
+        .clk         (clk),
+        .enable      (stage_valid[3] & stage_bin[3][0]),
+        .test_enable (scan_en),
+        .gated_clk   (weight_odd_read_clk)
+    );
+
     ec_clock_gate u_gate_weight_read (
         .clk         (clk),
-        .enable      (stage_valid[4] | bist_capture),
+        .enable      (stage_valid[4]),
         .test_enable (scan_en),
         .gated_clk   (weight_read_clk)
     );
 
     always_ff @(posedge state_read_clk) begin
-        state_read <= state_dout;
+        state_read <= stage_bin[1][0] ? state_dout[63:32] : state_dout[31:0];
     end
 
     always_ff @(posedge power_read_clk) begin
-        power_read <= power_dout;
+        power_read <= power_dout[16*stage_bin[3][1:0] +: 16];
+    end
+
+    always_ff @(posedge weight_odd_read_clk) begin
+        weight_odd_read <= weight_dout[63:32];
     end
 
     always_ff @(posedge weight_read_clk) begin
-        weight_read <= weight_dout;
+        weight_read <= stage_bin[4][0] ? weight_odd_read : weight_dout[31:0];
     end
 
     // datapath
     logic [31:0]        state_delayed;
     logic [31:0]        state_new;
-    logic [15:0]        power_new;
+    logic [63:0]        state_pair;
+    logic [63:0]        power_quad;
     logic [4:0]         step;
     logic [31:0]        weight_new;
+    logic [63:0]        weight_pair;
     logic signed [39:0] sum_re;
     logic signed [39:0] sum_im;
     logic [31:0]        error;
@@ -227,11 +251,13 @@
         .reference_step (reference_step),
         .reference_new  (reference_new),
         .reference_old  (reference_old),
-        .stage_valid    (stage_valid[5:2]),
-        .twiddle_bin    (twiddle_bin),
+        .stage_valid    (stage_valid[6:2]),
+        .twiddle_bin    (stage_bin[4]),
+        .stage5_odd     (stage_bin[5][0]),
         .state_read     (state_read),
         .state_delayed  (state_delayed),
-        .state_new      (state_new)
+        .state_new      (state_new),
+        .state_pair     (state_pair)
     );
 
     ec_band_power u_power (
@@ -242,7 +268,8 @@
         .power_read  (power_read),
         .step_shift  (step_shift),
         .beta        (beta),
-        .power_new   (power_new),
+        .stage4_slot (stage_bin[4][1:0]),
+        .power_quad  (power_quad),
         .step        (step)
     );
 
@@ -255,7 +282,9 @@
         .weight_read   (weight_read),
         .step          (step),
         .adapt         (adapt),
-        .weight_new    (weight_new)
+        .stage5_odd    (stage_bin[5][0]),
+        .weight_new    (weight_new),
+        .weight_pair   (weight_pair)
     );
 
     ec_band_product u_product (
@@ -296,94 +325,162 @@
 
     // BIST
     ec_band_bist u_bist (
-        .clk          (clk),
-        .rst_n        (reset_n),
-        .bist_en      (bist_en),
-        .bist_men     (bist_men),
-        .bist_wen     (bist_wen),
-        .bist_ren     (bist_ren),
-        .bist_port_b  (bist_port_b),
-        .bist_addr    (bist_addr),
-        .bist_data    (bist_data),
-        .bist_clear   (bist_clear),
-        .bist_fail    (bist_fail),
-        .macro_en     (macro_bist_en),
-        .macro_men    (macro_bist_men),
-        .macro_wen    (macro_bist_wen),
-        .macro_ren    (macro_bist_ren),
-        .macro_port_b (macro_bist_port_b),
-        .macro_addr   (macro_bist_addr),
-        .macro_data   (macro_bist_data),
-        .capture      (bist_capture),
-        .state_data   (state_read),
-        .weight_data  (weight_read),
-        .power_data   (power_read)
-    );
-
-    // SRAMs: reads on port A at their stage, write-back or clear on port B
-    logic [7:0] state_write_addr;
-    logic [7:0] power_write_addr;
-    logic [7:0] weight_write_addr;
-
-    assign state_write_addr  = clearing ? clear_addr : 8'(write_bin);
-    assign power_write_addr  = clearing ? clear_addr : 8'(power_write_bin);
-    assign weight_write_addr = clearing ? clear_addr : 8'(write_bin);
+        .clk         (clk),
+        .rst_n       (reset_n),
+        .scan_en     (scan_en),
+        .bist_en     (bist_en),
+        .bist_men    (bist_men),
+        .bist_wen    (bist_wen),
+        .bist_ren    (bist_ren),
+        .bist_addr   (bist_addr),
+        .bist_data   (bist_data),
+        .bist_clear  (bist_clear),
+        .bist_fail   (bist_fail),
+        .macro_en    (macro_bist_en),
+        .macro_men   (macro_bist_men),
+        .macro_wen   (macro_bist_wen),
+        .macro_ren   (macro_bist_ren),
+        .macro_addr  (macro_bist_addr),
+        .macro_data  (macro_bist_data),
+        .state_data  (state_dout),
+        .weight_data (weight_dout),
+        .power_data  (power_dout)
+    );
+
+    // SRAM access schedule
+    // Bin k is in stage s in cycle A + 1 + k + s. State and weight words are
+    // read at even bins and written at odd ones, power words read at bins
+    // 4j and written at bins 4j + 3, so reads and writes of one macro fall
+    // on cycles of different parity (state, weight) or different residue
+    // mod 4 (powers). A last word that BINS leaves part empty is written at
+    // the frame's last bin, after every read of that frame.
+    logic       state_read_enable;
+    logic       power_read_enable;
+    logic       weight_read_enable;
+    logic       pair_write;
+    logic       quad_write;
+    logic [5:0] pair_word;
+    logic [5:0] quad_word;
+
+    assign state_read_enable  = stage_valid[0] && !stage_bin[0][0];
+    assign power_read_enable  = stage_valid[2] && stage_bin[2][1:0] == 2'd0;
+    assign weight_read_enable = stage_valid[2] && !stage_bin[2][0];
+
+    assign pair_write = stage_valid[6] && (stage_bin[6][0] || (BINS % 2 != 0 && stage_bin[6] == LAST_BIN));
+    assign quad_write = stage_valid[5] && (stage_bin[5][1:0] == 2'd3 || (BINS % 4 != 0 && stage_bin[5] == LAST_BIN));
+
+    assign pair_word = clear_write ? clear_word : 6'(stage_bin[6] >> 1);
+    assign quad_word = clear_write ? clear_word : 6'(stage_bin[5] >> 2);
 
-    ec_sram_2p_256x32 u_state_sram (
+    // SRAMs
+    ec_sram_1p_64x64 u_state_sram (
         .clk          (clk),
         .rst_n        (reset_n),
         .test_mode    (test_mode),
-        .read_enable  (stage_valid[0]),
-        .read_addr    (8'(state_read_bin)),
+        .read_enable  (state_read_enable),
+        .read_addr    (6'(stage_bin[0] >> 1)),
         .read_data    (state_dout),
-        .write_enable (stage_valid[6] | clearing),
-        .write_addr   (state_write_addr),
-        .write_data   (state_new & {32{~clearing}}),
+        .write_enable (pair_write | clear_write),
+        .write_addr   (pair_word),
+        .write_data   (state_pair & {64{~clearing}}),
         .bist_en      (macro_bist_en),
         .bist_men     (macro_bist_men),
         .bist_wen     (macro_bist_wen),
         .bist_ren     (macro_bist_ren),
-        .bist_port_b  (macro_bist_port_b),
         .bist_addr    (macro_bist_addr),
         .bist_data    (macro_bist_data)
     );
 
-    ec_sram_2p_256x16 u_power_sram (
+    ec_sram_1p_64x64 u_power_sram (
         .clk          (clk),
         .rst_n        (reset_n),
         .test_mode    (test_mode),
-        .read_enable  (stage_valid[2]),
-        .read_addr    (8'(power_read_bin)),
+        .read_enable  (power_read_enable),
+        .read_addr    (6'(stage_bin[2] >> 2)),
         .read_data    (power_dout),
-        .write_enable (stage_valid[5] | clearing),
-        .write_addr   (power_write_addr),
-        .write_data   (power_new & {16{~clearing}}),
+        .write_enable (quad_write | clear_write),
+        .write_addr   (quad_word),
+        .write_data   (power_quad & {64{~clearing}}),
         .bist_en      (macro_bist_en),
         .bist_men     (macro_bist_men),
         .bist_wen     (macro_bist_wen),
         .bist_ren     (macro_bist_ren),
-        .bist_port_b  (macro_bist_port_b),
         .bist_addr    (macro_bist_addr),
         .bist_data    (macro_bist_data)
     );
 
-    ec_sram_2p_256x32 u_weight_sram (
+    ec_sram_1p_64x64 u_weight_sram (
         .clk          (clk),
         .rst_n        (reset_n),
         .test_mode    (test_mode),
-        .read_enable  (stage_valid[3]),
-        .read_addr    (8'(weight_read_bin)),
+        .read_enable  (weight_read_enable),
+        .read_addr    (6'(stage_bin[2] >> 1)),
         .read_data    (weight_dout),
-        .write_enable (stage_valid[6] | clearing),
-        .write_addr   (weight_write_addr),
-        .write_data   (weight_new & {32{~clearing}}),
+        .write_enable (pair_write | clear_write),
+        .write_addr   (pair_word),
+        .write_data   (weight_pair & {64{~clearing}}),
         .bist_en      (macro_bist_en),
         .bist_men     (macro_bist_men),
         .bist_wen     (macro_bist_wen),
         .bist_ren     (macro_bist_ren),
-        .bist_port_b  (macro_bist_port_b),
         .bist_addr    (macro_bist_addr),
         .bist_data    (macro_bist_data)
     );
 
+`ifndef SYNTHESIS
+    // Whole pairs and quads
+    // Every bin of a word written back must have been staged for that word
+    // since the macro's previous write-back. Bins past BINS in a last word
+    // are left out. The checks are written as $error calls rather than
+    // assert statements, so that a build without assertions still runs them.
+    // verilator lint_off SYNCASYNCNET
+    logic [1:0] pair_staged;
+    logic [3:0] quad_staged;
+    int         pair_bin [2];
+    int         quad_bin [4];
+
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            pair_staged <= '0;
+            quad_staged <= '0;
+        end else begin
+            if (pair_write) begin
+                pair_staged <= '0;
+            end
+            if (quad_write) begin
+                quad_staged <= '0;
+            end
+            if (stage_valid[5]) begin
+                pair_staged[stage_bin[5][0]] <= 1'b1;
+                pair_bin[stage_bin[5][0]]    <= int'(stage_bin[5]);
+            end
+            if (stage_valid[4]) begin
+                quad_staged[stage_bin[4][1:0]] <= 1'b1;
+                quad_bin[stage_bin[4][1:0]]    <= int'(stage_bin[4]);
+            end
+        end
+    end
+
+    always @(posedge clk) begin : pair_whole
+        if (reset_n && pair_write) begin
+            for (int slot = 0; slot < 2; slot++) begin
+                if (2 * int'(pair_word) + slot < BINS && !(pair_staged[slot] && pair_bin[slot] == 2 * int'(pair_word) + slot)) begin
+                    $error("pair write-back of word %0d without bin %0d", pair_word, 2 * int'(pair_word) + slot);
+                end
+            end
+        end
+    end
+
+    always @(posedge clk) begin : quad_whole
+        if (reset_n && quad_write) begin
+            for (int slot = 0; slot < 4; slot++) begin
+                if (4 * int'(quad_word) + slot < BINS && !(quad_staged[slot] && quad_bin[slot] == 4 * int'(quad_word) + slot)) begin
+                    $error("quad write-back of word %0d without bin %0d", quad_word, 4 * int'(quad_word) + slot);
+                end
+            end
+        end
+    end
+    // verilator lint_on SYNCASYNCNET
+`endif
+
 endmodule
diff -ruN a/rtl/ec_band_bist.sv b/rtl/ec_band_bist.sv
--- a/rtl/ec_band_bist.sv	2026-12-25 03:45:27.735304618 +0000
+++ b/rtl/ec_band_bist.sv	2026-12-25 03:45:27.756335469 +0000
@@ -3,19 +3,20 @@
 // The BIST controller's operation is registered at the pins and goes to the
 // BIST pins of all three macros, with bist_en on a register of the same
 // depth, so the controller's MEN timing reaches the macros unchanged. The
-// wrappers send writes to port B while macro_port_b is high, and reads always
-// to port A. Read data comes back one cycle after the macros sample a read.
-// It is captured in the datapath's read registers and compared in the next
-// cycle.
+// controller sweeps 256 addresses and the macros hold 64 words, so MEN and
+// the compare are enabled only for addresses 0 to 63. Both of the
+// controller's Marches run on the single port. Read data comes back one
+// cycle after the macros sample a read and is compared at the macros'
+// outputs, all 64 bits of it.
 module ec_band_bist (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
 
     input  logic        bist_en,
     input  logic        bist_men,
     input  logic        bist_wen,
     input  logic        bist_ren,
-    input  logic        bist_port_b,
     input  logic [7:0]  bist_addr,
     input  logic        bist_data,
     input  logic        bist_clear,
@@ -25,66 +26,64 @@
     output logic        macro_men,
     output logic        macro_wen,
     output logic        macro_ren,
-    output logic        macro_port_b,
-    output logic [7:0]  macro_addr,
+    output logic [5:0]  macro_addr,
     output logic        macro_data,
 
-    output logic        capture,
-    input  logic [31:0] state_data,
-    input  logic [31:0] weight_data,
-    input  logic [15:0] power_data
+    input  logic [63:0] state_data,
+    input  logic [63:0] weight_data,
+    input  logic [63:0] power_data
 );
 
     // pin registers
+    // Addresses 64 to 255 would alias onto words the March has already
+    // visited, so they reach no macro.
     logic clear;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            macro_en     <= 1'b0;
-            macro_men    <= 1'b0;
-            macro_wen    <= 1'b0;
-            macro_ren    <= 1'b0;
-            macro_port_b <= 1'b0;
-            macro_addr   <= '0;
-            macro_data   <= 1'b0;
-            clear        <= 1'b0;
+            macro_en   <= 1'b0;
+            macro_men  <= 1'b0;
+            macro_wen  <= 1'b0;
+            macro_ren  <= 1'b0;
+            macro_addr <= '0;
+            macro_data <= 1'b0;
+            clear      <= 1'b0;
         end else begin
-            macro_en     <= bist_en;
-            macro_men    <= bist_men;
-            macro_wen    <= bist_wen;
-            macro_ren    <= bist_ren;
-            macro_port_b <= bist_port_b;
-            macro_addr   <= bist_addr;
-            macro_data   <= bist_data;
-            clear        <= bist_clear;
+            macro_en   <= bist_en;
+            macro_men  <= bist_men && bist_addr[7:6] == 2'd0;
+            macro_wen  <= bist_wen;
+            macro_ren  <= bist_ren;
+            macro_addr <= bist_addr[5:0];
+            macro_data <= bist_data;
+            clear      <= bist_clear;
         end
     end
 
     // read latency
+    logic capture;
     logic check;
-    logic expected_read;
     logic expected;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            capture       <= 1'b0;
-            check         <= 1'b0;
-            expected_read <= 1'b0;
-            expected      <= 1'b0;
+            capture  <= 1'b0;
+            check    <= 1'b0;
+            expected <= 1'b0;
         end else begin
-            capture       <= macro_en && macro_men && macro_ren;
-            check         <= capture;
-            expected_read <= macro_data;
-            expected      <= expected_read;
+            capture  <= macro_en && macro_men && macro_ren;
+            check    <= capture;
+            expected <= macro_data;
         end
     end
 
     // comparators
     ec_band_bist_compare #(
-        .WIDTH (32)
+        .WIDTH (64)
     ) u_compare_state (
         .clk      (clk),
         .rst_n    (rst_n),
+        .scan_en  (scan_en),
+        .capture  (capture),
         .check    (check),
         .expected (expected),
         .data     (state_data),
@@ -93,10 +92,12 @@
     );
 
     ec_band_bist_compare #(
-        .WIDTH (32)
+        .WIDTH (64)
     ) u_compare_weight (
         .clk      (clk),
         .rst_n    (rst_n),
+        .scan_en  (scan_en),
+        .capture  (capture),
         .check    (check),
         .expected (expected),
         .data     (weight_data),
@@ -105,10 +106,12 @@
     );
 
     ec_band_bist_compare #(
-        .WIDTH (16)
+        .WIDTH (64)
     ) u_compare_power (
         .clk      (clk),
         .rst_n    (rst_n),
+        .scan_en  (scan_en),
+        .capture  (capture),
         .check    (check),
         .expected (expected),
         .data     (power_data),
diff -ruN a/rtl/ec_band_bist_compare.sv b/rtl/ec_band_bist_compare.sv
--- a/rtl/ec_band_bist_compare.sv	2026-12-25 03:45:27.735357888 +0000
+++ b/rtl/ec_band_bist_compare.sv	2026-12-25 03:45:27.756489087 +0000
@@ -1,9 +1,17 @@
-// Sticky miscompare flag of one SRAM under BIST
+// Sticky miscompare flag of one SRAM under BIST.
+//
+// The word at the macro's output is compared with the expected bit in
+// groups of GROUP bits in the cycle after the read, and the groups'
+// results are registered, so that the compare adds little to the path from
+// the macro. The flag takes them one cycle later.
 module ec_band_bist_compare #(
-    parameter int WIDTH = 32
+    parameter int WIDTH = 64,
+    parameter int GROUP = 4
 ) (
     input  logic             clk,
     input  logic             rst_n,
+    input  logic             scan_en,
+    input  logic             capture,
     input  logic             check,
     input  logic             expected,
     input  logic [WIDTH-1:0] data,
@@ -11,16 +19,31 @@
     output logic             fail
 );
 
-    logic mismatch;
+    localparam int GROUPS = WIDTH / GROUP;
 
-    assign mismatch = data != {WIDTH{expected}};
+    // group compare
+    logic              capture_clk;
+    logic [GROUPS-1:0] mismatch;
+
+    ec_clock_gate u_gate_capture (
+        .clk         (clk),
+        .enable      (capture),
+        .test_enable (scan_en),
+        .gated_clk   (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
+        for (int group = 0; group < GROUPS; group++) begin
+            mismatch[group] <= data[GROUP*group +: GROUP] != {GROUP{expected}};
+        end
+    end
 
     // a miscompare in the cycle of a clear still counts
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             fail <= 1'b0;
         end else begin
-            fail <= (fail && !clear) || (check && mismatch);
+            fail <= (fail && !clear) || (check && mismatch != '0);
         end
     end
 
diff -ruN a/rtl/ec_band_clear.sv b/rtl/ec_band_clear.sv
--- a/rtl/ec_band_clear.sv	2026-12-25 03:45:27.735417760 +0000
+++ b/rtl/ec_band_clear.sv	2026-12-25 03:45:27.756637395 +0000
@@ -1,15 +1,18 @@
 // Memory clear after reset and after every BIST run.
 //
 // After reset, and one cycle after the macros see BIST_EN fall, the
-// partition writes zero to all 256 words of its three SRAMs through port B,
-// one word a cycle. Frames are accepted only in RUN with bist_en low.
+// partition writes zero to the 64 words of its three SRAMs, one word a cycle,
+// in the first 64 cycles of a 256-cycle count. The count keeps the released
+// two-port partition's reset-to-ready and clear timing at the top's ports.
+// Frames are accepted only in RUN with bist_en low.
 module ec_band_clear (
     input  logic       clk,
     input  logic       rst_n,
     input  logic       bist_en,
     output logic       run,
     output logic       clearing,
-    output logic [7:0] clear_addr
+    output logic       clear_write,
+    output logic [5:0] clear_word
 );
 
     typedef enum logic [1:0] {
@@ -19,7 +22,8 @@
         TEST
     } state_e;
 
-    state_e state;
+    state_e     state;
+    logic [7:0] clear_addr;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -46,7 +50,9 @@
         end
     end
 
-    assign clearing = state == CLEAR;
+    assign clearing    = state == CLEAR;
+    assign clear_write = clearing && clear_addr[7:6] == 2'd0;
+    assign clear_word  = clear_addr[5:0];
     assign run      = state == RUN && !bist_en;
 
     always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/ec_band_dft.sv b/rtl/ec_band_dft.sv
--- a/rtl/ec_band_dft.sv	2026-12-25 03:45:27.735466522 +0000
+++ b/rtl/ec_band_dft.sv	2026-12-25 03:45:40.608838150 +0000
@@ -4,7 +4,9 @@
 // x_old by RN, first for I and then for Q, and gives the frame's input term
 // us. Each bin's old state X is delayed to stage 4, where us is added, and
 // stage 5 rotates the sum by r W^k from the twiddle table, rounds it and
-// saturates it to the new state X'.
+// saturates it to the new state X'. In stage 6 the X' of an even bin moves
+// to a holding register, where it waits for its odd partner's, and the two
+// make up the SRAM word of the pair.
 module ec_band_dft #(
     parameter int BINS = 64
 ) (
@@ -16,11 +18,13 @@
     input  logic [31:0]             reference_new,
     input  logic [31:0]             reference_old,
 
-    input  logic [5:2]              stage_valid,
+    input  logic [6:2]              stage_valid,
     input  logic [$clog2(BINS)-1:0] twiddle_bin,
+    input  logic                    stage5_odd,
     input  logic [31:0]             state_read,
     output logic [31:0]             state_delayed,
-    output logic [31:0]             state_new
+    output logic [31:0]             state_new,
+    output logic [63:0]             state_pair
 );
 
     function automatic logic [15:0] saturate16(input logic signed [18:0] value);
@@ -157,4 +161,35 @@
         state_new <= {saturate16(19'(rotated_im >>> 15)), saturate16(19'(rotated_re >>> 15))};
     end
 
+    // stage 6: an even bin's X' held for its pair
+    // X' stays in state_new, the product's operand, as in the two-port
+    // partition. Only the even bin's copy takes a register of its own, filled
+    // from state_new next to it, so the rotation's path ends at one register.
+    logic        stage6_odd;
+    logic        held_clk;
+    logic [31:0] state_held;
+
+    always_ff @(posedge clk) begin
+        stage6_odd <= stage5_odd;
+    end
+
+    ec_clock_gate u_gate_held (
+        .clk         (clk),
+        .enable      (stage_valid[6] & ~stage6_odd),
+        .test_enable (scan_en),
+        .gated_clk   (held_clk)
+    );
+
+    always_ff @(posedge held_clk) begin
+        state_held <= state_new;
+    end
+
+    // A last word that an odd BINS leaves half empty is written at its even
+    // bin, whose X' is still in state_new.
+    if (BINS % 2 != 0) begin : g_odd_last
+        assign state_pair = stage6_odd ? {state_new, state_held} : {state_held, state_new};
+    end else begin : g_pairs
+        assign state_pair = {state_new, state_held};
+    end
+
 endmodule
diff -ruN a/rtl/ec_band_frame_ctrl.sv b/rtl/ec_band_frame_ctrl.sv
--- a/rtl/ec_band_frame_ctrl.sv	2026-12-25 03:45:27.735569655 +0000
+++ b/rtl/ec_band_frame_ctrl.sv	2026-12-25 03:45:27.756954510 +0000
@@ -20,12 +20,7 @@
     output logic                       take,
     output logic [1:0]                 reference_step,
     output logic [7:0]                 stage_valid,
-    output logic [$clog2(BINS)-1:0]    state_read_bin,
-    output logic [$clog2(BINS)-1:0]    power_read_bin,
-    output logic [$clog2(BINS)-1:0]    weight_read_bin,
-    output logic [$clog2(BINS)-1:0]    twiddle_bin,
-    output logic [$clog2(BINS)-1:0]    power_write_bin,
-    output logic [$clog2(BINS)-1:0]    write_bin,
+    output logic [6:0][$clog2(BINS)-1:0] stage_bin,
     output logic                       last_read,
     output logic                       sum_first,
     output logic [1:0]                 frame_end,
@@ -121,12 +116,7 @@
         bin_pipe <= {bin_pipe[6:1], count[BIN_WIDTH-1:0]};
     end
 
-    assign state_read_bin  = count[BIN_WIDTH-1:0];
-    assign power_read_bin  = bin_pipe[2];
-    assign weight_read_bin = bin_pipe[3];
-    assign twiddle_bin     = bin_pipe[4];
-    assign power_write_bin = bin_pipe[5];
-    assign write_bin       = bin_pipe[6];
+    assign stage_bin = {bin_pipe[6:1], count[BIN_WIDTH-1:0]};
 
     assign last_read = stage_valid[0] && count == LAST_COUNT;
     assign sum_first = bin_pipe[7] == '0;
diff -ruN a/rtl/ec_band_power.sv b/rtl/ec_band_power.sv
--- a/rtl/ec_band_power.sv	2026-12-25 03:45:27.735623907 +0000
+++ b/rtl/ec_band_power.sv	2026-12-25 03:45:27.757139627 +0000
@@ -2,8 +2,9 @@
 //
 // Stage 2 takes the 8-bit magnitude m of the old state X, stage 3 squares
 // it, and stage 4 moves the old power P towards m*m by 2^-beta and picks the
-// step s = step_shift + flog2(max(P, m*m)). P' is written back from stage 4
-// and s goes to the weight update.
+// step s = step_shift + flog2(max(P, m*m)). s goes to the weight update.
+// P' goes into one of four registers by the bin's place in its quad, and
+// the four are written back together as one SRAM word.
 module ec_band_power (
     input  logic        clk,
     input  logic        scan_en,
@@ -13,8 +14,9 @@
     input  logic [15:0] power_read,
     input  logic [3:0]  step_shift,
     input  logic [3:0]  beta,
+    input  logic [1:0]  stage4_slot,
 
-    output logic [15:0] power_new,
+    output logic [63:0] power_quad,
     output logic [4:0]  step
 );
 
@@ -93,8 +95,30 @@
     );
 
     always_ff @(posedge stage4_clk) begin
-        power_new <= 16'($signed({1'b0, power_read}) + power_change);
-        step      <= {1'b0, step_shift} + {1'b0, floor_log2(peak)};
+        step <= {1'b0, step_shift} + {1'b0, floor_log2(peak)};
     end
 
+    // P' of the quad
+    logic [15:0] power_new;
+
+    assign power_new = 16'($signed({1'b0, power_read}) + power_change);
+
+    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
+        logic        slot_clk;
+        logic [15:0] value;
+
+        ec_clock_gate u_gate_slot (
+            .clk         (clk),
+            .enable      (stage_valid[4] && stage4_slot == 2'(slot)),
+            .test_enable (scan_en),
+            .gated_clk   (slot_clk)
+        );
+
+        always_ff @(posedge slot_clk) begin
+            value <= power_new;
+        end
+    end
+
+    assign power_quad = {g_slot[3].value, g_slot[2].value, g_slot[1].value, g_slot[0].value};
+
 endmodule
diff -ruN a/rtl/ec_band_weight.sv b/rtl/ec_band_weight.sv
--- a/rtl/ec_band_weight.sv	2026-12-25 03:45:27.735767095 +0000
+++ b/rtl/ec_band_weight.sv	2026-12-25 03:45:27.757292955 +0000
@@ -2,7 +2,9 @@
 //
 // Stage 4 forms the gradient e8 conj(X) from the previous frame's rounded
 // error and the old state. Stage 5 rounds it shifted right by the bin's step
-// s and adds it to the weight with saturation, unless adaptation is off.
+// s and adds it to the weight with saturation, unless adaptation is off. As
+// for X', the new weights of an even and an odd bin are kept apart until
+// their pair is written back.
 module ec_band_weight (
     input  logic        clk,
     input  logic        scan_en,
@@ -13,8 +15,10 @@
     input  logic [31:0] weight_read,
     input  logic [4:0]  step,
     input  logic        adapt,
+    input  logic        stage5_odd,
 
-    output logic [31:0] weight_new
+    output logic [31:0] weight_new,
+    output logic [63:0] weight_pair
 );
 
     // sat16(w + rnd(p, s)); the extra low bit makes one shifter serve s = 0
@@ -63,22 +67,46 @@
         gradient_im <= error8_im * state_re - error8_re * state_im;
     end
 
-    // stage 5: w' = sat16(w + rnd(p, s))
-    logic stage5_clk;
+    // stage 5: w' = sat16(w + rnd(p, s)) into the register of its parity
+    logic        even_clk;
+    logic        odd_clk;
+    logic [31:0] updated;
+    logic [31:0] weight_even;
+    logic [31:0] weight_odd;
 
-    ec_clock_gate u_gate_stage5 (
+    assign updated = adapt ? {update(weight_read[31:16], gradient_im, step), update(weight_read[15:0], gradient_re, step)}
+                           : weight_read;
+
+    ec_clock_gate u_gate_even (
         .clk         (clk),
-        .enable      (stage_valid[5]),
+        .enable      (stage_valid[5] & ~stage5_odd),
         .test_enable (scan_en),
-        .gated_clk   (stage5_clk)
+        .gated_clk   (even_clk)
     );
 
-    always_ff @(posedge stage5_clk) begin
-        if (adapt) begin
-            weight_new <= {update(weight_read[31:16], gradient_im, step), update(weight_read[15:0], gradient_re, step)};
-        end else begin
-            weight_new <= weight_read;
-        end
+    ec_clock_gate u_gate_odd (
+        .clk         (clk),
+        .enable      (stage_valid[5] & stage5_odd),
+        .test_enable (scan_en),
+        .gated_clk   (odd_clk)
+    );
+
+    always_ff @(posedge even_clk) begin
+        weight_even <= updated;
     end
 
+    always_ff @(posedge odd_clk) begin
+        weight_odd <= updated;
+    end
+
+    // stage 6: the product takes w' of its bin, with its own select as for X'
+    logic operand_odd;
+
+    always_ff @(posedge clk) begin
+        operand_odd <= stage5_odd;
+    end
+
+    assign weight_new  = operand_odd ? weight_odd : weight_even;
+    assign weight_pair = {weight_odd, weight_even};
+
 endmodule
diff -ruN a/rtl/ec_sram_1p_256x32.sv b/rtl/ec_sram_1p_256x32.sv
--- a/rtl/ec_sram_1p_256x32.sv	2026-12-25 03:45:27.736241936 +0000
+++ b/rtl/ec_sram_1p_256x32.sv	2026-12-25 03:45:27.757427938 +0000
@@ -19,6 +19,11 @@
 
     logic [31:0] dout;
     logic        quiet;
+    logic        macro_bist_wen;
+
+    // The macro draws power on every BIST clock edge while its BIST write
+    // enable is high, whatever BIST_MEN says, so it is held low outside BIST.
+    assign macro_bist_wen = bist_wen & bist_en;
 
     RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
@@ -33,7 +38,7 @@
         .A_BIST_CLK  (clk),
         .A_BIST_EN   (bist_en),
         .A_BIST_MEN  (bist_men),
-        .A_BIST_WEN  (bist_wen),
+        .A_BIST_WEN  (macro_bist_wen),
         .A_BIST_REN  (bist_ren),
         .A_BIST_ADDR (bist_addr),
         .A_BIST_DIN  (bist_din),
diff -ruN a/rtl/ec_sram_1p_64x64.sv b/rtl/ec_sram_1p_64x64.sv
--- a/rtl/ec_sram_1p_64x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ec_sram_1p_64x64.sv	2026-12-25 03:45:27.757540058 +0000
@@ -0,0 +1,83 @@
+// Partition SRAM: 64 x 64 single-port macro with its BIST port
+module ec_sram_1p_64x64 (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        test_mode,
+
+    input  logic        read_enable,
+    input  logic [5:0]  read_addr,
+    output logic [63:0] read_data,
+
+    input  logic        write_enable,
+    input  logic [5:0]  write_addr,
+    input  logic [63:0] write_data,
+
+    input  logic        bist_en,
+    input  logic        bist_men,
+    input  logic        bist_wen,
+    input  logic        bist_ren,
+    input  logic [5:0]  bist_addr,
+    input  logic        bist_data
+);
+
+    logic [63:0] macro_dout;
+    logic [5:0]  macro_addr;
+    logic        macro_bist_wen;
+
+    // The read address stays on the pins while the macro is idle.
+    assign macro_addr = write_enable ? write_addr : read_addr;
+
+    // The macro draws power on every BIST clock edge while its BIST write
+    // enable is high, whatever BIST_MEN says, so it is held low outside BIST.
+    assign macro_bist_wen = bist_wen & bist_en;
+
+    // REN stays low on a write, so DOUT keeps the last word read.
+    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
+        .A_CLK       (clk),
+        .A_MEN       (read_enable | write_enable),
+        .A_WEN       (write_enable),
+        .A_REN       (read_enable),
+        .A_ADDR      (macro_addr),
+        .A_DIN       (write_data),
+        .A_DLY       (1'b1),
+        .A_DOUT      (macro_dout),
+        .A_BM        ({64{1'b1}}),
+        .A_BIST_CLK  (clk),
+        .A_BIST_EN   (bist_en),
+        .A_BIST_MEN  (bist_men),
+        .A_BIST_WEN  (macro_bist_wen),
+        .A_BIST_REN  (bist_ren),
+        .A_BIST_ADDR (bist_addr),
+        .A_BIST_DIN  ({64{bist_data}}),
+        .A_BIST_BM   ({64{1'b1}})
+    );
+
+    // scan sees a known value instead of the array
+    assign read_data = macro_dout & {64{~test_mode}};
+
+`ifndef SYNTHESIS
+    // One access a cycle. The check is a $error call rather than an assert
+    // statement, so that a build without assertions still runs it.
+    always @(posedge clk) begin : read_and_write_apart
+        if (rst_n && read_enable && write_enable) begin
+            $error("%m: read and write in one cycle");
+        end
+    end
+`endif
+
+    // the assertion samples the reset, which builds no logic
+    // verilator lint_off SYNCASYNCNET
+    // The macro allows no access at the edge before, at and after the edge
+    // on which it sees BIST_EN change. No timing check covers this. The
+    // property is checked one edge late, so it can look back on all three.
+    logic quiet;
+
+    assign quiet = !read_enable && !write_enable && !bist_men;
+
+    bist_en_change_quiet: assert property (
+        @(posedge clk) disable iff (!rst_n)
+            $past(bist_en) != $past(bist_en, 2) |-> $past(quiet, 2) && $past(quiet) && quiet
+    );
+    // verilator lint_on SYNCASYNCNET
+
+endmodule

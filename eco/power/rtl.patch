--- a/rtl/ec_sram_2p_256x16.sv	2026-12-24 21:05:44.390774006 +0000
+++ b/rtl/ec_sram_2p_256x16.sv	2026-12-24 21:05:56.192737023 +0000
@@ -24,11 +24,16 @@
     logic [15:0] macro_dout;
     logic        a_bist_men;
     logic        b_bist_men;
+    logic        macro_bist_wen;
 
     // BIST writes on port B while bist_port_b is high, reads always on port A
     assign b_bist_men = bist_men & bist_port_b & bist_wen;
     assign a_bist_men = bist_men & ~b_bist_men;
 
+    // The macro draws power on every BIST clock edge while its BIST write
+    // enable is high, whatever BIST_MEN says, so it is held low outside BIST.
+    assign macro_bist_wen = bist_wen & bist_en;
+
     RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
         .A_CLK       (clk),
         .A_MEN       (read_enable),
@@ -42,7 +47,7 @@
         .A_BIST_CLK  (clk),
         .A_BIST_EN   (bist_en),
         .A_BIST_MEN  (a_bist_men),
-        .A_BIST_WEN  (bist_wen),
+        .A_BIST_WEN  (macro_bist_wen),
         .A_BIST_REN  (bist_ren),
         .A_BIST_ADDR (bist_addr),
         .A_BIST_DIN  ({16{bist_data}}),
@@ -62,7 +67,7 @@
         .B_BIST_CLK  (clk),
         .B_BIST_EN   (bist_en),
         .B_BIST_MEN  (b_bist_men),
-        .B_BIST_WEN  (bist_wen),
+        .B_BIST_WEN  (macro_bist_wen),
         .B_BIST_REN  (1'b0),
         .B_BIST_ADDR (bist_addr),
         .B_BIST_DIN  ({16{bist_data}}),
--- a/rtl/ec_sram_2p_256x32.sv	2026-12-24 21:05:44.390835141 +0000
+++ b/rtl/ec_sram_2p_256x32.sv	2026-12-24 21:05:56.192283241 +0000
@@ -24,11 +24,16 @@
     logic [31:0] macro_dout;
     logic        a_bist_men;
     logic        b_bist_men;
+    logic        macro_bist_wen;
 
     // BIST writes on port B while bist_port_b is high, reads always on port A
     assign b_bist_men = bist_men & bist_port_b & bist_wen;
     assign a_bist_men = bist_men & ~b_bist_men;
 
+    // The macro draws power on every BIST clock edge while its BIST write
+    // enable is high, whatever BIST_MEN says, so it is held low outside BIST.
+    assign macro_bist_wen = bist_wen & bist_en;
+
     RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
         .A_MEN       (read_enable),
@@ -42,7 +47,7 @@
         .A_BIST_CLK  (clk),
         .A_BIST_EN   (bist_en),
         .A_BIST_MEN  (a_bist_men),
-        .A_BIST_WEN  (bist_wen),
+        .A_BIST_WEN  (macro_bist_wen),
         .A_BIST_REN  (bist_ren),
         .A_BIST_ADDR (bist_addr),
         .A_BIST_DIN  ({32{bist_data}}),
@@ -62,7 +67,7 @@
         .B_BIST_CLK  (clk),
         .B_BIST_EN   (bist_en),
         .B_BIST_MEN  (b_bist_men),
-        .B_BIST_WEN  (bist_wen),
+        .B_BIST_WEN  (macro_bist_wen),
         .B_BIST_REN  (1'b0),
         .B_BIST_ADDR (bist_addr),
         .B_BIST_DIN  ({32{bist_data}}),

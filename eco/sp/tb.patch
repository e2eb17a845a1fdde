diff -ruN a/tb/lucerne_ec_tb.sv b/tb/lucerne_ec_tb.sv
--- a/tb/lucerne_ec_tb.sv	2026-12-25 02:48:48.761992657 +0000
+++ b/tb/lucerne_ec_tb.sv	2026-12-25 02:48:48.952122063 +0000
@@ -1573,34 +1573,35 @@
             int band;
             band = macro < 4 ? macro : (macro - 4) / 3;
             case (macro < 4 ? 3 : (macro - 4) % 3)
-                0: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", $sformatf("u_band%0d", band), "u_state_sram",
-                             pick(0, 255), pick(0, 31), next_random() % 2);
-                1: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", $sformatf("u_band%0d", band), "u_weight_sram",
-                             pick(0, 255), pick(0, 31), next_random() % 2);
-                2: set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", $sformatf("u_band%0d", band), "u_power_sram",
-                             pick(0, 255), pick(0, 15), next_random() % 2);
+                0: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", $sformatf("u_band%0d", band), "u_state_sram",
+                             pick(0, 63), pick(0, 63), next_random() % 2);
+                1: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", $sformatf("u_band%0d", band), "u_weight_sram",
+                             pick(0, 63), pick(0, 63), next_random() % 2);
+                2: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", $sformatf("u_band%0d", band), "u_power_sram",
+                             pick(0, 63), pick(0, 63), next_random() % 2);
                 default: set_fault("RM_IHPSG13_1P_256x32_c2_bm_bist", $sformatf("u_feeder%0d", band), "u_delay_line",
                                    pick(0, 255), pick(0, 31), next_random() % 2);
             endcase
             bist_run(16'hFFFF & ~(16'd1 << macro));
         end
 
-        // Port B writes of each two-port macro in turn, a lost word and a
-        // lost bit by turns
+        // Writes of each partition macro in turn, a lost word and a lost bit
+        // by turns. The single-port macros take these faults on their only
+        // port.
         for (int macro = 4; macro < 16; macro++) begin
             int kind;
             string part;
             kind = macro % 2 == 0 ? ec_tb_fault_pkg::PORT_B_WORD : ec_tb_fault_pkg::PORT_B_BIT;
             part = $sformatf("u_band%0d", (macro - 4) / 3);
             case ((macro - 4) % 3)
-                0: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", part, "u_state_sram", pick(0, 255), pick(0, 31), 1'b0, kind);
-                1: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", part, "u_weight_sram", pick(0, 255), pick(0, 31), 1'b0, kind);
-                default: set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", part, "u_power_sram", pick(0, 255), pick(0, 15), 1'b0, kind);
+                0: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", part, "u_state_sram", pick(0, 63), pick(0, 63), 1'b0, kind);
+                1: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", part, "u_weight_sram", pick(0, 63), pick(0, 63), 1'b0, kind);
+                default: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", part, "u_power_sram", pick(0, 63), pick(0, 63), 1'b0, kind);
             endcase
             if (kind == ec_tb_fault_pkg::PORT_B_WORD)
-                note($sformatf("SRAM %0d loses port B writes to word %0d", macro, ec_tb_fault_pkg::address));
+                note($sformatf("SRAM %0d loses writes to word %0d", macro, ec_tb_fault_pkg::address));
             else
-                note($sformatf("SRAM %0d keeps bit %0d of word %0d on port B writes", macro, ec_tb_fault_pkg::bit_index,
+                note($sformatf("SRAM %0d keeps bit %0d of word %0d on writes", macro, ec_tb_fault_pkg::bit_index,
                                ec_tb_fault_pkg::address));
             bist_run(16'hFFFF & ~(16'd1 << macro));
         end
@@ -1609,19 +1610,20 @@
         // Two coupling faults on one victim word in the same SRAM of every
         // band, with the victim 2^k between aggressors 0 and 2^(k+1). Only
         // ascending order and its exact reverse find them, so an address bit
-        // visited out of order shows as a pass.
+        // visited out of order shows as a pass. The macros hold 64 words, so
+        // the last pair takes victim 2 between 0 and 4 in place of 64.
         for (int pair = 0; pair < 4; pair++) begin
             int victim;
             int sram;
             logic [15:0] expected;
-            victim = 1 << (2 * pair);
+            victim = pair < 3 ? 1 << (2 * pair) : 2;
             sram = pair % 3;
             case (sram)
-                0: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_band", "u_state_sram", victim, pick(0, 31), 1'b0,
+                0: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", "u_band", "u_state_sram", victim, pick(0, 63), 1'b0,
                              ec_tb_fault_pkg::COUPLED);
-                1: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_band", "u_weight_sram", victim, pick(0, 31), 1'b0,
+                1: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", "u_band", "u_weight_sram", victim, pick(0, 63), 1'b0,
                              ec_tb_fault_pkg::COUPLED);
-                default: set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", "u_band", "u_power_sram", victim, pick(0, 15), 1'b0,
+                default: set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", "u_band", "u_power_sram", victim, pick(0, 63), 1'b0,
                                    ec_tb_fault_pkg::COUPLED);
             endcase
             ec_tb_fault_pkg::aggressor_low = 0;
@@ -1656,7 +1658,7 @@
         bist_forbidden = 1'b0;
 
         // clean run after a failing one
-        set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_band0", "u_state_sram", 255, 31, 1'b0);
+        set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", "u_band0", "u_state_sram", 63, 63, 1'b0);
         bist_run(16'hFFFF & ~(16'd1 << 4));
         ec_tb_fault_pkg::active = 1'b0;
         bist_after_failure();
@@ -1743,7 +1745,7 @@
         wait_idle();
 
         // case 4
-        set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", "u_band1", "u_power_sram", 128, 9, 1'b0);
+        set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", "u_band1", "u_power_sram", 32, 9, 1'b0);
         bist_run(16'hFFFF & ~(16'd1 << 9));
         ec_tb_fault_pkg::active = 1'b0;
         bist_after_failure();

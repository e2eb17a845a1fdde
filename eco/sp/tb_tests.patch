diff -ruN a/tb/ec_tb_sp.sv b/tb/ec_tb_sp.sv
--- a/tb/ec_tb_sp.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ec_tb_sp.sv	2026-12-25 03:54:02.906032289 +0000
@@ -0,0 +1,384 @@
+// Single-port derivative: frame phases, BIST entry and word faults, included in lucerne_ec_tb
+
+    // Background traffic on every band but one
+    task automatic start_feeding_except(int skipped);
+        feeding = 1'b1;
+        fork
+            while (feeding) begin
+                for (int b = 0; b < BANDS; b++)
+                    if (b != skipped && rx_queue[b].size() < 3 && tx_queue[b].size() < 3)
+                        send_frame(b, next_random(), next_random());
+                @(negedge clk);
+            end
+        join_none
+    endtask
+
+    // last pair of the band at or before the edge, or -1
+    function automatic longint pair_before(int band, longint clock_edge);
+        for (int i = pair_cycles[band].size() - 1; i >= 0; i--)
+            if (pair_cycles[band][i] <= clock_edge)
+                return pair_cycles[band][i];
+        return -1;
+    endfunction
+
+    function automatic int first_missing(bit covered[]);
+        foreach (covered[i])
+            if (!covered[i])
+                return i;
+        return -1;
+    endfunction
+
+    function automatic string missing_list(bit covered[]);
+        string text;
+        text = "";
+        foreach (covered[i])
+            if (!covered[i])
+                text = {text, $sformatf(" %0d", i)};
+        return text;
+    endfunction
+
+    // SRAM contents against the reference model, bin by bin in the memory
+    // map, for every band whose state the scoreboard knows for certain. A
+    // band cleared or tested since its last frame must hold zero, which the
+    // scoreboard's model only takes on at the next frame. Returns the number
+    // of bands compared.
+    function automatic int check_sram_images(string what);
+        int compared;
+        compared = 0;
+        for (int b = 0; b < BANDS; b++) begin
+            ec_band_model model;
+            int wrong;
+            if (band_check[b] == null || band_check[b].candidates.size() != 1 || !band_check[b].idle())
+                continue;
+            model = band_check[b].candidates[0];
+            if (band_check[b].era_count > band_check[b].candidate_era[0]) begin
+                model = model.copy();
+                model.clear();
+            end
+            wrong = 0;
+            for (int k = 0; k < bin_count; k++) begin
+                logic [31:0] state;
+                logic [31:0] weight;
+                logic [15:0] power;
+                state = ec_tb_sp_pkg::image[b][ec_tb_sp_pkg::STATE][k / 2][32 * (k % 2) +: 32];
+                weight = ec_tb_sp_pkg::image[b][ec_tb_sp_pkg::WEIGHT][k / 2][32 * (k % 2) +: 32];
+                power = ec_tb_sp_pkg::image[b][ec_tb_sp_pkg::POWER][k / 4][16 * (k % 4) +: 16];
+                if (state !== pack(model.state_i[k], model.state_q[k]) || weight !== pack(model.weight_i[k], model.weight_q[k])
+                    || power !== 16'(model.power[k])) begin
+                    wrong++;
+                    if (wrong <= 3)
+                        fail($sformatf("%s: band %0d bin %0d holds X 0x%08x, w 0x%08x, P 0x%04x, the model 0x%08x, 0x%08x, 0x%04x",
+                                       what, b, k, state, weight, power, pack(model.state_i[k], model.state_q[k]),
+                                       pack(model.weight_i[k], model.weight_q[k]), 16'(model.power[k])));
+                end
+            end
+            compared++;
+        end
+        return compared;
+    endfunction
+
+    // CLEAR of bands 1 to 3 at full rate, taken in every cycle of the band's
+    // frame. rx0 carries no samples here, so the write is taken a fixed time
+    // after it is offered. The pins of the band's macros show whether a pair
+    // or quad was read and not yet written back when the write was taken.
+    task automatic test_sp_clear_phase();
+        int period;
+        bit covered[];
+        int latency;
+        int staged_takes;
+        int longest;
+        int shortest;
+
+        period = bin_count + 6;
+        covered = new[period];
+        latency = 2;
+        staged_takes = 0;
+        longest = 0;
+        shortest = 1 << 30;
+        wait_idle();
+        set_traffic(100, 100);
+        start_feeding_except(0);
+        wait_cycles(10 * period);
+        for (int attempt = 0; attempt < 2 * period; attempt++) begin
+            int band;
+            int target;
+            int count;
+            int offset;
+            int staged;
+            longint offered;
+            longint taken;
+            longint fall;
+            longint rise;
+            longint result;
+
+            target = first_missing(covered);
+            if (target < 0)
+                break;
+            band = 1 + attempt % (BANDS - 1);
+            count = pair_cycles[band].size();
+            while (pair_cycles[band].size() == count)
+                @(negedge clk);
+            wait_cycles((target - latency + 2 * period) % period);
+            count = clear_writes.size();
+            offered = cycle;
+            insert_command(command_word(OP_WRITE, ADDR_CLEAR, 16'(1 << band)));
+            staged = 0;
+            while (clear_writes.size() == count && cycle < offered + 4 * period) begin
+                @(negedge clk);
+                staged = ec_tb_sp_pkg::staged(band);
+            end
+            if (clear_writes.size() == count) begin
+                fail($sformatf("band %0d: a CLEAR write was not taken", band));
+                continue;
+            end
+            taken = clear_writes[count].taken;
+            latency = int'(taken - offered);
+            offset = int'((taken - pair_before(band, taken)) % period);
+            covered[offset] = 1'b1;
+            if (staged != 0)
+                staged_takes++;
+
+            // the first pair after the clear, as at full rate in the clear bench
+            fall = -1;
+            rise = -1;
+            while (rise < 0 && cycle < taken + 3 * CLEAR_MOST_CYCLES) begin
+                @(negedge clk);
+                if (fall < 0)
+                    fall = low_stretch(band, taken, CLEAR_CYCLES);
+                if (fall >= 0)
+                    rise = first_ready(band, 1'b1, fall, cycle);
+            end
+            if (rise < 0) begin
+                fail($sformatf("band %0d, write %0d cycles into a frame: no end of the clear", band, offset));
+                continue;
+            end
+            result = -1;
+            for (int i = 0; i < result_cycles[band].size(); i++)
+                if (result_cycles[band][i] < rise)
+                    result = result_cycles[band][i];
+            if (rise - 1 != result + CLEAR_AFTER_RESULT || rise - 1 < taken + 1 + CLEAR_IDLE_CYCLES)
+                fail($sformatf("band %0d, write %0d cycles into a frame: first pair %0d cycles after the last result and %0d after the take",
+                               band, offset, rise - 1 - result, rise - 1 - taken));
+            if (rise - 1 - taken > longest)
+                longest = int'(rise - 1 - taken);
+            if (rise - 1 - taken < shortest)
+                shortest = int'(rise - 1 - taken);
+            wait_cycles(2 * period);
+        end
+        stop_feeding();
+        wait_idle();
+        note($sformatf("clear_phase: writes taken at every one of %0d frame cycles, %0d of them with a pair or quad staged, first pair %0d to %0d cycles after the take",
+                       period, staged_takes, shortest, longest));
+        if (first_missing(covered) >= 0)
+            fail($sformatf("clear_phase: no CLEAR taken at frame cycles%s", missing_list(covered)));
+        if (staged_takes == 0)
+            fail("clear_phase: no CLEAR taken with a pair or quad staged");
+        expect_clear_value(4'd0, "after the clears at every frame cycle");
+    endtask
+
+    // rst_n in every cycle of a frame at full rate, with the reset-to-ready
+    // time checked after each
+    task automatic test_sp_reset_frame();
+        int period;
+        bit covered[];
+        int staged_resets;
+
+        period = bin_count + 6;
+        covered = new[period];
+        staged_resets = 0;
+        wait_idle();
+        set_traffic(100, 100);
+        start_feeding();
+        wait_cycles(10 * period);
+        for (int attempt = 0; attempt < 2 * period; attempt++) begin
+            int band;
+            int target;
+            int count;
+            int staged;
+            longint asserted;
+            longint last_pair;
+
+            target = first_missing(covered);
+            if (target < 0)
+                break;
+            band = attempt % BANDS;
+            count = pair_cycles[band].size();
+            while (pair_cycles[band].size() < count + 2)
+                @(negedge clk);
+
+            // clk_reset lowers rst_n just after the next rising edge
+            wait_cycles((target - 1 + period) % period);
+            first_offer_missed = 1'b0;
+            asserted = -1;
+            staged = 0;
+            fork
+                clk_reset();
+                begin
+                    @(negedge rst_n);
+                    asserted = cycle;
+                    staged = ec_tb_sp_pkg::staged(band);
+                end
+            join
+            last_pair = pair_before(band, asserted);
+            if (last_pair >= 0 && asserted - last_pair < period) begin
+                covered[asserted - last_pair] = 1'b1;
+                if (staged != 0)
+                    staged_resets++;
+            end
+            after_reset();
+        end
+        stop_feeding();
+        wait_idle();
+        note($sformatf("reset_frame: rst_n in every one of %0d frame cycles, %0d times with a pair or quad staged",
+                       period, staged_resets));
+        if (first_missing(covered) >= 0)
+            fail($sformatf("reset_frame: no rst_n at frame cycles%s", missing_list(covered)));
+        if (staged_resets == 0)
+            fail("reset_frame: no rst_n with a pair or quad staged");
+    endtask
+
+    // BIST started as the last frame of a band runs through the partition.
+    // The frame pairs gap cycles before the run starts, or after the run for
+    // a negative gap.
+    task automatic test_sp_bist_entry();
+        int gaps[$];
+        logic [63:0] captured;
+        longint calibrate;
+        int start_latency;
+        longint entries_before;
+
+        stop_feeding();
+        wait_idle();
+
+        // cycles from the start of the Update-DR shift to the start of a run,
+        // seen as rx0's tready falling 3 cycles after it
+        bist_request(1'b0);
+        tap_instruction(IR_BISTCTRL);
+        wait_cycles(20);
+        calibrate = cycle;
+        tap_data(64'd1, 1, captured);
+        bist_start_time = u_tap.last_update_dr;
+        bist_request_cycle = cycle;
+        wait_cycles(10);
+        start_latency = int'(first_ready(0, 1'b0, calibrate, cycle) - 3 - calibrate);
+        while (low_run == 0)
+            @(negedge clk);
+        while (low_run != 0)
+            @(negedge clk);
+        wait_cycles(50);
+
+        gaps = '{-2, 0, 1, 2, 3, 4, bin_count / 2, bin_count + 4, bin_count + 5, bin_count + 6, bin_count + 7,
+                 bin_count + 8};
+        entries_before = ec_tb_sp_pkg::bist_entries;
+        foreach (gaps[i]) begin
+            int band;
+            int count;
+            int seen_before;
+            longint shift_start;
+            longint start;
+            longint reopen;
+            bit done;
+            logic [15:0] pass;
+
+            band = i % BANDS;
+            for (int n = 0; n < 3; n++)
+                send_frame(band, next_random(), next_random());
+            wait_idle();
+            wait_cycles(20);
+            bist_request(1'b0);
+            tap_instruction(IR_BISTCTRL);
+            seen_before = bist_seen;
+            count = pair_cycles[band].size();
+            // The beats are offered one falling edge after send_frame and
+            // paired on the edge after, so the frame is sent gap + 2 cycles
+            // ahead of the start.
+            shift_start = -1;
+            fork
+                begin
+                    if (gaps[i] + 2 > start_latency)
+                        wait_cycles(gaps[i] + 2 - start_latency);
+                    shift_start = cycle;
+                    tap_data(64'd1, 1, captured);
+                end
+                begin
+                    if (start_latency > gaps[i] + 2)
+                        wait_cycles(start_latency - gaps[i] - 2);
+                    send_frame(band, next_random(), next_random());
+                end
+            join
+            bist_start_time = u_tap.last_update_dr;
+            bist_request_cycle = cycle;
+            start = shift_start + start_latency;
+            while (bist_seen == seen_before)
+                @(negedge clk);
+            while (low_run != 0)
+                @(negedge clk);
+            reopen = cycle;
+            bist_status(done, pass);
+            while (!done) begin
+                #(2000.0);
+                bist_status(done, pass);
+            end
+            if (pass !== 16'hFFFF)
+                fail($sformatf("bist_entry gap %0d, band %0d: BIST pass bits 0x%04x", gaps[i], band, pass));
+            if (reopen - start > RUN_MIN_CYCLES + 2 * (bin_count + 6) + 80 || reopen - start < RUN_MIN_CYCLES)
+                fail($sformatf("bist_entry gap %0d: a BIST run of %0d cycles", gaps[i], reopen - start));
+            wait_idle();
+            if (pair_cycles[band].size() != count + 1)
+                fail($sformatf("bist_entry gap %0d: %0d pairs for one frame", gaps[i], pair_cycles[band].size() - count));
+            else
+                note($sformatf("bist_entry gap %0d: band %0d paired %0d cycles before the run started, inputs open again %0d cycles after it",
+                               gaps[i], band, start - pair_cycles[band][count], reopen - start));
+        end
+        note($sformatf("bist_entry: BIST_EN rose on the partition macros %0d times, at the earliest %0d cycles after a macro's last write-back",
+                       ec_tb_sp_pkg::bist_entries - entries_before, ec_tb_sp_pkg::shortest_entry));
+        if (ec_tb_sp_pkg::bist_entries - entries_before < 12 * gaps.size())
+            fail("bist_entry: BIST_EN did not rise on every partition macro in every run");
+        for (int n = 0; n < 4; n++)
+            for (int b = 0; b < BANDS; b++)
+                send_frame(b, next_random(), next_random());
+        wait_idle();
+    endtask
+
+    // A stuck bit in each half of a state and a weight word and in each
+    // quarter of a power word, then a bit that writes never reach, each
+    // clearing only its own macro's pass bit
+    task automatic test_sp_bist_words();
+        string names[3] = '{"u_state_sram", "u_weight_sram", "u_power_sram"};
+        int runs;
+
+        runs = 0;
+        for (int memory = 0; memory < 3; memory++) begin
+            int parts;
+            parts = memory == 2 ? 4 : 2;
+            for (int part = 0; part < parts; part++) begin
+                int band;
+                int word;
+                int bit_index;
+                band = runs % BANDS;
+                word = part == 0 ? 0 : part == parts - 1 ? 63 : pick(1, 62);
+                bit_index = part * (64 / parts) + pick(0, 64 / parts - 1);
+                set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", $sformatf("u_band%0d", band), names[memory], word,
+                          bit_index, next_random() % 2);
+                note($sformatf("bist_words: %s of band %0d, bit %0d of word %0d stuck at %0d", names[memory], band,
+                               bit_index, word, ec_tb_fault_pkg::stuck_value));
+                bist_run(16'hFFFF & ~(16'd1 << (4 + 3 * band + memory)));
+                runs++;
+            end
+        end
+
+        // the bit-mask fault
+        for (int memory = 0; memory < 3; memory++) begin
+            int band;
+            int bit_index;
+            band = (runs + memory) % BANDS;
+            bit_index = memory == 0 ? pick(32, 63) : memory == 1 ? pick(0, 31) : pick(32, 47);
+            set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", $sformatf("u_band%0d", band), names[memory], pick(0, 63),
+                      bit_index, 1'b0, ec_tb_fault_pkg::PORT_B_BIT);
+            note($sformatf("bist_words: %s of band %0d, writes never reach bit %0d of word %0d", names[memory], band,
+                           bit_index, ec_tb_fault_pkg::address));
+            bist_run(16'hFFFF & ~(16'd1 << (4 + 3 * band + memory)));
+        end
+        ec_tb_fault_pkg::active = 1'b0;
+        bist_after_failure();
+    endtask
diff -ruN a/tb/lucerne_ec_tb.sv b/tb/lucerne_ec_tb.sv
--- a/tb/lucerne_ec_tb.sv	2026-12-25 02:54:21.664357671 +0000
+++ b/tb/lucerne_ec_tb.sv	2026-12-25 03:52:27.491065112 +0000
@@ -807,6 +807,8 @@
             end
         end
         note($sformatf("BINS %0d", bin_count));
+        // the SRAM models check the partition's access rules from here on
+        ec_tb_sp_pkg::bin_count = bin_count;
         read_register(ADDR_ID);
     endtask
 
@@ -1756,6 +1758,7 @@
     endtask
 
     `include "ec_tb_clear.sv"
+    `include "ec_tb_sp.sv"
 
     // Watchdog
     initial begin
@@ -1774,10 +1777,19 @@
             "stalls": test_stalls();
             "delay": test_delay();
             "fullscale": test_fullscale();
-            "reset_clk": test_reset_clk();
+            "reset_clk": begin
+                test_reset_clk();
+                test_sp_reset_frame();
+            end
             "reset_tap": test_reset_tap();
-            "bist": test_bist();
-            "bist_fault": test_bist_fault();
+            "bist": begin
+                test_bist();
+                test_sp_bist_entry();
+            end
+            "bist_fault": begin
+                test_bist_fault();
+                test_sp_bist_words();
+            end
             "review": test_review();
             "clear_each": test_clear_each();
             "clear_all": test_clear_all();
@@ -1789,6 +1801,10 @@
             "clear_id": test_clear_id();
             "clear_workload": test_clear_workload();
             "clear_timing": test_clear_timing();
+            "sp_clear_phase": test_sp_clear_phase();
+            "sp_reset_frame": test_sp_reset_frame();
+            "sp_bist_entry": test_sp_bist_entry();
+            "sp_bist_words": test_sp_bist_words();
             // every clear test in one run, since sign-off takes at most 12
             // runs of the bench
             "clear": begin
@@ -1802,10 +1818,27 @@
                 test_clear_reset();
                 test_clear_timing();
                 test_clear_bist();
+                test_sp_clear_phase();
             end
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         wait_idle();
+
+        // every frame's write-backs done, seen by the models of all 12 partition SRAMs
+        wait_cycles(20);
+        for (int b = 0; b < BANDS; b++)
+            if (ec_tb_sp_pkg::staged(b) != 0)
+                fail($sformatf("band %0d: %0d words read and never written back", b, ec_tb_sp_pkg::staged(b)));
+        if (ec_tb_sp_pkg::placed != 3 * BANDS)
+            fail($sformatf("%0d partition SRAM models found in a band, not %0d", ec_tb_sp_pkg::placed, 3 * BANDS));
+        if (results[0].size() + results[1].size() + results[2].size() + results[3].size() != 0
+            && (ec_tb_sp_pkg::write_backs[0] == 0 || ec_tb_sp_pkg::write_backs[1] == 0
+                || ec_tb_sp_pkg::write_backs[2] == 0))
+            fail("frames ran but the SRAM models saw no write-back");
+        note($sformatf("partition SRAMs: %0d %0d %0d write-backs and %0d %0d %0d clear writes (state, weight, power), %0d BIST_EN rises, contents of %0d bands match the model",
+                       ec_tb_sp_pkg::write_backs[0], ec_tb_sp_pkg::write_backs[1], ec_tb_sp_pkg::write_backs[2],
+                       ec_tb_sp_pkg::clear_writes[0], ec_tb_sp_pkg::clear_writes[1], ec_tb_sp_pkg::clear_writes[2],
+                       ec_tb_sp_pkg::bist_entries, check_sram_images("at the end")));
         note($sformatf("checked %0d %0d %0d %0d results and %0d replies, %0d BIST runs seen",
                        results[0].size(), results[1].size(), results[2].size(), results[3].size(), replies_seen, bist_seen));
         errors += u_tap.errors;

diff -ruN a/tb/ec_tb_cause.sv b/tb/ec_tb_cause.sv
--- a/tb/ec_tb_cause.sv
+++ b/tb/ec_tb_cause.sv
@@ -0,0 +1,378 @@
+// Error causes of malformed commands, included in lucerne_ec_tb
+
+    logic [7:0] mapped_addresses[] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h14, 8'h15, 8'h18, 8'h19, 8'h1C, 8'h1D};
+    logic [7:0] outside_addresses[] = '{8'h04, 8'h05, 8'h12, 8'h13, 8'h20, 8'hFF};
+    logic [7:0] delay_addresses[] = '{8'h10, 8'h14, 8'h18, 8'h1C};
+    logic [7:0] step_addresses[] = '{8'h11, 8'h15, 8'h19, 8'h1D};
+
+    // Every reply after the BINS read, with its command
+    typedef struct {
+        logic [31:0] command;
+        logic [31:0] word;
+    } logged_reply_t;
+
+    logged_reply_t reply_log[$];
+
+    // A reply that the test states itself, on top of the scoreboard's check.
+    // Data is compared only where the test knows it (errors, ID and BINS).
+    typedef struct {
+        logic [31:0] command;
+        logic [3:0] status;
+        logic [15:0] data;
+        bit data_known;
+    } stated_reply_t;
+
+    stated_reply_t stated[$];
+    int stated_from = 0;
+
+    function automatic void log_reply(logic [31:0] command, logic [31:0] word);
+        logged_reply_t entry;
+        if (word[31:28] === REPLY_ERROR && (word[15:3] !== 13'd0 || word[2:0] == 3'd0 || word[2:0] > 3'd5))
+            fail($sformatf("error reply 0x%08x to 0x%08x: bits 15:3 must be 0 and bits 2:0 a cause from 1 to 5", word, command));
+        entry.command = command;
+        entry.word = word;
+        reply_log.push_back(entry);
+    endfunction
+
+    function automatic bit is_mapped(logic [7:0] address);
+        foreach (mapped_addresses[i])
+            if (mapped_addresses[i] == address)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic bit is_delay_address(logic [7:0] address);
+        foreach (delay_addresses[i])
+            if (delay_addresses[i] == address)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // Stimulus with stated replies
+
+    task automatic stated_start();
+        stated.delete();
+        stated_from = reply_log.size();
+    endtask
+
+    task automatic stated_command(logic [31:0] word, logic [3:0] status, logic [15:0] data = 16'd0, bit data_known = 1'b0);
+        stated_reply_t entry;
+        entry.command = word;
+        entry.status = status;
+        entry.data = data;
+        entry.data_known = data_known;
+        stated.push_back(entry);
+        send_command(word);
+    endtask
+
+    task automatic stated_error(logic [31:0] word, int cause);
+        stated_command(word, REPLY_ERROR, 16'(cause), 1'b1);
+    endtask
+
+    task automatic stated_check(string part);
+        int count;
+        int wrong;
+        wait_idle();
+        count = reply_log.size() - stated_from;
+        if (count != stated.size())
+            fail($sformatf("%s: %0d replies for %0d commands", part, count, stated.size()));
+        wrong = 0;
+        for (int i = 0; i < stated.size() && i < count; i++) begin
+            logged_reply_t entry;
+            entry = reply_log[stated_from + i];
+            if (entry.command !== stated[i].command || entry.word[31:28] !== stated[i].status
+                || entry.word[23:16] !== stated[i].command[23:16]
+                || (stated[i].data_known && entry.word[15:0] !== stated[i].data)) begin
+                wrong++;
+                if (wrong <= 20)
+                    fail($sformatf("%s: reply 0x%08x to 0x%08x, expected status %0d%s", part, entry.word, entry.command,
+                                   stated[i].status, stated[i].data_known ? $sformatf(" with data 0x%04x", stated[i].data) : ""));
+            end
+        end
+        note($sformatf("%s: %0d commands, %0d replies not as stated", part, stated.size(), wrong));
+    endtask
+
+    // Every register reads as the scoreboard holds it, so a malformed
+    // command that changed one shows here.
+    task automatic read_back_all();
+        foreach (mapped_addresses[i])
+            send_command(command_word(OP_READ, mapped_addresses[i], 16'(next_random())));
+        wait_idle();
+    endtask
+
+    // ID and IDCODE of the part with the cause
+    task automatic test_cause_id();
+        logic [63:0] captured;
+
+        stated_start();
+        stated_command(command_word(OP_READ, ADDR_ID, 16'd0), REPLY_READ, 16'hEC03, 1'b1);
+        stated_command(command_word(OP_READ, ADDR_BINS, 16'hFFFF), REPLY_READ, 16'(bin_count), 1'b1);
+        stated_check("ID and BINS");
+
+        u_tap.pulse_trst(TRST_MIN_NS);
+        u_tap.go_idle();
+        tap_data(64'(next_random()), 32, captured);
+        if (captured[31:0] !== 32'h3EC0_1001)
+            fail($sformatf("IDCODE 0x%08x after trst_n, expected 0x3EC01001", captured[31:0]));
+        tap_instruction(IR_BYPASS);
+        tap_instruction(IR_IDCODE);
+        tap_data(64'(next_random()), 32, captured);
+        if (captured[31:0] !== 32'h3EC0_1001)
+            fail($sformatf("IDCODE 0x%08x, expected 0x3EC01001", captured[31:0]));
+    endtask
+
+    // Commands with exactly one fault
+    task automatic test_cause_single();
+        logic [7:0] address;
+        logic [15:0] data;
+
+        // cause 1, on every register with otherwise good fields
+        stated_start();
+        for (int opcode = 0; opcode < 16; opcode++) begin
+            if (opcode == OP_WRITE || opcode == OP_READ)
+                continue;
+            foreach (mapped_addresses[i]) begin
+                address = mapped_addresses[i];
+                data = address == ADDR_CLEAR ? 16'h000F : is_delay_address(address) ? 16'(next_random() % (256 - bin_count)) : 16'(next_random());
+                stated_error(command_word(4'(opcode), address, data), CAUSE_OPCODE);
+            end
+        end
+        stated_check("cause 1 alone");
+        read_back_all();
+
+        // cause 2, each value of bits 27:24 on reads and good writes
+        stated_start();
+        for (int reserved = 1; reserved < 16; reserved++) begin
+            address = mapped_addresses[reserved % mapped_addresses.size()];
+            if (address == ADDR_ID || address == ADDR_BINS)
+                address = step_addresses[reserved % 4];
+            data = address == ADDR_CLEAR ? 16'h000F : is_delay_address(address) ? 16'(255 - bin_count) : 16'(next_random());
+            stated_error(command_word(OP_WRITE, address, data, 4'(reserved)), CAUSE_RESERVED);
+            stated_error(command_word(OP_READ, mapped_addresses[(reserved + 5) % mapped_addresses.size()], 16'(next_random()),
+                                      4'(reserved)), CAUSE_RESERVED);
+            stated_error(command_word(OP_READ, ADDR_ID, 16'd0, 4'(reserved)), CAUSE_RESERVED);
+        end
+        stated_check("cause 2 alone");
+        read_back_all();
+
+        // cause 3, every address outside the map, read and written with a
+        // value that DELAY would take
+        stated_start();
+        for (int index = 0; index < 256; index++) begin
+            if (is_mapped(8'(index)))
+                continue;
+            stated_error(command_word(OP_READ, 8'(index), 16'(next_random())), CAUSE_ADDRESS);
+            stated_error(command_word(OP_WRITE, 8'(index), 16'(next_random() % (256 - bin_count))), CAUSE_ADDRESS);
+        end
+        stated_check("cause 3 alone");
+        read_back_all();
+
+        // cause 4, ID and BINS written with values DELAY would take, and read
+        stated_start();
+        for (int i = 0; i < 2; i++) begin
+            address = 8'(i);
+            stated_error(command_word(OP_WRITE, address, 16'd0), CAUSE_READ_ONLY);
+            stated_error(command_word(OP_WRITE, address, 16'(bin_count)), CAUSE_READ_ONLY);
+            stated_error(command_word(OP_WRITE, address, 16'hEC03), CAUSE_READ_ONLY);
+            stated_error(command_word(OP_WRITE, address, 16'hFF00 | 16'(255 - bin_count)), CAUSE_READ_ONLY);
+            stated_command(command_word(OP_READ, address, 16'hFFFF), REPLY_READ, address == ADDR_ID ? 16'hEC03 : 16'(bin_count), 1'b1);
+        end
+        stated_check("cause 4 alone");
+        read_back_all();
+
+        // cause 5, every value of bits 7:0 above the bound on each DELAY_b,
+        // and the values at and below it, with unused bits set
+        stated_start();
+        foreach (delay_addresses[b]) begin
+            for (int value = 256 - bin_count; value < 256; value++)
+                stated_error(command_word(OP_WRITE, delay_addresses[b], (16'(next_random()) & 16'hFF00) | 16'(value)),
+                             CAUSE_DELAY);
+            stated_command(command_word(OP_WRITE, delay_addresses[b], 16'hFF00 | 16'(255 - bin_count)), REPLY_WRITTEN,
+                           16'(255 - bin_count), 1'b1);
+            stated_command(command_word(OP_WRITE, delay_addresses[b], 16'hAB00 | 16'(b)), REPLY_WRITTEN, 16'(b), 1'b1);
+            stated_command(command_word(OP_READ, delay_addresses[b], 16'h00FF), REPLY_READ, 16'(b), 1'b1);
+            stated_command(command_word(OP_WRITE, step_addresses[b], 16'hFFFF), REPLY_WRITTEN, 16'h01FF, 1'b1);
+            stated_command(command_word(OP_WRITE, step_addresses[b], STEP_RESET), REPLY_WRITTEN, STEP_RESET, 1'b1);
+        end
+        stated_check("cause 5 alone");
+        read_back_all();
+    endtask
+
+    // Two or more faults in one command, the lower cause first. Causes 4 and
+    // 5 need a write to a mapped address, so with cause 1 or 3 they are taken
+    // as near as they can come: an opcode that shares bits with a write, or an
+    // address next to ID, BINS or DELAY_b.
+    task automatic test_cause_pairs();
+        logic [3:0] bad_opcodes[] = '{4'd0, 4'd3, 4'd5, 4'd9, 4'd13, 4'd15, 4'd6, 4'd10};
+        logic [3:0] reserved_values[] = '{4'd1, 4'd2, 4'd4, 4'd8, 4'd15};
+        logic [7:0] near_read_only[] = '{8'h04, 8'h05, 8'h08, 8'h09, 8'h20, 8'h21, 8'h40, 8'h41, 8'h80, 8'h81};
+        logic [7:0] near_delay[] = '{8'h12, 8'h13, 8'h30, 8'h50, 8'h90, 8'h16, 8'h1A, 8'h1E, 8'h24, 8'h3C};
+        logic [15:0] over = 16'(256 - bin_count);
+
+        // 1 and 2
+        stated_start();
+        foreach (bad_opcodes[i])
+            foreach (reserved_values[j])
+                stated_error(command_word(bad_opcodes[i], step_addresses[j % 4], 16'h0033, reserved_values[j]), CAUSE_OPCODE);
+        // 1 and 3
+        foreach (bad_opcodes[i]) begin
+            stated_error(command_word(bad_opcodes[i], outside_addresses[i % outside_addresses.size()], 16'h0001), CAUSE_OPCODE);
+            stated_error(command_word(bad_opcodes[i], 8'(next_random() | 32'h40), 16'(next_random())), CAUSE_OPCODE);
+        end
+        // 1 and 4
+        foreach (bad_opcodes[i]) begin
+            stated_error(command_word(bad_opcodes[i], ADDR_ID, 16'h1234), CAUSE_OPCODE);
+            stated_error(command_word(bad_opcodes[i], ADDR_BINS, 16'(bin_count)), CAUSE_OPCODE);
+        end
+        // 1 and 5
+        foreach (bad_opcodes[i])
+            stated_error(command_word(bad_opcodes[i], delay_addresses[i % 4], i % 2 == 0 ? 16'h00FF : over), CAUSE_OPCODE);
+        stated_check("causes 1 and 2 to 5");
+
+        // 2 and 3
+        stated_start();
+        foreach (reserved_values[j])
+            foreach (outside_addresses[i]) begin
+                stated_error(command_word(OP_READ, outside_addresses[i], 16'd0, reserved_values[j]), CAUSE_RESERVED);
+                stated_error(command_word(OP_WRITE, outside_addresses[i], 16'd1, reserved_values[j]), CAUSE_RESERVED);
+            end
+        // 2 and 4
+        stated_command(32'h1300_0000, REPLY_ERROR, 16'h0002, 1'b1);
+        foreach (reserved_values[j]) begin
+            stated_error(command_word(OP_WRITE, ADDR_ID, 16'h1234, reserved_values[j]), CAUSE_RESERVED);
+            stated_error(command_word(OP_WRITE, ADDR_BINS, 16'h0040, reserved_values[j]), CAUSE_RESERVED);
+        end
+        // 2 and 5
+        foreach (reserved_values[j])
+            foreach (delay_addresses[b])
+                stated_error(command_word(OP_WRITE, delay_addresses[b], j % 2 == 0 ? 16'h00FF : over, reserved_values[j]),
+                             CAUSE_RESERVED);
+        stated_check("causes 2 and 3 to 5");
+
+        // 3 and 4, 3 and 5
+        stated_start();
+        stated_command(32'h2005_0000, REPLY_ERROR, 16'h0003, 1'b1);
+        foreach (near_read_only[i])
+            stated_error(command_word(OP_WRITE, near_read_only[i], 16'h0010), CAUSE_ADDRESS);
+        foreach (near_delay[i]) begin
+            stated_error(command_word(OP_WRITE, near_delay[i], 16'h00FF), CAUSE_ADDRESS);
+            stated_error(command_word(OP_WRITE, near_delay[i], over), CAUSE_ADDRESS);
+        end
+        // 4 and 5
+        for (int i = 0; i < 2; i++) begin
+            stated_error(command_word(OP_WRITE, 8'(i), 16'h00FF), CAUSE_READ_ONLY);
+            stated_error(command_word(OP_WRITE, 8'(i), over), CAUSE_READ_ONLY);
+            stated_error(command_word(OP_WRITE, 8'(i), 16'hFFFF), CAUSE_READ_ONLY);
+        end
+        stated_check("causes 3 to 5");
+
+        // three and more
+        stated_start();
+        foreach (bad_opcodes[i]) begin
+            stated_error(command_word(bad_opcodes[i], outside_addresses[i % outside_addresses.size()], 16'h00FF,
+                                      reserved_values[i % reserved_values.size()]), CAUSE_OPCODE);
+            stated_error(command_word(bad_opcodes[i], ADDR_ID, 16'h00FF, reserved_values[i % reserved_values.size()]), CAUSE_OPCODE);
+            stated_error(command_word(bad_opcodes[i], delay_addresses[i % 4], 16'h00FF, 4'hF), CAUSE_OPCODE);
+        end
+        foreach (near_delay[i])
+            stated_error(command_word(OP_WRITE, near_delay[i], 16'h00FF, reserved_values[i % reserved_values.size()]), CAUSE_RESERVED);
+        stated_check("three causes and more");
+        read_back_all();
+    endtask
+
+    // Every register and some addresses outside the map with each opcode, a
+    // value in range and one above the bound for DELAY
+    task automatic test_cause_sweep();
+        logic [7:0] addresses[$];
+        logic [15:0] values[2];
+
+        foreach (mapped_addresses[i])
+            addresses.push_back(mapped_addresses[i]);
+        foreach (outside_addresses[i])
+            addresses.push_back(outside_addresses[i]);
+        // bits 3:0 at 0, so a write to CLEAR names no band
+        values[0] = 16'h5A30;
+        values[1] = 16'hA5F0;
+
+        stated_start();
+        foreach (values[v])
+            for (int opcode = 0; opcode < 16; opcode++)
+                foreach (addresses[i]) begin
+                    logic [7:0] address;
+                    logic [31:0] word;
+                    address = addresses[i];
+                    word = command_word(4'(opcode), address, values[v]);
+                    if (opcode != OP_WRITE && opcode != OP_READ)
+                        stated_error(word, CAUSE_OPCODE);
+                    else if (!is_mapped(address))
+                        stated_error(word, CAUSE_ADDRESS);
+                    else if (opcode == OP_READ)
+                        stated_command(word, REPLY_READ);
+                    else if (address == ADDR_ID || address == ADDR_BINS)
+                        stated_error(word, CAUSE_READ_ONLY);
+                    else if (is_delay_address(address) && int'(values[v][7:0]) > 255 - bin_count)
+                        stated_error(word, CAUSE_DELAY);
+                    else
+                        stated_command(word, REPLY_WRITTEN);
+                end
+        stated_check("opcodes on every register");
+        read_back_all();
+    endtask
+
+    // Random command near the edges of the map and of the DELAY bound
+    function automatic logic [31:0] random_command(bit malformed_only);
+        logic [3:0] opcode;
+        logic [3:0] reserved;
+        logic [7:0] address;
+        logic [15:0] data;
+        logic [31:0] word;
+        do begin
+            opcode = chance(80) ? (chance(50) ? OP_WRITE : OP_READ) : 4'(next_random());
+            reserved = chance(80) ? 4'd0 : 4'(next_random());
+            address = chance(75) ? mapped_addresses[pick(0, mapped_addresses.size() - 1)]
+                      : chance(50) ? outside_addresses[pick(0, outside_addresses.size() - 1)] : 8'(next_random());
+            data = chance(50) ? 16'(pick(240 - bin_count, 255)) | (16'(next_random()) & 16'hFF00) : 16'(next_random());
+            // no band clears here
+            if (address == ADDR_CLEAR)
+                data[3:0] = 4'd0;
+            word = command_word(opcode, address, data, reserved);
+        end while (malformed_only && command_cause(word, bin_count) == CAUSE_NONE && opcode != OP_READ);
+        return word;
+    endfunction
+
+    // Random commands back to back, then among sample traffic and with out0
+    // stalls. Only the scoreboard judges these.
+    task automatic test_cause_random();
+        set_traffic(100, 100);
+        for (int n = 0; n < 600; n++)
+            send_command(random_command(1'b0));
+        wait_idle();
+
+        set_traffic(70, 60);
+        for (int n = 0; n < 300; n++)
+            send_command(random_command(1'b0));
+        wait_idle();
+        read_back_all();
+
+        // Malformed commands change nothing, so the frames around them
+        // must follow the registers as they were.
+        set_traffic(90, 80);
+        start_feeding();
+        for (int n = 0; n < 200; n++) begin
+            send_command(random_command(1'b1));
+            wait_cycles(pick(0, 12));
+        end
+        stop_feeding();
+        wait_idle();
+        set_traffic(100, 100);
+        read_back_all();
+    endtask
+
+    task automatic test_cause();
+        set_traffic(100, 100);
+        test_cause_id();
+        test_cause_single();
+        test_cause_pairs();
+        test_cause_sweep();
+        test_cause_random();
+    endtask
diff -ruN a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -10,7 +10,7 @@
     localparam logic [7:0] ADDR_CLEAR = 8'h03;
     localparam logic [7:0] ADDR_DELAY0 = 8'h10;
     localparam logic [7:0] ADDR_STEP0 = 8'h11;
-    localparam logic [15:0] ID_VALUE = 16'hEC02;
+    localparam logic [15:0] ID_VALUE = 16'hEC03;
     localparam logic [15:0] STEP_RESET = 16'h0142;
 
     localparam logic [3:0] OP_WRITE = 4'd1;
@@ -25,7 +25,7 @@
     localparam logic [3:0] IR_BISTSTAT = 4'b0011;
     localparam logic [3:0] IR_BYPASS = 4'b1111;
     localparam logic [3:0] IR_CAPTURE = 4'b0001;
-    localparam logic [31:0] IDCODE_VALUE = 32'h2EC0_1001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h3EC0_1001;
 
     // reset and BIST timing
     localparam real RST_MIN_NS = 200.0;
@@ -107,7 +107,7 @@
             logic [7:0] address;
             logic [15:0] data;
             int band;
-            bit band_register;
+            int cause;
             bit is_delay;
 
             opcode = command[31:28];
@@ -117,13 +117,11 @@
             clear_access = 1'b0;
             clear_named = 4'd0;
             band = (int'(address) - 'h10) / 4;
-            band_register = address >= ADDR_DELAY0 && address <= 8'h1D && (address[1:0] == 2'd0 || address[1:0] == 2'd1);
             is_delay = address[1:0] == 2'd0;
 
-            if ((opcode != OP_WRITE && opcode != OP_READ) || command[27:24] != 4'd0)
-                return reply_word(REPLY_ERROR, address, 16'd0);
-            if (!(address == ADDR_ID || address == ADDR_BINS || address == ADDR_STATUS || address == ADDR_CLEAR || band_register))
-                return reply_word(REPLY_ERROR, address, 16'd0);
+            cause = command_cause(command, bin_count);
+            if (cause != CAUSE_NONE)
+                return reply_word(REPLY_ERROR, address, 16'(cause));
 
             // The busy bits of CLEAR depend on timing, so the testbench
             // fills in bits 3:0 of the reply.
@@ -146,16 +144,11 @@
                 endcase
             end
 
-            if (address == ADDR_ID || address == ADDR_BINS)
-                return reply_word(REPLY_ERROR, address, 16'd0);
             if (address == ADDR_STATUS) begin
                 status = status & ~data;
                 return reply_word(REPLY_WRITTEN, address, status);
             end
-            // Unused bits are ignored, so the bound applies to bits 7:0 alone.
             if (is_delay) begin
-                if (int'(data[7:0]) > 255 - bin_count)
-                    return reply_word(REPLY_ERROR, address, 16'd0);
                 delay[band] = data & 16'h00FF;
                 written_band = band;
                 written_delay = 1'b1;
diff -ruN a/tb/lucerne_ec_tb.sv b/tb/lucerne_ec_tb.sv
--- a/tb/lucerne_ec_tb.sv
+++ b/tb/lucerne_ec_tb.sv
@@ -347,6 +347,7 @@
                 band_check[b] = new(b, bin_count);
             return;
         end
+        log_reply(expected.command, word);
         if (expected.is_clear)
             check_clear_reply(expected, word);
         else if (word !== expected.word)
@@ -1754,6 +1755,7 @@
     endtask
 
     `include "ec_tb_clear.sv"
+    `include "ec_tb_cause.sv"
 
     // Watchdog
     initial begin
@@ -1768,7 +1770,13 @@
         case (test_name)
             "workload": test_workload();
             "cancel": test_cancel();
-            "config": test_config();
+            // The error causes run with the configuration test, since
+            // sign-off takes at most 12 runs of the bench.
+            "config": begin
+                test_config();
+                test_cause();
+            end
+            "cause": test_cause();
             "stalls": test_stalls();
             "delay": test_delay();
             "fullscale": test_fullscale();

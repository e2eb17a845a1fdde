--- a/tb/lucerne_ec_tb.sv
+++ b/tb/lucerne_ec_tb.sv
@@ -1760,6 +1760,1072 @@
     `include "ec_tb_clear.sv"
     `include "ec_tb_sp.sv"
 
+    // Top strips at the partition pins
+
+    // The strip tests look into the design only at the ports of u_band0 to
+    // u_band3, which the final netlists keep, so they run there as well.
+
+    typedef struct packed {
+        logic [8:0] settings;
+        logic       en;
+        logic       men;
+        logic       wen;
+        logic       ren;
+        logic       port_b;
+        logic [7:0] addr;
+        logic       data;
+        logic       clear;
+        logic       idle;
+    } strip_pins_t;
+
+    typedef struct packed {
+        logic        valid;
+        logic        ready;
+        logic [31:0] rx;
+        logic [31:0] ref_new;
+        logic [31:0] ref_old;
+    } frame_pins_t;
+
+    strip_pins_t strip_pins[BANDS];
+    frame_pins_t frame_pins[BANDS];
+
+    // The strip tests watch the partitions' pins, which sign-off's bench may
+    // not reach, so they are built only with EC_TB_STRIP_PROBES (make
+    // check-strips) and refuse to run without it.
+`ifdef EC_TB_STRIP_PROBES
+`define EC_TB_STRIP_PINS(b) \
+    {dut.u_band``b``.cfg_adapt, dut.u_band``b``.cfg_beta, dut.u_band``b``.cfg_step_shift, dut.u_band``b``.bist_en, \
+     dut.u_band``b``.bist_men, dut.u_band``b``.bist_wen, dut.u_band``b``.bist_ren, dut.u_band``b``.bist_port_b, \
+     dut.u_band``b``.bist_addr, dut.u_band``b``.bist_data, dut.u_band``b``.bist_clear, dut.u_band``b``.bist_idle}
+
+`define EC_TB_FRAME_PINS(b) \
+    {dut.u_band``b``.frame_valid, dut.u_band``b``.frame_ready, dut.u_band``b``.frame_rx, \
+     dut.u_band``b``.frame_ref_new, dut.u_band``b``.frame_ref_old}
+
+    assign strip_pins[0] = `EC_TB_STRIP_PINS(0);
+    assign strip_pins[1] = `EC_TB_STRIP_PINS(1);
+    assign strip_pins[2] = `EC_TB_STRIP_PINS(2);
+    assign strip_pins[3] = `EC_TB_STRIP_PINS(3);
+    assign frame_pins[0] = `EC_TB_FRAME_PINS(0);
+    assign frame_pins[1] = `EC_TB_FRAME_PINS(1);
+    assign frame_pins[2] = `EC_TB_FRAME_PINS(2);
+    assign frame_pins[3] = `EC_TB_FRAME_PINS(3);
+
+`undef EC_TB_STRIP_PINS
+`undef EC_TB_FRAME_PINS
+`else
+    for (genvar b = 0; b < BANDS; b++) begin : g_no_probes
+        assign strip_pins[b] = 'x;
+        assign frame_pins[b] = 'x;
+    end
+`endif
+
+    // Strip timing in clock edges, band 0's, one edge more for each band east.
+    // A pin value counts at the edge that samples it, as in ready_trace.
+
+    // measured on release 1.6: decoder take to the STEP pins
+    localparam int STRIP_SETTINGS_EDGES = 2;
+    // measured on release 1.6: a command behind band 0 samples is taken after the last frame reaches u_band0
+    localparam int STRIP_BEHIND_SAMPLE = 1;
+    // measured on release 1.6: first edge with rst_n low to the unreset stages at their reset values
+    localparam int STRIP_RESET_EDGES = 1;
+    // measured on release 1.6: decoder take to a CLEAR's one-edge bist_en
+    localparam int STRIP_CLEAR_PULSE = 9;
+    // measured on release 1.6: bist_en rise to bist_idle low at the pins
+    localparam int STRIP_IDLE_LAG = 2;
+    // measured on release 1.6: a pair accepted at the ports to its frame at an idle partition
+    localparam int STRIP_FRAME_EDGES = 8;
+    // measured on release 1.6: first pair after a CLEAR to its frame at the pins
+    localparam int STRIP_HELD_FRAME = 7;
+    // drain 32 and entry 2 from the accepted start, and the strip's edge to band 0
+    localparam int BIST_FIRST_MEN = 35;
+    // tready of band 0 low from the accepted start
+    localparam int BIST_START_READY = 3;
+    // measured on release 1.6: done to tready high again
+    localparam int BIST_READY_LAG = 2;
+
+    // BIST inputs of an idle controller, as seen on release 1.6
+    function automatic strip_pins_t strip_rest();
+        strip_pins_t rest;
+        rest = '0;
+        rest.wen = 1'b1;
+        return rest;
+    endfunction
+
+    function automatic bit strip_at_rest(strip_pins_t pins);
+        strip_pins_t rest;
+        rest = strip_rest();
+        return {pins.en, pins.men, pins.wen, pins.ren, pins.port_b, pins.addr, pins.data, pins.clear}
+               === {rest.en, rest.men, rest.wen, rest.ren, rest.port_b, rest.addr, rest.data, rest.clear};
+    endfunction
+
+    // operation k of the two Marches at the partition pins
+    function automatic strip_pins_t march_pins(int k);
+        strip_pins_t pins;
+        int i;
+        int element;
+        int offset;
+        bit read;
+        bit value;
+        pins = '0;
+        i = k % 2560;
+        pins.en = 1'b1;
+        pins.men = 1'b1;
+        pins.port_b = k >= 2560;
+        if (i < 256) begin
+            element = 0;
+            offset = i;
+        end else if (i < 2304) begin
+            element = 1 + (i - 256) / 512;
+            offset = (i - 256) % 512;
+        end else begin
+            element = 5;
+            offset = i - 2304;
+        end
+        // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
+        if (element == 0 || element == 5) begin
+            read = element == 5;
+            value = 1'b0;
+            pins.addr = 8'(offset);
+        end else begin
+            read = offset % 2 == 0;
+            value = element % 2 == 1 ? !read : read;
+            pins.addr = element < 3 ? 8'(offset / 2) : 8'(255 - offset / 2);
+        end
+        pins.ren = read;
+        pins.wen = !read;
+        pins.data = value;
+        return pins;
+    endfunction
+
+    // Pin traces by the edge that samples them
+
+    strip_pins_t strip_trace[BANDS][$];
+    longint strip_reset_fall = -1;
+    bit strip_rst_before = 1'b1;
+
+    function automatic strip_pins_t strip_at(int band, longint clock_edge);
+        if (clock_edge < 0 || clock_edge >= strip_trace[band].size())
+            return 'x;
+        return strip_trace[band][clock_edge];
+    endfunction
+
+    // first edge in [from, to] that starts a stretch of length edges with the stream's tready low, or -1
+    function automatic longint low_from(int stream, longint from, longint to, int length);
+        longint run_start;
+        run_start = -1;
+        for (longint clock_edge = from; clock_edge <= to; clock_edge++) begin
+            if (ready_at(stream, clock_edge))
+                run_start = -1;
+            else if (run_start < 0)
+                run_start = clock_edge;
+            if (run_start >= 0 && clock_edge - run_start + 1 >= length)
+                return run_start;
+        end
+        return -1;
+    endfunction
+
+    // Reference of the settings and frames at the pins
+
+    typedef struct {
+        longint due;
+        logic [8:0] value;
+    } strip_setting_t;
+
+    typedef struct {
+        longint from;
+        int value;
+    } strip_delay_t;
+
+    typedef struct {
+        logic [31:0] data;
+        longint accepted;
+        int delay;
+    } strip_beat_t;
+
+    typedef struct {
+        bit command;
+        logic [31:0] word;
+        longint accepted;
+    } strip_rx0_t;
+
+    typedef struct {
+        logic [31:0] word;
+        longint taken;
+    } strip_take_t;
+
+    bit strip_watch = 1'b0;
+    bit strip_quiet = 1'b0;
+    bit strip_frames_on = 1'b0;
+    int strip_checked_frames = 0;
+    int strip_checked_edges = 0;
+    logic [8:0] strip_settings[BANDS];
+    strip_setting_t strip_due[BANDS][$];
+    strip_delay_t strip_delays[BANDS][$];
+    strip_beat_t strip_rx[BANDS][$];
+    strip_beat_t strip_tx[BANDS][$];
+    logic [31:0] strip_history[BANDS][$];
+    bit strip_cleared[BANDS] = '{1'b0, 1'b0, 1'b0, 1'b0};
+    int strip_delay0 = 0;
+    strip_rx0_t strip_rx0_order[$];
+    longint strip_last_take = -100;
+    longint strip_last_frame0 = -100;
+    strip_take_t strip_takes[$];
+    longint strip_frames[BANDS][$];
+    longint strip_pairs[BANDS][$];
+    longint strip_edge = 0;
+
+    function automatic bit valid_write(logic [31:0] word);
+        return word[31:28] == OP_WRITE && word[27:24] == 4'd0;
+    endfunction
+
+    function automatic int write_band(logic [31:0] word, logic [7:0] first);
+        for (int b = 0; b < BANDS; b++)
+            if (word[23:16] == first + 8'(4 * b))
+                return b;
+        return -1;
+    endfunction
+
+    function automatic bit delay_accepted(logic [31:0] word);
+        return int'(word[7:0]) <= 255 - bin_count;
+    endfunction
+
+    // A taken command and what it changes at the pins
+    function automatic void strip_command_taken(logic [31:0] word, longint taken);
+        strip_take_t take;
+        int band;
+        take.word = word;
+        take.taken = taken;
+        strip_takes.push_back(take);
+        if (!valid_write(word))
+            return;
+        band = write_band(word, ADDR_STEP0);
+        if (band >= 0) begin
+            strip_setting_t setting;
+            setting.due = taken + STRIP_SETTINGS_EDGES + band;
+            setting.value = word[8:0];
+            strip_due[band].push_back(setting);
+        end
+        band = write_band(word, ADDR_DELAY0);
+        if (band > 0 && delay_accepted(word)) begin
+            strip_delay_t delay;
+            delay.from = taken + band;
+            delay.value = int'(word[7:0]);
+            strip_delays[band].push_back(delay);
+        end
+    endfunction
+
+    // Commands at the head of rx0's order are taken one every other edge,
+    // and only once every sample ahead of them has reached u_band0.
+    function automatic void strip_take_commands();
+        while (strip_rx0_order.size() > 0 && strip_rx0_order[0].command) begin
+            longint taken;
+            taken = strip_rx0_order[0].accepted + 1;
+            if (taken < strip_last_take + 2)
+                taken = strip_last_take + 2;
+            if (taken < strip_last_frame0 + STRIP_BEHIND_SAMPLE)
+                taken = strip_last_frame0 + STRIP_BEHIND_SAMPLE;
+            strip_last_take = taken;
+            strip_command_taken(strip_rx0_order[0].word, taken);
+            void'(strip_rx0_order.pop_front());
+        end
+    endfunction
+
+    function automatic int delay_of(int band, longint paired);
+        int value;
+        value = 0;
+        for (int i = 0; i < strip_delays[band].size(); i++)
+            if (strip_delays[band][i].from <= paired)
+                value = strip_delays[band][i].value;
+        return value;
+    endfunction
+
+    // One frame at the pins against the pair it came from
+    function automatic void strip_frame(int band, frame_pins_t pins, longint clock_edge);
+        strip_beat_t received;
+        strip_beat_t transmitted;
+        longint paired;
+        int delay;
+        int n;
+        logic [31:0] expected_new;
+        logic [31:0] expected_old;
+
+        strip_frames[band].push_back(clock_edge);
+        if (band == 0) begin
+            for (int i = 0; i < strip_rx0_order.size(); i++)
+                if (!strip_rx0_order[i].command) begin
+                    strip_rx0_order.delete(i);
+                    break;
+                end
+            strip_last_frame0 = clock_edge;
+            strip_take_commands();
+        end
+        if (strip_rx[band].size() == 0 || strip_tx[band].size() == 0) begin
+            if (strip_frames_on)
+                fail($sformatf("u_band%0d takes a frame with no pair accepted", band));
+            return;
+        end
+        received = strip_rx[band].pop_front();
+        transmitted = strip_tx[band].pop_front();
+        paired = received.accepted > transmitted.accepted ? received.accepted : transmitted.accepted;
+        strip_pairs[band].push_back(paired);
+
+        // A CLEAR or a BIST run raises bist_en between the last frame of
+        // the old count and the first of the new, which starts at n = 0 on a
+        // cleared delay line.
+        if (strip_cleared[band]) begin
+            strip_history[band].delete();
+            strip_cleared[band] = 1'b0;
+        end
+
+        delay = band == 0 ? received.delay : delay_of(band, paired);
+        n = strip_history[band].size();
+        strip_history[band].push_back(transmitted.data);
+        expected_new = n - delay >= 0 ? strip_history[band][n - delay] : 32'd0;
+        expected_old = n - delay - bin_count >= 0 ? strip_history[band][n - delay - bin_count] : 32'd0;
+        if (!strip_frames_on)
+            return;
+        strip_checked_frames++;
+        if (pins.rx !== received.data || pins.ref_new !== expected_new || pins.ref_old !== expected_old)
+            fail($sformatf("u_band%0d frame %0d paired at edge %0d with D %0d: rx %h, new %h, old %h at the pins, expected %h %h %h",
+                           band, n, paired, delay, pins.rx, pins.ref_new, pins.ref_old, received.data, expected_new,
+                           expected_old));
+    endfunction
+
+    // The settings of every band back at their reset values, and everything
+    // in flight lost
+    function automatic void strip_reset(longint fall);
+        strip_rx0_order.delete();
+        strip_last_take = -100;
+        strip_last_frame0 = -100;
+        strip_delay0 = 0;
+        for (int b = 0; b < BANDS; b++) begin
+            strip_setting_t setting;
+            strip_delay_t delay;
+            for (int i = strip_due[b].size() - 1; i >= 0; i--)
+                if (strip_due[b][i].due > fall + b)
+                    strip_due[b].delete(i);
+            setting.due = fall + STRIP_RESET_EDGES + b;
+            setting.value = STEP_RESET[8:0];
+            strip_due[b].push_back(setting);
+            strip_delays[b].delete();
+            delay.from = -1;
+            delay.value = 0;
+            strip_delays[b].push_back(delay);
+            strip_rx[b].delete();
+            strip_tx[b].delete();
+            strip_history[b].delete();
+            strip_cleared[b] = 1'b0;
+        end
+    endfunction
+
+    // accepted beats, on the rising edge like the monitor
+    always @(posedge clk) begin
+        strip_edge++;
+        if (rst_n) begin
+            for (int b = 0; b < BANDS; b++) begin
+                if (rx_tvalid[b] && rx_tready[b] === 1'b1 && !(b != 0 && rx_tuser[b])) begin
+                    strip_beat_t beat;
+                    beat.data = rx_tdata[b];
+                    beat.accepted = strip_edge;
+                    beat.delay = strip_delay0;
+                    if (b == 0) begin
+                        strip_rx0_t entry;
+                        entry.command = rx_tuser[0];
+                        entry.word = rx_tdata[0];
+                        entry.accepted = strip_edge;
+                        strip_rx0_order.push_back(entry);
+                        if (rx_tuser[0] && valid_write(rx_tdata[0]) && rx_tdata[0][23:16] == ADDR_DELAY0
+                            && delay_accepted(rx_tdata[0]))
+                            strip_delay0 = int'(rx_tdata[0][7:0]);
+                    end
+                    if (!rx_tuser[b])
+                        strip_rx[b].push_back(beat);
+                end
+                if (tx_tvalid[b] && tx_tready[b] === 1'b1) begin
+                    strip_beat_t beat;
+                    beat.data = tx_tdata[b];
+                    beat.accepted = strip_edge;
+                    beat.delay = 0;
+                    strip_tx[b].push_back(beat);
+                end
+            end
+            strip_take_commands();
+        end
+    end
+
+    // pins, on the falling edge
+    always @(negedge clk) begin
+        longint clock_edge;
+        clock_edge = cycle + 1;
+        if (!rst_n && strip_rst_before) begin
+            strip_reset_fall = clock_edge;
+            strip_reset(clock_edge);
+        end
+        strip_rst_before = rst_n;
+        for (int b = 0; b < BANDS; b++) begin
+            while (strip_trace[b].size() <= clock_edge)
+                strip_trace[b].push_back(strip_pins[b]);
+            if (strip_pins[b].en === 1'b1)
+                strip_cleared[b] = 1'b1;
+            if (frame_pins[b].valid === 1'b1 && frame_pins[b].ready === 1'b1)
+                strip_frame(b, frame_pins[b], clock_edge);
+            while (strip_due[b].size() > 0 && strip_due[b][0].due <= clock_edge) begin
+                if (strip_watch && strip_due[b][0].due < clock_edge)
+                    fail($sformatf("band %0d settings due at edge %0d were scheduled late", b, strip_due[b][0].due));
+                strip_settings[b] = strip_due[b][0].value;
+                void'(strip_due[b].pop_front());
+            end
+            if (strip_watch) begin
+                strip_checked_edges++;
+                if (strip_pins[b].settings !== strip_settings[b])
+                    fail($sformatf("u_band%0d settings %h (shift %0d, beta %0d, adapt %b) at edge %0d, expected %h",
+                                   b, strip_pins[b].settings, strip_pins[b].settings[3:0], strip_pins[b].settings[7:4],
+                                   strip_pins[b].settings[8], clock_edge, strip_settings[b]));
+                if (strip_quiet && rst_n && !strip_at_rest(strip_pins[b]))
+                    fail($sformatf("u_band%0d BIST pins %b at edge %0d, not at rest", b, strip_pins[b], clock_edge));
+            end
+        end
+    end
+
+    // Starts the reference from the registers as the scoreboard knows them.
+    // Everything must be idle.
+    task automatic strip_arm(bit frames, bit quiet);
+        wait_idle();
+        @(negedge clk);
+        strip_rx0_order.delete();
+        strip_delay0 = int'(registers.delay[0][7:0]);
+        for (int b = 0; b < BANDS; b++) begin
+            strip_delay_t delay;
+            strip_due[b].delete();
+            strip_settings[b] = registers.step[b][8:0];
+            strip_delays[b].delete();
+            delay.from = -1;
+            delay.value = int'(registers.delay[b][7:0]);
+            strip_delays[b].push_back(delay);
+            strip_rx[b].delete();
+            strip_tx[b].delete();
+        end
+        strip_frames_on = frames;
+        strip_quiet = quiet;
+        strip_watch = 1'b1;
+    endtask
+
+    task automatic strip_disarm();
+        wait_idle();
+        wait_cycles(BANDS + STRIP_SETTINGS_EDGES + 2);
+        strip_watch = 1'b0;
+        strip_quiet = 1'b0;
+        strip_frames_on = 1'b0;
+    endtask
+
+    // A command into rx0 and the edge in which the decoder takes it
+    task automatic strip_command(logic [31:0] word, output longint taken);
+        int count;
+        longint start;
+        count = strip_takes.size();
+        start = cycle;
+        send_command(word);
+        while (strip_takes.size() == count) begin
+            @(negedge clk);
+            if (cycle - start > 20000) begin
+                fail($sformatf("command 0x%08x never taken", word));
+                taken = -1;
+                return;
+            end
+        end
+        taken = strip_takes[count].taken;
+    endtask
+
+    function automatic logic [31:0] step_word(int band, logic [8:0] value);
+        return command_word(OP_WRITE, ADDR_STEP0 + 8'(4 * band), 16'(value));
+    endfunction
+
+    function automatic logic [31:0] delay_word(int band, int value);
+        return command_word(OP_WRITE, ADDR_DELAY0 + 8'(4 * band), 16'(value));
+    endfunction
+
+    // Configuration writes against the settings pins of every band, edge by
+    // edge, and DELAY against the reference samples of every frame
+    task automatic test_strip_config();
+        longint taken;
+        longint release_edge;
+
+        wait_idle();
+        strip_arm(1'b1, 1'b1);
+
+        // history for the delay checks
+        top_up(20);
+        wait_idle();
+
+        // spaced writes, a different setting on each band
+        for (int round = 0; round < 3; round++)
+            for (int b = 0; b < BANDS; b++) begin
+                strip_command(step_word(b, 9'(next_random())), taken);
+                wait_cycles(pick(1, 300));
+            end
+
+        // back to back, one command every other edge, with writes of the same
+        // band in a row and of bands far apart
+        send_command(step_word(3, 9'h0A5));
+        send_command(step_word(0, 9'h1C9));
+        send_command(step_word(3, 9'h15A));
+        send_command(step_word(3, 9'h15A));
+        send_command(delay_word(1, 2));
+        send_command(step_word(1, 9'h000));
+        send_command(step_word(2, 9'h1FF));
+        send_command(delay_word(2, 6));
+        send_command(step_word(2, 9'h100));
+        send_command(delay_word(3, 1));
+        send_command(step_word(1, 9'h1FF));
+        send_command(delay_word(0, 4));
+        wait_idle();
+        top_up(10);
+        wait_idle();
+
+        // malformed writes change nothing
+        send_command(delay_word(1, 256 - bin_count));
+        send_command(command_word(OP_WRITE, ADDR_STEP0 + 8'd8, 16'h0033, 4'd2));
+        send_command(command_word(4'd3, ADDR_STEP0 + 8'd4, 16'h0077));
+        send_command(command_word(OP_READ, ADDR_STEP0 + 8'd12, 16'h0000));
+        wait_idle();
+        wait_cycles(300);
+
+        // writes of STEP while frames run on every band, rx0's behind its samples
+        set_traffic(100, 100);
+        start_feeding();
+        for (int i = 0; i < 12; i++) begin
+            send_command(step_word(i % BANDS, 9'(next_random())));
+            wait_cycles(pick(20, 250));
+        end
+        stop_feeding();
+        wait_idle();
+
+        // DELAY against a pair of band 1 to 3 accepted a few edges before or
+        // after the take
+        for (int b = 1; b < BANDS; b++) begin
+            bit covered[4];
+            for (int lag = -3; lag <= 7; lag++) begin
+                int value;
+                int offset;
+                int pairs;
+                value = delay_of(b, cycle) == 5 ? 9 : 5;
+                wait_idle();
+                wait_cycles(10);
+                pairs = strip_pairs[b].size();
+                fork
+                    begin
+                        if (lag < 0)
+                            wait_cycles(-lag);
+                        strip_command(delay_word(b, value), taken);
+                    end
+                    begin
+                        if (lag > 0)
+                            wait_cycles(lag);
+                        send_frame(b, next_random(), next_random());
+                    end
+                join
+                wait_idle();
+                if (strip_pairs[b].size() != pairs + 1) begin
+                    fail($sformatf("band %0d: %0d frames at the pins for one pair", b, strip_pairs[b].size() - pairs));
+                    continue;
+                end
+                offset = int'(strip_pairs[b][pairs] - taken);
+                if (offset >= b - 2 && offset <= b + 1)
+                    covered[offset - b + 2] = 1'b1;
+            end
+            foreach (covered[i])
+                if (!covered[i])
+                    fail($sformatf("band %0d: no pair accepted %0d edges after a DELAY write's take", b, b - 2 + i));
+        end
+
+        // Band 0 keeps command order: a sample ahead of the write uses the old
+        // value and one behind it the new, with the partition idle and busy.
+        for (int round = 0; round < 4; round++) begin
+            logic [31:0] word;
+            word = round % 2 == 0 ? delay_word(0, round + 3) : step_word(0, 9'(next_random()));
+            wait_idle();
+            if (round < 2) begin
+                tx_queue[0].push_back(next_random());
+                tx_queue[0].push_back(next_random());
+                wait_cycles(10);
+                send_frame_rx_only(0, next_random());
+                send_command(word);
+                send_frame_rx_only(0, next_random());
+            end else begin
+                send_frame(0, next_random(), next_random());
+                send_frame(0, next_random(), next_random());
+                send_command(word);
+                send_frame(0, next_random(), next_random());
+            end
+            wait_idle();
+        end
+
+        // rst_n with every setting away from its reset value, a write taken in
+        // the first edge after it and pairs of bands 1 to 3 in the same edge
+        for (int b = 0; b < BANDS; b++)
+            if (registers.step[b][8:0] == STEP_RESET[8:0])
+                strip_command(step_word(b, 9'h0E3), taken);
+        wait_idle();
+        wait_cycles(pick(5, 50));
+        fork
+            clk_reset();
+            begin
+                @(negedge rst_n);
+                #(1.0);
+                send_command(step_word(2, 9'h0D4));
+                for (int b = 1; b < BANDS; b++)
+                    send_frame(b, next_random(), next_random());
+            end
+        join
+        wait_cycles(2);
+        release_edge = release_cycle;
+        after_reset();
+        wait_idle();
+        taken = strip_takes.size() == 0 ? -1 : strip_takes[strip_takes.size() - 1].taken;
+        if (taken != release_edge + READY_CYCLES + 1)
+            fail($sformatf("the write queued in reset was taken %0d edges after the release", taken - release_edge));
+        for (int b = 1; b < BANDS; b++)
+            if (strip_frames[b].size() == 0
+                || strip_frames[b][strip_frames[b].size() - 1] != release_edge + READY_CYCLES + STRIP_FRAME_EDGES)
+                fail($sformatf("band %0d: the pair waiting in reset reached the pins %0d edges after the release", b,
+                               strip_frames[b].size() == 0 ? -1 : strip_frames[b][strip_frames[b].size() - 1] - release_edge));
+
+        // trst_n leaves the settings alone
+        u_tap.pulse_trst(TRST_MIN_NS);
+        u_tap.go_idle();
+        top_up(4);
+        wait_idle();
+
+        strip_disarm();
+        note($sformatf("strip_config: %0d commands taken, settings checked at %0d band edges, %0d frames checked at the pins",
+                       strip_takes.size(), strip_checked_edges, strip_checked_frames));
+        if (strip_checked_frames < 100)
+            fail("strip_config: too few frames reached the pins");
+    endtask
+
+    // A clear of the bands in named, taken in taken, at the pins of every
+    // band and at its streams. Bands in busy carry traffic, so their idle
+    // and tready are not judged.
+    function automatic void check_clear_pins(longint takes[$], logic [3:0] named[$], logic [3:0] busy, string what);
+        strip_pins_t rest;
+        longint from;
+        longint to;
+        int wrong;
+
+        rest = strip_rest();
+        from = takes[0] - 10;
+        to = takes[takes.size() - 1] + CLEAR_IDLE_CYCLES + 1;
+        wrong = 0;
+        for (int b = 0; b < BANDS; b++) begin
+            longint taken;
+            longint pulse;
+            taken = -1;
+            foreach (takes[i])
+                if (named[i][b])
+                    taken = takes[i];
+            pulse = taken + STRIP_CLEAR_PULSE;
+            for (longint e = from; e <= to; e++) begin
+                strip_pins_t pins;
+                bit expected_en;
+                bit expected_idle;
+                bit expected_ready;
+                pins = strip_at(b, e);
+                expected_en = taken >= 0 && e == pulse;
+                expected_idle = taken < 0 || e < pulse + STRIP_IDLE_LAG || e >= pulse + 1 + PARTITION_IDLE_CYCLES;
+                expected_ready = taken < 0 || e < taken + CLEAR_READY_FALL || e > taken + CLEAR_IDLE_CYCLES;
+                if (pins.en !== expected_en || {pins.men, pins.wen, pins.ren, pins.port_b, pins.addr, pins.data, pins.clear}
+                    !== {rest.men, rest.wen, rest.ren, rest.port_b, rest.addr, rest.data, rest.clear}
+                    || (!busy[b] && (taken < 0 || e <= pulse + 1 + PARTITION_IDLE_CYCLES) && pins.idle !== expected_idle)
+                    || (!busy[b] && (taken < 0 || e <= taken + CLEAR_IDLE_CYCLES + 1)
+                        && (ready_at(b, e) != expected_ready || ready_at(BANDS + b, e) != expected_ready))) begin
+                    wrong++;
+                    if (wrong <= 8)
+                        fail($sformatf("%s: band %0d at edge %0d (take %0d): en %b men %b idle %b rx/tx ready %b%b, expected en %b idle %b ready %b",
+                                       what, b, e, taken, pins.en, pins.men, pins.idle, ready_at(b, e), ready_at(BANDS + b, e),
+                                       expected_en, expected_idle, expected_ready));
+                end
+            end
+        end
+        if (wrong > 8)
+            fail($sformatf("%s: %0d band edges wrong in all", what, wrong));
+    endfunction
+
+    // One CLEAR from idle, with a pair of every named band accepted after
+    // the take and held in its input stages through the clear
+    task automatic strip_clear_case(logic [3:0] named, logic [3:0] busy, string what);
+        longint taken;
+        int frames[BANDS];
+
+        if (busy == 4'd0)
+            wait_idle();
+        wait_cycles(20);
+        strip_command(command_word(OP_WRITE, ADDR_CLEAR, 16'(named)), taken);
+        for (int b = 0; b < BANDS; b++) begin
+            frames[b] = strip_frames[b].size();
+            if (named[b])
+                send_frame(b, next_random(), next_random());
+        end
+        wait_cycles(CLEAR_IDLE_CYCLES + STRIP_HELD_FRAME + 20);
+        if (busy == 4'd0)
+            wait_idle();
+        check_clear_pins('{taken}, '{named}, busy, what);
+        for (int b = 0; b < BANDS; b++)
+            if (named[b] && (strip_frames[b].size() <= frames[b]
+                             || strip_frames[b][frames[b]] != taken + CLEAR_IDLE_CYCLES + STRIP_HELD_FRAME))
+                fail($sformatf("%s: band %0d's held pair reached the pins %0d edges after the take", what, b,
+                               strip_frames[b].size() <= frames[b] ? -1 : strip_frames[b][frames[b]] - taken));
+    endtask
+
+    // CLEAR of each band alone, of several together and back to back,
+    // against the BIST pins, idle and streams of every band
+    task automatic test_strip_clear();
+        logic [3:0] cases[] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1010, 4'b1111};
+        longint first;
+        longint second;
+
+        wait_idle();
+        for (int b = 0; b < BANDS; b++)
+            write_register(ADDR_DELAY0 + 8'(4 * b), 16'd3);
+        strip_arm(1'b1, 1'b0);
+        top_up(6);
+        wait_idle();
+
+        foreach (cases[i]) begin
+            top_up(5);
+            wait_idle();
+            strip_clear_case(cases[i], 4'd0, $sformatf("clear of bands %b", cases[i]));
+        end
+
+        // two writes in a row, band 3 then band 1
+        top_up(5);
+        wait_idle();
+        wait_cycles(20);
+        send_clear(4'b1000);
+        send_clear(4'b0010);
+        while (strip_takes.size() < 2 || strip_takes[strip_takes.size() - 1].word[15:0] != 16'h0002)
+            @(negedge clk);
+        first = strip_takes[strip_takes.size() - 2].taken;
+        second = strip_takes[strip_takes.size() - 1].taken;
+        if (second != first + 2)
+            fail($sformatf("clears in a row taken %0d edges apart", second - first));
+        wait_cycles(CLEAR_IDLE_CYCLES + 40);
+        wait_idle();
+        check_clear_pins('{first, second}, '{4'b1000, 4'b0010}, 4'd0, "two clears in a row");
+
+        // band 2 while bands 1 and 3 run frames
+        set_traffic(100, 100);
+        feeding = 1'b1;
+        fork
+            while (feeding) begin
+                for (int b = 1; b < BANDS; b += 2)
+                    if (rx_queue[b].size() < 3 && tx_queue[b].size() < 3)
+                        send_frame(b, next_random(), next_random());
+                @(negedge clk);
+            end
+        join_none
+        wait_cycles(500);
+        strip_clear_case(4'b0100, 4'b1011, "clear of band 2 with bands 1 and 3 running");
+        stop_feeding();
+        wait_idle();
+        top_up(3);
+
+        strip_disarm();
+        note($sformatf("strip_clear: settings checked at %0d band edges, %0d frames checked at the pins",
+                       strip_checked_edges, strip_checked_frames));
+    endtask
+
+    // One BIST run against the pins of every band. start is the edge in
+    // which the controller accepted the request, or -1 when traffic hid it,
+    // and first_men band 0's first March edge. With a reset, the strips'
+    // stages stop at reset_fall and everything waits for release.
+    function automatic void check_bist_pins(longint start, longint first_men, longint reset_fall, longint release_edge,
+                                            longint last_edge, string what);
+        strip_pins_t rest;
+        longint en_fall;
+        longint done;
+        int wrong;
+
+        rest = strip_rest();
+        en_fall = first_men + MARCH_CYCLES + 1;
+        done = first_men + RUN_MIN_CYCLES - BIST_FIRST_MEN;
+        wrong = 0;
+        for (int b = 0; b < BANDS; b++)
+            for (longint e = first_men - 40 + b; e <= last_edge; e++) begin
+                strip_pins_t pins;
+                strip_pins_t expected;
+                longint at;
+                bit reset_men;
+                bit reset_strip;
+                bit check_op;
+                bit check_clear;
+                bit check_idle;
+                bit check_ready;
+                bit expected_ready;
+                string text;
+
+                pins = strip_at(b, e);
+                at = e - b;
+                reset_men = reset_fall >= 0 && e >= reset_fall;
+                reset_strip = reset_fall >= 0 && e >= reset_fall + STRIP_RESET_EDGES + b;
+                expected = rest;
+                expected.en = !reset_strip && at >= first_men - 2 && at <= first_men + MARCH_CYCLES;
+                expected.men = !reset_men && at >= first_men && at < first_men + MARCH_CYCLES;
+                check_clear = start >= 0 || at >= first_men - 34;
+                if (start >= 0)
+                    expected.clear = !reset_strip && at > start && at <= first_men - 3;
+                else
+                    expected.clear = !reset_strip && at >= first_men - 34 && at <= first_men - 3;
+                check_op = 1'b1;
+                if (expected.men) begin
+                    expected = march_pins(int'(at - first_men));
+                end else if (!reset_strip && (start < 0 || at > start) && at < done) begin
+                    // the controller's counters run with every MEN low, so only
+                    // the enables and the clear are judged here
+                    check_op = 1'b0;
+                end
+                // Pairs offered in reset and beats held through the run start
+                // frames at once, so idle and tready are judged only up to
+                // their first rise.
+                check_idle = 1'b1;
+                if (reset_men) begin
+                    expected.idle = release_edge >= 0 && e >= release_edge + PARTITION_IDLE_CYCLES;
+                    check_idle = release_edge < 0 || e <= release_edge + READY_CYCLES;
+                end else begin
+                    expected.idle = !(at >= first_men && at < en_fall + PARTITION_IDLE_CYCLES);
+                    if (start < 0 && (at < first_men - 30 || at > en_fall + PARTITION_IDLE_CYCLES))
+                        check_idle = 1'b0;
+                end
+                check_ready = reset_fall < 0 && (start >= 0 || at >= first_men && at < done + BIST_READY_LAG);
+                expected_ready = start >= 0 && at < start + BIST_START_READY || at >= done + BIST_READY_LAG;
+
+                text = "";
+                if ({pins.en, pins.men} !== {expected.en, expected.men} || check_clear && pins.clear !== expected.clear)
+                    text = {text, $sformatf(" en %b men %b clear %b, expected %b %b %b", pins.en, pins.men, pins.clear,
+                                            expected.en, expected.men, expected.clear)};
+                if (check_op && {pins.wen, pins.ren, pins.port_b, pins.addr, pins.data}
+                    !== {expected.wen, expected.ren, expected.port_b, expected.addr, expected.data})
+                    text = {text, $sformatf(" wen %b ren %b port_b %b addr %0d data %b, expected %b %b %b %0d %b", pins.wen,
+                                            pins.ren, pins.port_b, pins.addr, pins.data, expected.wen, expected.ren,
+                                            expected.port_b, expected.addr, expected.data)};
+                if (check_idle && pins.idle !== expected.idle)
+                    text = {text, $sformatf(" bist_idle %b", pins.idle)};
+                if (check_ready && (ready_at(b, e) != expected_ready || ready_at(BANDS + b, e) != expected_ready))
+                    text = {text, $sformatf(" rx/tx tready %b%b", ready_at(b, e), ready_at(BANDS + b, e))};
+                if (text != "") begin
+                    wrong++;
+                    if (wrong <= 8)
+                        fail($sformatf("%s: band %0d at first March edge %s%0d:%s", what, b, e - first_men - b < 0 ? "" : "+",
+                                       e - first_men - b, text));
+                end
+            end
+        if (wrong > 8)
+            fail($sformatf("%s: %0d band edges wrong in all", what, wrong));
+    endfunction
+
+    // first edge from from on with band 0's bist_men high, or -1
+    function automatic longint first_march(longint from, longint to);
+        for (longint e = from; e <= to; e++)
+            if (strip_at(0, e).men === 1'b1)
+                return e;
+        return -1;
+    endfunction
+
+    // A whole run from its start request. From idle the start is seen at
+    // rx0's tready, and the run must take its exact length.
+    task automatic strip_bist_case(logic [15:0] expected_pass, bit from_idle, string what);
+        longint search;
+        longint start;
+        longint first_men;
+
+        search = cycle;
+        bist_run(expected_pass);
+        wait_cycles(200);
+        first_men = first_march(search, cycle);
+        start = from_idle ? low_from(0, search, cycle, 2000) - BIST_START_READY : -1;
+        if (first_men < 0) begin
+            fail($sformatf("%s: bist_men never rose at u_band0", what));
+            return;
+        end
+        if (from_idle && first_men != start + BIST_FIRST_MEN)
+            fail($sformatf("%s: the March reaches u_band0 %0d edges after the start, not %0d", what, first_men - start,
+                           BIST_FIRST_MEN));
+        check_bist_pins(start, first_men, -1, -1, cycle, what);
+        if (from_idle)
+            note($sformatf("%s: March at u_band0 from edge %0d, %0d edges after the start", what, first_men,
+                           first_men - start));
+        else
+            note($sformatf("%s: March at u_band0 from edge %0d", what, first_men));
+    endtask
+
+    // BIST entry, Marches and exit at the pins of every band
+    task automatic test_strip_bist();
+        string names[] = '{"run from idle", "run with a fault in band 3", "run after the failing one", "run with traffic"};
+
+        wait_idle();
+        strip_arm(1'b0, 1'b0);
+        foreach (names[i]) begin
+            logic [15:0] expected;
+            expected = 16'hFFFF;
+            // a stuck bit at the far end of the strip clears only its own pass bit
+            if (i == 1) begin
+                set_fault("RM_IHPSG13_1P_64x64_c2_bm_bist", "u_band3", "u_power_sram", pick(0, 63), pick(0, 63),
+                          next_random() % 2);
+                expected[15] = 1'b0;
+            end
+            // frames in flight lengthen the drain only
+            if (i == 3) begin
+                set_traffic(100, 100);
+                start_feeding();
+                wait_cycles(400);
+            end
+            strip_bist_case(expected, i != 3, names[i]);
+            ec_tb_fault_pkg::active = 1'b0;
+        end
+        stop_feeding();
+        wait_idle();
+        strip_disarm();
+    endtask
+
+    // A module variable, as a wait on an automatic one that a forked process
+    // sets fails in Verilator before the task first runs
+    bit strip_tap_busy = 1'b0;
+
+    // rst_n at an edge of a BIST run, and the clear that follows it
+    task automatic strip_reset_case(int offset, bit from_march, string what);
+        bit done;
+        logic [15:0] pass;
+        longint search;
+        longint start;
+        longint first_men;
+        longint fall;
+        longint release_edge;
+        longint target;
+        longint clears_before[3];
+        int filled;
+        int left;
+        longint taken;
+
+        for (int b = 0; b < BANDS; b++)
+            strip_command(step_word(b, 9'h0E3 ^ 9'(offset + b)), taken);
+        bist_request(1'b0);
+        wait_idle();
+        wait_cycles(20);
+        search = cycle;
+        strip_tap_busy = 1'b1;
+        fork
+            begin
+                bist_request(1'b1);
+                strip_tap_busy = 1'b0;
+            end
+        join_none
+        while (low_from(0, search, cycle, 2) < 0)
+            @(negedge clk);
+        start = low_from(0, search, cycle, 2) - BIST_START_READY;
+        first_men = start + BIST_FIRST_MEN;
+        target = (from_march ? first_men : start) + offset;
+        if (cycle > target - 2)
+            fail($sformatf("%s: the start was seen too late for rst_n at edge %0d", what, target));
+        while (cycle < target - 2)
+            @(negedge clk);
+
+        filled = 0;
+        for (int b = 0; b < BANDS; b++)
+            for (int m = 0; m < 3; m++)
+                for (int w = 0; w < 64; w++)
+                    filled += int'(ec_tb_sp_pkg::image[b][m][w] !== 64'd0);
+        foreach (clears_before[m])
+            clears_before[m] = ec_tb_sp_pkg::clear_writes[m];
+        fork
+            clk_reset();
+            begin
+                @(negedge rst_n);
+                #(1.0);
+                for (int b = 0; b < BANDS; b++)
+                    send_frame(b, next_random(), next_random());
+            end
+        join
+        wait_cycles(2);
+        fall = strip_reset_fall;
+        release_edge = release_cycle;
+        if (fall != target)
+            fail($sformatf("%s: rst_n first low at edge %0d, aimed at %0d", what, fall, target));
+        wait (!strip_tap_busy);
+        while (cycle < release_edge + READY_CYCLES)
+            @(negedge clk);
+
+        // every band's clear writes meet BIST_EN low and reach its macros,
+        // before the pairs offered in reset write theirs
+        for (int m = 0; m < 3; m++)
+            if (ec_tb_sp_pkg::clear_writes[m] - clears_before[m] != 64 * BANDS)
+                fail($sformatf("%s: %0d clear writes of the %s macros after the reset, not %0d", what,
+                               ec_tb_sp_pkg::clear_writes[m] - clears_before[m], m == 0 ? "state" : m == 1 ? "weight" : "power",
+                               64 * BANDS));
+        left = 0;
+        for (int b = 0; b < BANDS; b++)
+            for (int m = 0; m < 3; m++)
+                for (int w = 0; w < 64; w++)
+                    if (ec_tb_sp_pkg::image[b][m][w] !== 64'd0) begin
+                        left++;
+                        if (left <= 4)
+                            fail($sformatf("%s: band %0d macro %0d word %0d holds %h after the clear", what, b, m, w,
+                                           ec_tb_sp_pkg::image[b][m][w]));
+                    end
+
+        after_reset();
+        wait_idle();
+        check_bist_pins(start, first_men, fall, release_edge, cycle, what);
+
+        // reset to ready, and the pairs offered in reset
+        for (int b = 0; b < BANDS; b++) begin
+            longint idle_rise;
+            idle_rise = -1;
+            for (longint e = release_edge; e < release_edge + READY_CYCLES + 5 && idle_rise < 0; e++)
+                if (strip_at(b, e).idle === 1'b1)
+                    idle_rise = e;
+            if (idle_rise != release_edge + PARTITION_IDLE_CYCLES)
+                fail($sformatf("%s: u_band%0d bist_idle first high %0d edges after the release", what, b, idle_rise - release_edge));
+            if (first_ready(b, 1'b1, release_edge, cycle) != release_edge + READY_CYCLES
+                || first_ready(BANDS + b, 1'b1, release_edge, cycle) != release_edge + READY_CYCLES)
+                fail($sformatf("%s: rx%0d and tx%0d first ready %0d and %0d edges after the release", what, b, b,
+                               first_ready(b, 1'b1, release_edge, cycle) - release_edge,
+                               first_ready(BANDS + b, 1'b1, release_edge, cycle) - release_edge));
+            if (strip_frames[b].size() == 0
+                || strip_frames[b][strip_frames[b].size() - 1] != release_edge + READY_CYCLES + STRIP_FRAME_EDGES)
+                fail($sformatf("%s: band %0d's pair offered in reset reached the pins %0d edges after the release", what, b,
+                               strip_frames[b].size() == 0 ? -1 : strip_frames[b][strip_frames[b].size() - 1] - release_edge));
+        end
+
+        bist_status(done, pass);
+        if (done || pass !== 16'd0)
+            fail($sformatf("%s: BISTSTAT %b 0x%04x after the reset", what, done, pass));
+        note($sformatf("%s: rst_n at edge %0d of the run (%s), %0d partition SRAM words not zero before it",
+                       what, fall - (from_march ? first_men : start), from_march ? "from the March" : "from the start", filled));
+        if (from_march && offset > 256 + 128 && offset < 768 && filled != BANDS * 3 * 64)
+            fail($sformatf("%s: only %0d words held ones at the reset", what, filled));
+    endtask
+
+    // rst_n in the drain, the entry, the March and the exit of a BIST run
+    task automatic test_strip_reset_bist();
+        int offsets[] = '{256 + 180, 20, -1, MARCH_CYCLES, MARCH_CYCLES - 2};
+        string names[] = '{"rst_n in the March, every word at one", "rst_n in the drain", "rst_n in the entry",
+                           "rst_n in the exit", "rst_n in the last March edges"};
+
+        wait_idle();
+        strip_arm(1'b1, 1'b0);
+        top_up(4);
+        wait_idle();
+
+        foreach (offsets[i])
+            strip_reset_case(offsets[i], i != 1, names[i]);
+        strip_disarm();
+
+        // a whole run afterwards
+        strip_arm(1'b0, 1'b0);
+        strip_bist_case(16'hFFFF, 1'b1, "run after the resets");
+        strip_disarm();
+    endtask
+
     // Watchdog
     initial begin
         #(WATCHDOG_NS);
@@ -1768,6 +2834,8 @@
         $finish;
     end
 
+    logic [3:0] strip_tests = 4'd0;
+
     initial begin
         startup();
         case (test_name)
@@ -1805,6 +2873,12 @@
             "sp_reset_frame": test_sp_reset_frame();
             "sp_bist_entry": test_sp_bist_entry();
             "sp_bist_words": test_sp_bist_words();
+            // the strip tests run below, alone or all in one run
+            "strip_config": strip_tests = 4'b0001;
+            "strip_clear": strip_tests = 4'b0010;
+            "strip_bist": strip_tests = 4'b0100;
+            "strip_reset_bist": strip_tests = 4'b1000;
+            "strips": strip_tests = 4'b1111;
             // every clear test in one run, since sign-off takes at most 12
             // runs of the bench
             "clear": begin
@@ -1822,6 +2896,18 @@
             end
             default: fail($sformatf("unknown test %s", test_name));
         endcase
+`ifndef EC_TB_STRIP_PROBES
+        if (strip_tests != 0)
+            fail("the strip tests need the partitions' pins: build with +define+EC_TB_STRIP_PROBES");
+`endif
+        if (strip_tests[0])
+            test_strip_config();
+        if (strip_tests[1])
+            test_strip_clear();
+        if (strip_tests[2])
+            test_strip_bist();
+        if (strip_tests[3])
+            test_strip_reset_bist();
         wait_idle();
 
         // every frame's write-backs done, seen by the models of all 12 partition SRAMs

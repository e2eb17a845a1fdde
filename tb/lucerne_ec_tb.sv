// Self-checking top-level testbench of lucerne_ec
module lucerne_ec_tb;

    import ec_model_pkg::*;
    import ec_tb_pkg::*;

    localparam int BANDS = 4;
    localparam int STREAMS = 2 * BANDS;
    localparam int BIST_SEEN_CYCLES = 2500;
    localparam real WATCHDOG_NS = 3.0e6;

    string test_name = "workload";
    real period_ns = 7.142;
    longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;
    int errors = 0;

    // Clock and reset

    logic clk = 1'b0;
    bit clk_hold = 1'b0;
    logic rst_n = 1'b1;

    initial begin
        int seed;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("BENCH clk period %0.3f ns", period_ns);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            random_state = random_state ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
        forever begin
            #(period_ns / 2.0);
            // a held clock stops in its low phase
            if (!clk_hold || clk)
                clk = ~clk;
        end
    end

    // Design

    logic [31:0] rx_tdata[BANDS];
    logic        rx_tuser[BANDS];
    logic        rx_tvalid[BANDS];
    logic        rx_tready[BANDS];
    logic [31:0] tx_tdata[BANDS];
    logic        tx_tvalid[BANDS];
    logic        tx_tready[BANDS];
    logic [31:0] out_tdata[BANDS];
    logic        out_tuser[BANDS];
    logic        out_tvalid[BANDS];
    logic        out_tready[BANDS];

    logic       tck;
    logic       tms;
    logic       tdi;
    logic       tdo;
    logic       tdo_oe;
    logic       trst_n;
    logic       scan_en = 1'b0;
    logic       test_mode = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic [7:0] scan_out;

    lucerne_ec dut (
        .rx0_tvalid  (rx_tvalid[0]),
        .rx0_tdata   (rx_tdata[0]),
        .rx0_tuser   (rx_tuser[0]),
        .rx0_tready  (rx_tready[0]),
        .tx0_tvalid  (tx_tvalid[0]),
        .tx0_tdata   (tx_tdata[0]),
        .tx0_tready  (tx_tready[0]),
        .rx1_tvalid  (rx_tvalid[1]),
        .rx1_tdata   (rx_tdata[1]),
        .rx1_tuser   (rx_tuser[1]),
        .rx1_tready  (rx_tready[1]),
        .tx1_tvalid  (tx_tvalid[1]),
        .tx1_tdata   (tx_tdata[1]),
        .tx1_tready  (tx_tready[1]),
        .rx2_tvalid  (rx_tvalid[2]),
        .rx2_tdata   (rx_tdata[2]),
        .rx2_tuser   (rx_tuser[2]),
        .rx2_tready  (rx_tready[2]),
        .tx2_tvalid  (tx_tvalid[2]),
        .tx2_tdata   (tx_tdata[2]),
        .tx2_tready  (tx_tready[2]),
        .rx3_tvalid  (rx_tvalid[3]),
        .rx3_tdata   (rx_tdata[3]),
        .rx3_tuser   (rx_tuser[3]),
        .rx3_tready  (rx_tready[3]),
        .tx3_tvalid  (tx_tvalid[3]),
        .tx3_tdata   (tx_tdata[3]),
        .tx3_tready  (tx_tready[3]),
        .out0_tvalid (out_tvalid[0]),
        .out0_tdata  (out_tdata[0]),
        .out0_tuser  (out_tuser[0]),
        .out0_tready (out_tready[0]),
        .out1_tvalid (out_tvalid[1]),
        .out1_tdata  (out_tdata[1]),
        .out1_tuser  (out_tuser[1]),
        .out1_tready (out_tready[1]),
        .out2_tvalid (out_tvalid[2]),
        .out2_tdata  (out_tdata[2]),
        .out2_tuser  (out_tuser[2]),
        .out2_tready (out_tready[2]),
        .out3_tvalid (out_tvalid[3]),
        .out3_tdata  (out_tdata[3]),
        .out3_tuser  (out_tuser[3]),
        .out3_tready (out_tready[3]),
        .clk         (clk),
        .rst_n       (rst_n),
        .tck         (tck),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .tdo_oe      (tdo_oe),
        .trst_n      (trst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    ec_tb_tap u_tap (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo),
        .tdo_oe (tdo_oe)
    );

    // Randomness and error reporting

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    function automatic bit chance(int percent);
        return (next_random() % 100) < percent;
    endfunction

    function automatic int pick(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    longint cycle = 0;

    // Result mismatches are reported for the first few frames of a band only
    int mismatches[4] = '{0, 0, 0, 0};

    int reported = 0;

    function automatic void fail(string text);
        errors++;
        reported++;
        if (reported <= 200)
            $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, text);
    endfunction

    function automatic void fail_result(int band, string text);
        mismatches[band]++;
        if (mismatches[band] <= 5)
            fail(text);
        else
            errors++;
    endfunction

    function automatic void note(string text);
        $display("BENCH %s cycle %0d: %s", test_name, cycle, text);
    endfunction

    // Sources and sinks

    typedef struct {
        logic [31:0] data;
        logic user;
    } beat_t;

    beat_t rx_queue[BANDS][$];
    logic [31:0] tx_queue[BANDS][$];
    int rx_valid_percent[BANDS];
    int tx_valid_percent[BANDS];
    int out_ready_percent[BANDS];
    bit out_stop[BANDS];
    bit rx_taken[BANDS];
    bit tx_taken[BANDS];

    initial begin
        for (int b = 0; b < BANDS; b++) begin
            rx_tvalid[b] = 1'b0;
            tx_tvalid[b] = 1'b0;
            out_tready[b] = 1'b0;
            rx_tdata[b] = '0;
            rx_tuser[b] = 1'b0;
            tx_tdata[b] = '0;
            rx_valid_percent[b] = 100;
            tx_valid_percent[b] = 100;
            out_ready_percent[b] = 100;
            out_stop[b] = 1'b0;
            rx_taken[b] = 1'b0;
            tx_taken[b] = 1'b0;
        end
    end

    // Inputs change on the falling edge, away from the sampling edge. A beat
    // once offered stays offered until it is taken, in reset too.
    always @(negedge clk) begin
        for (int b = 0; b < BANDS; b++) begin
            if (rx_taken[b]) begin
                void'(rx_queue[b].pop_front());
                rx_taken[b] = 1'b0;
                rx_tvalid[b] = 1'b0;
            end
            if (rx_queue[b].size() == 0)
                rx_tvalid[b] = 1'b0;
            else if (!rx_tvalid[b] && chance(rx_valid_percent[b]))
                rx_tvalid[b] = 1'b1;
            rx_tdata[b] = rx_tvalid[b] ? rx_queue[b][0].data : next_random();
            rx_tuser[b] = rx_tvalid[b] ? rx_queue[b][0].user : next_random() % 2;

            if (tx_taken[b]) begin
                void'(tx_queue[b].pop_front());
                tx_taken[b] = 1'b0;
                tx_tvalid[b] = 1'b0;
            end
            if (tx_queue[b].size() == 0)
                tx_tvalid[b] = 1'b0;
            else if (!tx_tvalid[b] && chance(tx_valid_percent[b]))
                tx_tvalid[b] = 1'b1;
            tx_tdata[b] = tx_tvalid[b] ? tx_queue[b][0] : next_random();

            out_tready[b] = !out_stop[b] && chance(out_ready_percent[b]);
        end
    end

    // Scoreboard state

    typedef struct {
        logic [31:0] command;
        logic [31:0] word;
        int band;
        bit is_delay;
        int write_index;
        bit learn_bins;
    } expected_reply_t;

    typedef struct {
        logic [31:0] data;
        longint cycle;
        int delay_index;
        int step_index;
    } accepted_beat_t;

    int bin_count = 0;
    ec_tb_registers registers;
    ec_tb_band_checker band_check[BANDS];
    expected_reply_t expected_replies[$];
    accepted_beat_t rx_accepted[BANDS][$];
    accepted_beat_t tx_accepted[BANDS][$];
    longint pair_cycles[BANDS][$];
    logic [31:0] results[BANDS][$];
    int replies_seen = 0;
    longint progress = 0;

    // Reset and BIST observation
    bit in_reset = 1'b1;
    longint release_cycle = -1;
    bit ready_seen[STREAMS];
    bit bist_forbidden = 1'b0;
    int bist_seen = 0;
    int low_run = 0;
    longint bist_end_cycle = -1;
    bit first_offer_missed = 1'b0;
    longint first_ready_cycle = -1;

    bit out_held[BANDS];
    logic [31:0] out_held_data[BANDS];
    logic out_held_user[BANDS];

    function automatic logic stream_ready(int stream);
        return stream < BANDS ? rx_tready[stream] : tx_tready[stream - BANDS];
    endfunction

    function automatic logic stream_valid(int stream);
        return stream < BANDS ? rx_tvalid[stream] : tx_tvalid[stream - BANDS];
    endfunction

    function automatic bit stream_queued(int stream);
        return stream < BANDS ? rx_queue[stream].size() != 0 : tx_queue[stream - BANDS].size() != 0;
    endfunction

    function automatic void accept_command(logic [31:0] word);
        expected_reply_t expected;
        expected.command = word;
        expected.word = '0;
        expected.band = -1;
        expected.is_delay = 1'b0;
        expected.write_index = 0;
        expected.learn_bins = 1'b0;
        if (registers == null) begin
            if (word !== command_word(OP_READ, ADDR_BINS, 16'd0))
                fail($sformatf("command 0x%08x before BINS is known", word));
            expected.learn_bins = 1'b1;
        end else begin
            expected.word = registers.execute(word);
            if (registers.written_band >= 0) begin
                expected.band = registers.written_band;
                expected.is_delay = registers.written_delay;
                expected.write_index = band_check[expected.band].note_write(expected.is_delay, registers.written_value(), cycle);
            end
        end
        expected_replies.push_back(expected);
    endfunction

    function automatic void check_reply(logic [31:0] word);
        expected_reply_t expected;
        replies_seen++;
        if (expected_replies.size() == 0) begin
            fail($sformatf("reply 0x%08x on out0 with no command waiting", word));
            return;
        end
        expected = expected_replies.pop_front();
        if (expected.learn_bins) begin
            if (word[31:16] !== {REPLY_READ, 4'd0, ADDR_BINS} || word[15:0] < MIN_BINS || word[15:0] > MAX_BINS) begin
                fail($sformatf("BINS read gave 0x%08x", word));
                return;
            end
            bin_count = int'(word[15:0]);
            registers = new(bin_count);
            for (int b = 0; b < BANDS; b++)
                band_check[b] = new(b, bin_count);
            return;
        end
        if (word !== expected.word)
            fail($sformatf("reply to 0x%08x: expected 0x%08x, got 0x%08x", expected.command, expected.word, word));
        if (expected.band >= 0)
            band_check[expected.band].note_reply(expected.is_delay, expected.write_index, cycle);
    endfunction

    function automatic void check_output(int band);
        if ($isunknown({out_tdata[band], out_tuser[band]})) begin
            fail($sformatf("out%0d carries unknown bits: %b %h", band, out_tuser[band], out_tdata[band]));
            return;
        end
        if (out_tuser[band]) begin
            if (band != 0)
                fail($sformatf("out%0d beat flagged as a reply", band));
            else
                check_reply(out_tdata[0]);
            return;
        end
        results[band].push_back(out_tdata[band]);
        if (band_check[band] == null)
            fail($sformatf("out%0d result 0x%08x before any frame", band, out_tdata[band]));
        else if (!band_check[band].check_result(out_tdata[band], cycle))
            fail_result(band, band_check[band].message);
    endfunction

    // Monitor on the rising edge
    always @(posedge clk) begin
        cycle++;
        // From a random start a reset that is low from the first edge acts
        // only on a clock edge in simulation, so the first edges are not judged.
        if (!rst_n && cycle <= 2) begin
            in_reset = 1'b1;
        end else if (!rst_n) begin
            for (int s = 0; s < STREAMS; s++)
                if (stream_ready(s) !== 1'b0)
                    fail($sformatf("%s%0d_tready is %b during rst_n", s < BANDS ? "rx" : "tx", s % BANDS, stream_ready(s)));
            for (int b = 0; b < BANDS; b++) begin
                if (out_tvalid[b] !== 1'b0)
                    fail($sformatf("out%0d_tvalid is %b during rst_n", b, out_tvalid[b]));
                out_held[b] = 1'b0;
            end
            in_reset = 1'b1;
            low_run = 0;
        end else begin
            bit all_low;

            if (in_reset) begin
                in_reset = 1'b0;
                release_cycle = cycle;
                first_ready_cycle = -1;
                foreach (ready_seen[s])
                    ready_seen[s] = 1'b0;
            end

            all_low = 1'b1;
            for (int s = 0; s < STREAMS; s++)
                if (stream_ready(s) !== 1'b0)
                    all_low = 1'b0;

            // A long stretch with every input closed is taken as a BIST run.
            if (all_low) begin
                low_run++;
                if (low_run == BIST_SEEN_CYCLES) begin
                    bist_seen++;
                    if (bist_forbidden)
                        fail("a memory BIST run started");
                    for (int b = 0; b < BANDS; b++)
                        if (band_check[b] != null)
                            band_check[b].note_bist();
                end
            end else begin
                if (low_run >= BIST_SEEN_CYCLES) begin
                    if (low_run < MARCH_CYCLES + CLEAR_CYCLES)
                        fail($sformatf("inputs closed for only %0d cycles around a BIST run", low_run));
                    bist_end_cycle = cycle;
                    foreach (ready_seen[s])
                        ready_seen[s] = 1'b0;
                end
                low_run = 0;
            end

            // reset and clear rules
            for (int s = 0; s < STREAMS; s++) begin
                if (stream_ready(s) === 1'b1) begin
                    if (!ready_seen[s] && !stream_valid(s) && stream_queued(s))
                        first_offer_missed = 1'b1;
                    if (first_ready_cycle < 0) begin
                        first_ready_cycle = cycle;
                        if (release_cycle >= 0 && cycle - release_cycle != READY_CYCLES)
                            fail($sformatf("first tready %0d cycles after reset, not %0d", cycle - release_cycle,
                                           READY_CYCLES));
                    end
                    ready_seen[s] = 1'b1;
                end else if (stream_ready(s) !== 1'b0) begin
                    fail($sformatf("%s%0d_tready is unknown", s < BANDS ? "rx" : "tx", s % BANDS));
                end
            end
            if (release_cycle >= 0 && cycle - release_cycle < CLEAR_CYCLES && !all_low)
                fail($sformatf("a tready is high %0d cycles after reset, inside the memory clear", cycle - release_cycle));
            if (release_cycle >= 0 && cycle - release_cycle == READY_BOUND_CYCLES)
                for (int s = 0; s < STREAMS; s++)
                    if (!ready_seen[s])
                        fail($sformatf("%s%0d_tready not high within %0d cycles of reset", s < BANDS ? "rx" : "tx",
                                       s % BANDS, READY_BOUND_CYCLES));
            if (release_cycle >= 0 && cycle - release_cycle == 2)
                ec_tb_fault_pkg::check_men_rule = 1'b1;

            // input handshakes
            for (int b = 0; b < BANDS; b++) begin
                if (rx_tvalid[b] && rx_tready[b] === 1'b1) begin
                    rx_taken[b] = 1'b1;
                    progress++;
                    if (rx_tuser[b]) begin
                        if (b == 0)
                            accept_command(rx_tdata[0]);
                        else if (registers != null)
                            registers.stray_beat(b);
                    end else begin
                        accepted_beat_t beat;
                        beat.data = rx_tdata[b];
                        beat.cycle = cycle;
                        beat.delay_index = (b == 0 && band_check[0] != null) ? band_check[0].latest_delay() : -1;
                        beat.step_index = (b == 0 && band_check[0] != null) ? band_check[0].latest_step() : -1;
                        rx_accepted[b].push_back(beat);
                    end
                end
                if (tx_tvalid[b] && tx_tready[b] === 1'b1) begin
                    accepted_beat_t beat;
                    tx_taken[b] = 1'b1;
                    progress++;
                    beat.data = tx_tdata[b];
                    beat.cycle = cycle;
                    beat.delay_index = -1;
                    beat.step_index = -1;
                    tx_accepted[b].push_back(beat);
                end
                while (rx_accepted[b].size() > 0 && tx_accepted[b].size() > 0) begin
                    accepted_beat_t received;
                    accepted_beat_t transmitted;
                    ec_tb_frame_t frame;
                    received = rx_accepted[b].pop_front();
                    transmitted = tx_accepted[b].pop_front();
                    frame.received = received.data;
                    frame.transmitted = transmitted.data;
                    frame.rx_cycle = received.cycle;
                    frame.tx_cycle = transmitted.cycle;
                    frame.delay_exact = received.delay_index;
                    frame.step_exact = received.step_index;
                    frame.era_low = 0;
                    frame.test_mode = test_mode;
                    pair_cycles[b].push_back(cycle);
                    if (band_check[b] == null)
                        fail($sformatf("band %0d frame accepted before BINS is known", b));
                    else
                        band_check[b].add_frame(frame);
                end
            end

            // outputs
            for (int b = 0; b < BANDS; b++) begin
                if (out_held[b] && (out_tvalid[b] !== 1'b1 || out_tdata[b] !== out_held_data[b] || out_tuser[b] !== out_held_user[b]))
                    fail($sformatf("out%0d changed while stalled: valid %b, 0x%08x after 0x%08x", b, out_tvalid[b],
                                   out_tdata[b], out_held_data[b]));
                if (out_tvalid[b] === 1'b1 && out_tready[b]) begin
                    progress++;
                    check_output(b);
                end
                else if (out_tvalid[b] !== 1'b0 && out_tvalid[b] !== 1'b1)
                    fail($sformatf("out%0d_tvalid is unknown", b));
                out_held[b] = out_tvalid[b] === 1'b1 && !out_tready[b];
                out_held_data[b] = out_tdata[b];
                out_held_user[b] = out_tuser[b];
            end
        end
    end

    // Beats, frames and replies in flight are lost at rst_n. The SRAM access
    // rule is off until the release, since the reset may cut an access short.
    always @(negedge rst_n) begin
        in_reset = 1'b1;
        ec_tb_fault_pkg::check_men_rule = 1'b0;
        expected_replies.delete();
        for (int b = 0; b < BANDS; b++) begin
            rx_accepted[b].delete();
            tx_accepted[b].delete();
            if (band_check[b] != null)
                band_check[b].reset();
        end
        if (registers != null)
            registers.reset();
    end

    // Stimulus

    task automatic send_frame(int band, logic [31:0] received, logic [31:0] transmitted);
        beat_t beat;
        beat.data = received;
        beat.user = 1'b0;
        rx_queue[band].push_back(beat);
        tx_queue[band].push_back(transmitted);
    endtask

    task automatic send_frame_rx_only(int band, logic [31:0] received);
        beat_t beat;
        beat.data = received;
        beat.user = 1'b0;
        rx_queue[band].push_back(beat);
    endtask

    task automatic send_command(logic [31:0] word);
        beat_t beat;
        beat.data = word;
        beat.user = 1'b1;
        rx_queue[0].push_back(beat);
    endtask

    task automatic send_stray(int band, logic [31:0] word);
        beat_t beat;
        beat.data = word;
        beat.user = 1'b1;
        rx_queue[band].push_back(beat);
    endtask

    task automatic set_traffic(int valid_percent, int ready_percent);
        for (int b = 0; b < BANDS; b++) begin
            rx_valid_percent[b] = valid_percent;
            tx_valid_percent[b] = valid_percent;
            out_ready_percent[b] = ready_percent;
        end
    endtask

    function automatic bit all_idle();
        for (int b = 0; b < BANDS; b++) begin
            if (rx_queue[b].size() != 0 || tx_queue[b].size() != 0 || rx_accepted[b].size() != 0 || tx_accepted[b].size() != 0)
                return 1'b0;
            if (band_check[b] != null && !band_check[b].idle())
                return 1'b0;
        end
        return expected_replies.size() == 0;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // Waits for every beat, frame and reply, and gives up after a stretch
    // with no transfer at all.
    task automatic wait_idle(int limit = 8000);
        longint last_progress;
        longint last_cycle;
        last_progress = progress;
        last_cycle = cycle;
        while (!all_idle()) begin
            @(negedge clk);
            if (progress != last_progress) begin
                last_progress = progress;
                last_cycle = cycle;
            end
            if (cycle - last_cycle > limit) begin
                fail($sformatf("no transfer for %0d cycles: rx0 queue %0d, tx0 queue %0d, replies due %0d, frames due %0d %0d %0d %0d",
                               limit, rx_queue[0].size(), tx_queue[0].size(), expected_replies.size(),
                               band_check[0] == null ? -1 : band_check[0].pending.size(),
                               band_check[1] == null ? -1 : band_check[1].pending.size(),
                               band_check[2] == null ? -1 : band_check[2].pending.size(),
                               band_check[3] == null ? -1 : band_check[3].pending.size()));
                return;
            end
        end
    endtask

    // Commands that wait for their reply
    task automatic command(logic [31:0] word);
        send_command(word);
        wait_idle();
    endtask

    task automatic write_register(logic [7:0] address, logic [15:0] data);
        command(command_word(OP_WRITE, address, data));
    endtask

    task automatic read_register(logic [7:0] address);
        command(command_word(OP_READ, address, 16'd0));
    endtask

    // Background traffic on every band
    bit feeding = 1'b0;

    task automatic start_feeding();
        feeding = 1'b1;
        fork
            while (feeding) begin
                for (int b = 0; b < BANDS; b++)
                    if (rx_queue[b].size() < 3 && tx_queue[b].size() < 3)
                        send_frame(b, next_random(), next_random());
                @(negedge clk);
            end
        join_none
    endtask

    task automatic stop_feeding();
        feeding = 1'b0;
        @(negedge clk);
    endtask

    // Echo path, 0.5 at lag_a and -0.25+0.125j at lag_b past the bulk delay
    localparam int ECHO_DELAY = 16;
    logic [31:0] echo_sent[BANDS][$];

    function automatic logic [31:0] echo_of(int band, logic [31:0] transmitted, int delay, int lag_a, int lag_b);
        longint echo_i;
        longint echo_q;
        echo_sent[band].push_front(transmitted);
        if (echo_sent[band].size() > 256)
            void'(echo_sent[band].pop_back());
        echo_i = 0;
        echo_q = 0;
        if (echo_sent[band].size() > delay + lag_a) begin
            echo_i += 8192 * part_i(echo_sent[band][delay + lag_a]);
            echo_q += 8192 * part_q(echo_sent[band][delay + lag_a]);
        end
        if (echo_sent[band].size() > delay + lag_b) begin
            echo_i += -4096 * part_i(echo_sent[band][delay + lag_b]) - 2048 * part_q(echo_sent[band][delay + lag_b]);
            echo_q += -4096 * part_q(echo_sent[band][delay + lag_b]) + 2048 * part_i(echo_sent[band][delay + lag_b]);
        end
        return pack(saturate(rnd(echo_i, 14), 16), saturate(rnd(echo_q, 14), 16));
    endfunction

    // TAP access

    task automatic tap_instruction(logic [3:0] code);
        logic [3:0] captured;
        u_tap.shift_ir(code, captured);
        if (captured !== IR_CAPTURE)
            fail($sformatf("Capture-IR gave %b", captured));
    endtask

    task automatic tap_data(logic [63:0] data_in, int length, output logic [63:0] data_out);
        u_tap.shift_dr(data_in, length, data_out);
    endtask

    realtime bist_start_time = 0.0;

    task automatic bist_request(bit level);
        logic [63:0] captured;
        tap_instruction(IR_BISTCTRL);
        tap_data(64'(level), 1, captured);
        if (level)
            bist_start_time = u_tap.last_update_dr;
    endtask

    task automatic bist_status(output bit done, output logic [15:0] pass);
        logic [63:0] captured;
        tap_instruction(IR_BISTSTAT);
        tap_data(64'h1_ffff & next_random(), 17, captured);
        if ($isunknown(captured[16:0]))
            fail($sformatf("BISTSTAT has unknown bits: %b", captured[16:0]));
        done = captured[16];
        pass = captured[15:0];
    endtask

    // One BIST run from a start request: done must read 0 until the run and
    // its clear can have finished, then the pass bits must match.
    task automatic bist_run(logic [15:0] expected_pass, int limit_us = 80);
        bit done;
        logic [15:0] pass;
        logic [15:0] again;
        int seen_before;
        realtime shortest;

        seen_before = bist_seen;
        bist_request(1'b0);
        bist_request(1'b1);
        shortest = RUN_MIN_CYCLES * period_ns;
        bist_status(done, pass);
        if (done)
            fail($sformatf("BISTSTAT shows done %0.0f ns after the start request", $realtime - bist_start_time));
        while (!done) begin
            #(2000.0);
            bist_status(done, pass);
            if (done && $realtime - bist_start_time < shortest)
                fail($sformatf("BISTSTAT shows done %0.0f ns after the start, before a run can finish", $realtime - bist_start_time));
            if ($realtime - bist_start_time > limit_us * 1000.0) begin
                fail("BIST done never rose");
                return;
            end
        end
        if (pass !== expected_pass)
            fail($sformatf("BIST pass bits 0x%04x, expected 0x%04x", pass, expected_pass));
        bist_status(done, again);
        if (!done || again !== pass)
            fail($sformatf("BISTSTAT moved while done: %b 0x%04x after 0x%04x", done, again, pass));
        if (bist_seen != seen_before + 1)
            fail($sformatf("%0d input stretches closed for a BIST run, expected 1", bist_seen - seen_before));
    endtask

    // Resets away from the clock edges

    // A beat taken before the reset has lost its partner, so the queues are
    // evened out again to keep rx and tx beats paired as sent. With
    // clock_stopped the reset comes and goes while clk stands still, as at
    // power-up.
    task automatic clk_reset(real length_ns = RST_MIN_NS, bit clock_stopped = 1'b0);
        @(posedge clk);
        #(period_ns * 0.3);
        if (clock_stopped) begin
            clk_hold = 1'b1;
            #(period_ns);
        end
        rst_n = 1'b0;
        for (int b = 0; b < BANDS; b++) begin
            int samples;
            int transmits;
            samples = 0;
            for (int i = int'(rx_taken[b]); i < rx_queue[b].size(); i++)
                samples += int'(!rx_queue[b][i].user);
            transmits = tx_queue[b].size() - int'(tx_taken[b]);
            for (int extra = samples; extra < transmits; extra++)
                send_frame_rx_only(b, next_random());
            for (int extra = transmits; extra < samples; extra++)
                tx_queue[b].push_back(next_random());
        end
        #(length_ns);
        rst_n = 1'b1;
        if (clock_stopped) begin
            #(period_ns);
            clk_hold = 1'b0;
        end
    endtask

    task automatic after_reset();
        wait_cycles(READY_BOUND_CYCLES + 4);
        if (first_offer_missed)
            fail("a beat was not offered in the first cycle after tready rose");
    endtask

    task automatic learn_bins();
        longint start;
        send_command(command_word(OP_READ, ADDR_BINS, 16'd0));
        start = cycle;
        while (registers == null) begin
            @(negedge clk);
            if (cycle - start > 5000) begin
                fail("no reply to the BINS read");
                $display("BENCH FAIL");
                $finish;
            end
        end
        note($sformatf("BINS %0d", bin_count));
        read_register(ADDR_ID);
    endtask

    task automatic startup();
        #1;
        rst_n = 1'b0;
        #(RST_MIN_NS);
        @(negedge clk);
        u_tap.checks_on = 1'b1;
        u_tap.trst_n = 1'b1;
        #(period_ns * 0.2);
        rst_n = 1'b1;
        u_tap.go_idle();
        learn_bins();
    endtask

    // Results since a mark
    int result_mark[BANDS];

    function automatic void mark_results();
        for (int b = 0; b < BANDS; b++)
            result_mark[b] = results[b].size();
    endfunction

    function automatic real erle_db(int band, logic [31:0] sent[$], int last);
        real echo_energy;
        real residual_energy;
        echo_energy = 0.0;
        residual_energy = 0.0;
        for (int n = sent.size() - last; n < sent.size(); n++) begin
            echo_energy += real'(part_i(sent[n])) ** 2 + real'(part_q(sent[n])) ** 2;
            residual_energy += real'(part_i(results[band][result_mark[band] + n])) ** 2
                               + real'(part_q(results[band][result_mark[band] + n])) ** 2;
        end
        return 10.0 * $log10(echo_energy / (residual_energy + 1.0));
    endfunction


    // Sustained peak load
    task automatic test_workload();
        localparam int FRAMES = 300;
        localparam int SETTLED = 10;
        real worst;

        set_traffic(100, 100);
        for (int n = 0; n < FRAMES; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, next_random(), next_random());
        wait_idle();

        worst = 0.0;
        for (int b = 0; b < BANDS; b++) begin
            real mean;
            int count;
            count = pair_cycles[b].size() - 1 - SETTLED;
            if (count < 1) begin
                fail($sformatf("band %0d took %0d pairs", b, pair_cycles[b].size()));
                continue;
            end
            for (int i = SETTLED + 1; i < pair_cycles[b].size(); i++)
                if (pair_cycles[b][i] - pair_cycles[b][i - 1] != bin_count + 6)
                    fail($sformatf("band %0d pairs %0d and %0d are %0d cycles apart, not BINS+6", b, i - 1, i,
                                   pair_cycles[b][i] - pair_cycles[b][i - 1]));
            mean = real'(pair_cycles[b][pair_cycles[b].size() - 1] - pair_cycles[b][SETTLED]) / count;
            note($sformatf("band %0d: %0.2f cycles per frame over %0d frames", b, mean, count));
            if (mean > worst)
                worst = mean;
        end
        $display("FIGURE bins %0d", bin_count);
        $display("FIGURE frame_cycles %0.2f", worst);
    endtask

    // Echo cancellation
    task automatic test_cancel();
        localparam int FRAMES = 1000;
        localparam int MEASURED = 256;
        localparam real MIN_ERLE_DB = 6.0;
        logic [31:0] sent[BANDS][$];

        for (int b = 0; b < BANDS; b++) begin
            write_register(ADDR_DELAY0 + 8'(4 * b), 16'(ECHO_DELAY));
            write_register(ADDR_STEP0 + 8'(4 * b), 16'h0140);
        end
        mark_results();
        for (int n = 0; n < FRAMES; n++)
            for (int b = 0; b < BANDS; b++) begin
                logic [31:0] transmitted;
                logic [31:0] echo;
                transmitted = next_random();
                echo = echo_of(b, transmitted, ECHO_DELAY, 3, 10);
                sent[b].push_back(echo);
                send_frame(b, echo, transmitted);
            end
        wait_idle();

        for (int b = 0; b < BANDS; b++) begin
            real erle;
            if (results[b].size() - result_mark[b] != FRAMES) begin
                fail($sformatf("band %0d gave %0d results for %0d frames", b, results[b].size() - result_mark[b], FRAMES));
                continue;
            end
            erle = erle_db(b, sent[b], MEASURED);
            note($sformatf("band %0d ERLE %0.1f dB after %0d frames (last %0d), D %0d, STEP 0x140",
                           b, erle, FRAMES, MEASURED, ECHO_DELAY));
            if (erle < MIN_ERLE_DB)
                fail($sformatf("band %0d ERLE %0.1f dB is below %0.1f dB", b, erle, MIN_ERLE_DB));
        end
    endtask

    // Configuration
    task automatic test_config();
        logic [7:0] unmapped[] = '{8'h03, 8'h04, 8'h0F, 8'h12, 8'h13, 8'h16, 8'h1E, 8'h1F, 8'h20, 8'h40, 8'h80, 8'hFF};
        int replies_before;
        int results_before;

        // reset values
        read_register(ADDR_ID);
        read_register(ADDR_BINS);
        read_register(ADDR_STATUS);
        for (int b = 0; b < BANDS; b++) begin
            read_register(ADDR_DELAY0 + 8'(4 * b));
            read_register(ADDR_STEP0 + 8'(4 * b));
        end

        // writes and read-back
        for (int b = 0; b < BANDS; b++) begin
            write_register(ADDR_DELAY0 + 8'(4 * b), 16'((37 * b + 11) % (256 - bin_count)));
            write_register(ADDR_STEP0 + 8'(4 * b), 16'hFE00 | 16'(next_random() % 512));
        end
        write_register(ADDR_DELAY0, 16'(255 - bin_count));
        for (int b = 0; b < BANDS; b++) begin
            read_register(ADDR_DELAY0 + 8'(4 * b));
            read_register(ADDR_STEP0 + 8'(4 * b));
        end

        // malformed commands
        write_register(ADDR_DELAY0 + 8'd4, 16'(256 - bin_count));
        write_register(ADDR_DELAY0 + 8'd4, 16'd255);
        write_register(ADDR_DELAY0 + 8'd4, 16'h0100);
        write_register(ADDR_DELAY0 + 8'd4, 16'hFFFF);
        for (int opcode = 0; opcode < 16; opcode++)
            if (opcode != OP_WRITE && opcode != OP_READ)
                command(command_word(4'(opcode), ADDR_STEP0, 16'h0033));
        for (int reserved = 1; reserved < 16; reserved += 7) begin
            command(command_word(OP_WRITE, ADDR_STEP0, 16'h0033, 4'(reserved)));
            command(command_word(OP_READ, ADDR_ID, 16'h0000, 4'(reserved)));
        end
        foreach (unmapped[i]) begin
            command(command_word(OP_READ, unmapped[i], 16'h0000));
            command(command_word(OP_WRITE, unmapped[i], 16'h0001));
        end
        write_register(ADDR_ID, 16'h1234);
        write_register(ADDR_BINS, 16'd64);
        read_register(ADDR_ID);
        read_register(ADDR_BINS);
        for (int b = 0; b < BANDS; b++) begin
            read_register(ADDR_DELAY0 + 8'(4 * b));
            read_register(ADDR_STEP0 + 8'(4 * b));
        end

        // back-to-back commands
        for (int i = 0; i < 24; i++)
            send_command(command_word(i % 3 == 0 ? OP_WRITE : OP_READ, ADDR_STEP0 + 8'(4 * (i % 4)), 16'(next_random() % 512)));
        wait_idle();

        // stray flagged beats
        write_register(ADDR_STATUS, 16'hFFFF);
        set_traffic(80, 90);
        for (int n = 0; n < 20; n++)
            for (int b = 0; b < BANDS; b++) begin
                if (b == 1 && n == 5 || b == 2 && n == 7 || b == 3 && (n == 9 || n == 10))
                    send_stray(b, next_random());
                send_frame(b, next_random(), next_random());
            end
        wait_idle();
        wait_cycles(20);
        read_register(ADDR_STATUS);
        write_register(ADDR_STATUS, 16'h0004);
        read_register(ADDR_STATUS);
        write_register(ADDR_STATUS, 16'hFFFF);
        read_register(ADDR_STATUS);

        // writes while frames run
        set_traffic(90, 90);
        for (int n = 0; n < 120; n++) begin
            for (int b = 0; b < BANDS; b++)
                send_frame(b, next_random(), next_random());
            if (n == 30)
                send_command(command_word(OP_WRITE, ADDR_STEP0, 16'h0131));
            if (n == 50)
                send_command(command_word(OP_WRITE, ADDR_DELAY0, 16'd3));
            if (n == 60)
                send_command(command_word(OP_WRITE, ADDR_STEP0 + 8'd8, 16'h0153));
            if (n == 90)
                send_command(command_word(OP_WRITE, ADDR_DELAY0 + 8'd12, 16'd9));
            if (n == 100)
                send_command(command_word(OP_WRITE, ADDR_STEP0 + 8'd4, 16'h0000));
        end
        wait_idle();

        // reply and sample both waiting
        set_traffic(100, 100);
        out_stop[0] = 1'b1;
        send_frame(0, next_random(), next_random());
        send_command(command_word(OP_READ, ADDR_ID, 16'd0));
        wait_cycles(300);
        if (out_tvalid[0] !== 1'b1)
            fail("nothing waits on out0 with a sample and a reply due");
        replies_before = replies_seen;
        results_before = results[0].size();
        out_stop[0] = 1'b0;
        wait_cycles(40);
        if (replies_seen != replies_before + 1 || results[0].size() != results_before + 1)
            fail($sformatf("after out0 opened: %0d replies and %0d results, expected one each",
                           replies_seen - replies_before, results[0].size() - results_before));
        wait_idle();

        // command behind an unpaired sample
        begin
            beat_t sample;
            sample.data = next_random();
            sample.user = 1'b0;
            rx_queue[0].push_back(sample);
            send_command(command_word(OP_WRITE, ADDR_STEP0, 16'h0125));
            replies_before = replies_seen;
            wait_cycles(300);
            if (replies_seen != replies_before)
                fail("a command ran before the rx0 sample ahead of it was paired");
            tx_queue[0].push_back(next_random());
            for (int n = 0; n < 4; n++)
                send_frame(0, next_random(), next_random());
            wait_idle();
        end
    endtask

    // Stalls and backpressure
    task automatic test_stalls();
        int count_before[BANDS];

        for (int b = 0; b < BANDS; b++) begin
            rx_valid_percent[b] = pick(20, 95);
            tx_valid_percent[b] = pick(20, 95);
            out_ready_percent[b] = pick(25, 95);
        end
        for (int n = 0; n < 150; n++) begin
            for (int b = 0; b < BANDS; b++)
                send_frame(b, next_random(), next_random());
            if (n % 17 == 5)
                send_command(command_word(OP_WRITE, ADDR_STEP0, 16'(next_random() % 512)));
            if (n % 17 == 11)
                send_command(command_word(OP_WRITE, ADDR_DELAY0, 16'(next_random() % (256 - bin_count))));
            if (n % 13 == 3)
                send_command(command_word(OP_READ, 8'(pick(0, 2)), 16'd0));
        end
        wait_idle();

        // long stall on out2
        set_traffic(100, 100);
        out_stop[2] = 1'b1;
        for (int n = 0; n < 60; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, next_random(), next_random());
        wait_cycles(1500);
        for (int b = 0; b < BANDS; b++)
            count_before[b] = results[b].size();
        count_before[2] = pair_cycles[2].size();
        wait_cycles(400);
        if (pair_cycles[2].size() != count_before[2])
            fail($sformatf("band 2 took %0d pairs with out2 stopped for 1500 cycles", pair_cycles[2].size() - count_before[2]));
        for (int b = 0; b < BANDS; b++)
            if (b != 2 && results[b].size() == count_before[b])
                fail($sformatf("band %0d stalled behind out2", b));
        out_stop[2] = 1'b0;
        wait_idle();
    endtask

    // Bulk delay
    task automatic test_delay();
        int delay[BANDS];

        delay[0] = 0;
        delay[1] = 255 - bin_count;
        delay[2] = 255 - bin_count;
        delay[3] = 100;
        for (int b = 0; b < BANDS; b++) begin
            write_register(ADDR_DELAY0 + 8'(4 * b), 16'(delay[b]));
            write_register(ADDR_STEP0 + 8'(4 * b), 16'h0140);
        end
        set_traffic(100, 100);
        for (int n = 0; n < 330; n++) begin
            for (int b = 0; b < BANDS; b++) begin
                logic [31:0] transmitted;
                transmitted = next_random();
                send_frame(b, echo_of(b, transmitted, delay[b], 0, bin_count - 1), transmitted);
            end
            if (n == 290) begin
                send_command(command_word(OP_WRITE, ADDR_DELAY0, 16'(255 - bin_count)));
                send_command(command_word(OP_WRITE, ADDR_DELAY0 + 8'd12, 16'd0));
                delay[0] = 255 - bin_count;
                delay[3] = 0;
            end
        end
        wait_idle();

        // test mode
        // Every SRAM reads zero with test_mode high, so each frame gives e = d
        // and writes back zero state, weights and powers. The frames after it
        // show anything else that was written.
        wait_cycles(20);
        test_mode = 1'b1;
        for (int n = 0; n < 3; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, next_random(), next_random());
        wait_idle();
        wait_cycles(20);
        test_mode = 1'b0;
        for (int n = 0; n < 40; n++)
            for (int b = 0; b < BANDS; b++) begin
                logic [31:0] transmitted;
                transmitted = next_random();
                send_frame(b, echo_of(b, transmitted, delay[b], 0, bin_count - 1), transmitted);
            end
        wait_idle();
    endtask

    // Full-scale errors
    task automatic test_fullscale();
        logic [31:0] extreme[BANDS];
        int saturated[BANDS];
        int high;
        int low;

        extreme[0] = pack(32767, -32768);
        extreme[1] = pack(-32768, 32767);
        extreme[2] = pack(32704, -32704);
        extreme[3] = pack(32767, 32767);
        set_traffic(100, 100);
        mark_results();
        for (int n = 0; n < 90; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, n == 70 ? extreme[b] : n == 80 ? ~extreme[b] : 32'd0, next_random());
        wait_idle();

        // The saturated e8 must move the weights, or the case proves nothing.
        for (int b = 0; b < BANDS; b++) begin
            if (results[b].size() < result_mark[b] + 90) begin
                fail($sformatf("band %0d gave too few results", b));
                continue;
            end
            if (results[b][result_mark[b] + 69] !== 32'd0)
                fail($sformatf("band %0d output 0x%08x before the full-scale frame", b, results[b][result_mark[b] + 69]));
            if (results[b][result_mark[b] + 71] === 32'd0 && results[b][result_mark[b] + 72] === 32'd0)
                fail($sformatf("band %0d: the full-scale error left the output at zero", b));
        end

        // step corners
        write_register(ADDR_STEP0, 16'h0000);
        write_register(ADDR_STEP0 + 8'd4, 16'h0100);
        write_register(ADDR_STEP0 + 8'd8, 16'h01F0);
        write_register(ADDR_STEP0 + 8'd12, 16'h010F);
        mark_results();
        for (int n = 0; n < 150; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, pack(chance(50) ? 32767 : -32768, chance(50) ? 32767 : -32768), next_random());
        wait_idle();
        for (int b = 0; b < BANDS; b++) begin
            saturated[b] = 0;
            for (int n = result_mark[b]; n < results[b].size(); n++) begin
                longint value_i;
                longint value_q;
                value_i = part_i(results[b][n]);
                value_q = part_q(results[b][n]);
                if (value_i == 32767 || value_i == -32768 || value_q == 32767 || value_q == -32768)
                    saturated[b]++;
            end
            note($sformatf("band %0d: %0d of %0d outputs at full scale", b, saturated[b], results[b].size() - result_mark[b]));
        end

        // A small transmit level keeps m at 0, so the step is step_shift alone
        // and the weights saturate. Loud samples then bring them to the output.
        for (int b = 0; b < BANDS; b++)
            write_register(ADDR_STEP0 + 8'(4 * b), 16'h0100);
        for (int n = 0; n < 200; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, b % 2 == 0 ? pack(32767, -32768) : pack(-32768, 32767), pack(pick(-200, 200), pick(-200, 200)));
        wait_idle();
        high = 0;
        low = 0;
        for (int b = 0; b < BANDS; b++) begin
            ec_band_model band_model;
            band_model = band_check[b].candidates[0];
            for (int k = 0; k < bin_count; k++) begin
                high += int'(band_model.weight_i[k] == 32767) + int'(band_model.weight_q[k] == 32767);
                low += int'(band_model.weight_i[k] == -32768) + int'(band_model.weight_q[k] == -32768);
            end
        end
        note($sformatf("%0d weight parts at +32767 and %0d at -32768", high, low));
        if (high == 0 || low == 0)
            fail("the weights did not saturate both ways");
        for (int n = 0; n < 20; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, 32'd0, next_random());
        wait_idle();
    endtask

    // Resets of the clk domain
    task automatic top_up(int frames);
        for (int n = 0; n < frames; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, next_random(), next_random());
    endtask

    task automatic test_reset_clk();
        logic [63:0] captured;
        bit done;
        logic [15:0] pass;
        realtime update_before;

        for (int round = 0; round < 3; round++) begin
            for (int b = 0; b < BANDS; b++) begin
                send_command(command_word(OP_WRITE, ADDR_DELAY0 + 8'(4 * b), 16'(next_random() % (256 - bin_count))));
                send_command(command_word(OP_WRITE, ADDR_STEP0 + 8'(4 * b), 16'(next_random() % 512)));
            end
            set_traffic(pick(50, 100), pick(50, 100));
            top_up(60);
            wait_cycles(pick(500, 3000));
            top_up(8);
            first_offer_missed = 1'b0;
            clk_reset();
            set_traffic(100, 100);
            after_reset();
            wait_idle();
            read_register(ADDR_STATUS);
            for (int b = 0; b < BANDS; b++) begin
                read_register(ADDR_DELAY0 + 8'(4 * b));
                read_register(ADDR_STEP0 + 8'(4 * b));
            end
        end

        // mid-packet
        top_up(4);
        out_stop[0] = 1'b1;
        send_command(command_word(OP_WRITE, ADDR_STEP0, 16'h0155));
        top_up(4);
        while (expected_replies.size() == 0)
            @(negedge clk);
        wait_cycles(20);
        top_up(4);
        first_offer_missed = 1'b0;
        clk_reset();
        out_stop[0] = 1'b0;
        after_reset();
        wait_idle();
        read_register(ADDR_STEP0);

        // clk stopped
        top_up(8);
        wait_cycles(pick(100, 400));
        first_offer_missed = 1'b0;
        clk_reset(RST_MIN_NS, 1'b1);
        after_reset();
        wait_idle();

        // inside the clear
        top_up(8);
        clk_reset();
        wait_cycles(100);
        first_offer_missed = 1'b0;
        clk_reset();
        after_reset();
        wait_idle();

        // during a TAP shift
        u_tap.pulse_trst(TRST_MIN_NS);
        u_tap.go_idle();
        fork
            tap_data('0, 32, captured);
            begin
                #(300.0);
                clk_reset();
            end
        join
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE 0x%08x across a clk reset", captured[31:0]));
        after_reset();

        // both resets together
        top_up(8);
        first_offer_missed = 1'b0;
        fork
            u_tap.pulse_trst(TRST_MIN_NS);
            clk_reset();
        join
        after_reset();
        u_tap.go_idle();
        tap_data('0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE 0x%08x after both resets", captured[31:0]));
        wait_idle();

        // done crossing
        start_feeding();
        for (int delay = 0; delay < 4; delay++) begin
            longint end_before;
            end_before = bist_end_cycle;
            bist_request(1'b0);
            bist_request(1'b1);
            while (bist_end_cycle == end_before)
                @(negedge clk);
            #(delay * u_tap.PERIOD_NS);
            clk_reset();
            after_reset();
            bist_status(done, pass);
            if (done || pass !== 16'd0)
                fail($sformatf("BISTSTAT %b 0x%04x after rst_n %0d tck cycles after a run", done, pass, delay));
        end

        // start crossing
        for (int delay = 0; delay < 8; delay++) begin
            bist_request(1'b0);
            wait_cycles(20);
            bist_forbidden = 1'b1;
            tap_instruction(IR_BISTCTRL);
            update_before = u_tap.last_update_dr;
            fork
                tap_data(64'd1, 1, captured);
                begin
                    wait (u_tap.last_update_dr != update_before);
                    repeat (delay) @(posedge clk);
                    clk_reset();
                end
            join
            after_reset();
            wait_cycles(BIST_SEEN_CYCLES + 100);
            bist_status(done, pass);
            if (done || pass !== 16'd0)
                fail($sformatf("BISTSTAT %b 0x%04x after rst_n %0d cycles into a start", done, pass, delay));
            bist_forbidden = 1'b0;
        end
        stop_feeding();
        wait_idle();
    endtask

    // Resets of the TAP
    task automatic test_reset_tap();
        logic [63:0] captured;
        logic [63:0] again;
        logic [63:0] pattern;
        bit done;
        logic [15:0] pass;
        realtime update_before;
        int seen_before;

        // data registers after reset
        u_tap.pulse_trst(TRST_MIN_NS);
        u_tap.go_idle();
        tap_data(64'(next_random()), 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE 0x%08x straight after trst_n", captured[31:0]));
        tap_instruction(IR_IDCODE);
        tap_data(64'(next_random()), 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE 0x%08x", captured[31:0]));
        foreach (pattern[i])
            pattern[i] = next_random() % 2;
        for (int code = 0; code < 16; code++) begin
            if (code == IR_IDCODE || code == IR_BISTCTRL || code == IR_BISTSTAT)
                continue;
            tap_instruction(4'(code));
            tap_data(pattern, 9, captured);
            if (captured[8:0] !== {pattern[7:0], 1'b0})
                fail($sformatf("instruction %b is not a one-bit bypass: %b", code, captured[8:0]));
        end
        tap_instruction(IR_BISTSTAT);
        tap_data(64'h1_ffff, 17, captured);
        tap_data(64'h0_0000, 17, again);
        if (captured[16:0] !== 17'd0 || again[16:0] !== 17'd0)
            fail($sformatf("BISTSTAT after reset %h %h", captured[16:0], again[16:0]));
        tap_instruction(IR_BISTCTRL);
        tap_data(64'd0, 1, captured);
        if (captured[0] !== 1'b0)
            fail("BISTCTRL captured 1 after reset");

        // mid-traffic
        start_feeding();
        bist_forbidden = 1'b1;
        wait_cycles(700);
        u_tap.pulse_trst(TRST_MIN_NS);
        u_tap.go_idle();
        wait_cycles(BIST_SEEN_CYCLES + 200);

        // mid-shift
        fork
            tap_data(64'(next_random()), 32, captured);
            begin
                #(10.0 * u_tap.PERIOD_NS);
                u_tap.pulse_trst(TRST_MIN_NS);
            end
        join
        u_tap.reset_by_tms();
        tap_data(64'(next_random()), 32, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE 0x%08x after trst_n in a shift", captured[31:0]));
        bist_forbidden = 1'b0;

        // Test-Logic-Reset by TMS
        bist_run(16'hFFFF);
        bist_forbidden = 1'b1;
        u_tap.reset_by_tms();
        tap_instruction(IR_BISTCTRL);
        tap_data(64'd0, 1, captured);
        if (captured[0] !== 1'b0)
            fail("BISTCTRL kept its level through Test-Logic-Reset");
        wait_cycles(200);
        bist_forbidden = 1'b0;

        // during a run
        seen_before = bist_seen;
        bist_request(1'b1);
        wait_cycles(1200);
        u_tap.pulse_trst(TRST_MIN_NS);
        u_tap.go_idle();
        while (bist_seen == seen_before || low_run != 0)
            @(negedge clk);
        bist_forbidden = 1'b1;
        bist_status(done, pass);
        if (!done || pass !== 16'hFFFF)
            fail($sformatf("BISTSTAT %b 0x%04x after trst_n during a run", done, pass));
        wait_cycles(BIST_SEEN_CYCLES + 200);
        bist_forbidden = 1'b0;

        // In the start crossing a run may start or not, but at most one, and
        // its result must hold.
        for (int delay = 0; delay < 6; delay++) begin
            bist_request(1'b0);
            wait_cycles(20);
            seen_before = bist_seen;
            tap_instruction(IR_BISTCTRL);
            update_before = u_tap.last_update_dr;
            fork
                tap_data(64'd1, 1, captured);
                begin
                    wait (u_tap.last_update_dr != update_before);
                    repeat (delay) @(posedge clk);
                    #(period_ns * 0.3);
                    u_tap.pulse_trst(TRST_MIN_NS);
                end
            join
            u_tap.go_idle();
            wait_cycles(MARCH_CYCLES + CLEAR_CYCLES + 500);
            while (low_run != 0)
                @(negedge clk);
            bist_status(done, pass);
            if (bist_seen > seen_before + 1)
                fail($sformatf("%0d runs after one start", bist_seen - seen_before));
            if (done && pass !== 16'hFFFF)
                fail($sformatf("BISTSTAT done with pass 0x%04x", pass));
            if (bist_seen > seen_before && !done)
                fail("a run went by and done stayed 0");
            note($sformatf("trst_n %0d cycles after the start: %s", delay, bist_seen > seen_before ? "the run went ahead" : "no run"));
        end
        stop_feeding();
        wait_idle();
    endtask

    // Memory BIST with traffic
    function automatic string frame_positions();
        string text;
        text = "";
        for (int b = 0; b < BANDS; b++)
            text = {text, $sformatf(" band%0d +%0d", b, pair_cycles[b].size() == 0 ? -1 : cycle - pair_cycles[b][pair_cycles[b].size() - 1])};
        return text;
    endfunction

    task automatic test_bist();
        logic [63:0] captured;

        set_traffic(0, 100);
        start_feeding();
        for (int b = 0; b < BANDS; b++) begin
            wait_cycles(17);
            rx_valid_percent[b] = 100;
            tx_valid_percent[b] = 100;
        end
        wait_cycles(800);

        for (int run = 0; run < 4; run++) begin
            int count;
            count = pair_cycles[run].size();
            while (pair_cycles[run].size() == count)
                @(negedge clk);
            wait_cycles(run * 23 + 11);
            first_offer_missed = 1'b0;
            bist_run(16'hFFFF);
            note($sformatf("run %0d started at frame offsets%s", run, frame_positions()));
            if (first_offer_missed)
                fail("an input was not offered a beat when tready rose after the run");
            tap_instruction(IR_BISTCTRL);
            tap_data(64'd1, 1, captured);
            if (captured[0] !== 1'b1)
                fail("BISTCTRL does not capture the request level");
            wait_cycles(300 + run * 41);
        end
        stop_feeding();
        wait_idle();
    endtask

    // Faults and failing runs
    task automatic set_fault(string macro, string part_one, string part_two, int address, int bit_index, bit value,
                             int kind = ec_tb_fault_pkg::STUCK);
        ec_tb_fault_pkg::kind = kind;
        ec_tb_fault_pkg::macro_name = macro;
        ec_tb_fault_pkg::path_parts.delete();
        ec_tb_fault_pkg::path_parts.push_back(part_one);
        ec_tb_fault_pkg::path_parts.push_back(part_two);
        ec_tb_fault_pkg::address = address;
        ec_tb_fault_pkg::bit_index = bit_index;
        ec_tb_fault_pkg::stuck_value = value;
        ec_tb_fault_pkg::active = 1'b1;
    endtask

    // A second run after a failing one: the clk domain is held still across
    // the start, so a done left over from the failing run would show.
    task automatic bist_after_failure();
        logic [63:0] captured;
        bit done;
        logic [15:0] pass;

        bist_request(1'b0);
        wait_cycles(20);
        tap_instruction(IR_BISTCTRL);
        clk_hold = 1'b1;
        tap_data(64'd1, 1, captured);
        bist_start_time = u_tap.last_update_dr;
        bist_status(done, pass);
        if (done)
            fail($sformatf("BISTSTAT shows the last run's done (pass 0x%04x) after a new start", pass));
        clk_hold = 1'b0;
        while (!done) begin
            #(2000.0);
            bist_status(done, pass);
            if ($realtime - bist_start_time > 80000.0) begin
                fail("BIST done never rose");
                return;
            end
        end
        if (pass !== 16'hFFFF)
            fail($sformatf("second run reports pass 0x%04x", pass));
    endtask

    task automatic test_bist_fault();
        bit done;
        logic [15:0] pass;

        start_feeding();
        wait_cycles(1500);
        stop_feeding();
        wait_idle();
        bist_run(16'hFFFF);

        // A stuck cell in each macro in turn, with no reset between, so that a
        // fail flag left from the run before would show.
        for (int macro = 0; macro < 16; macro++) begin
            int band;
            band = macro < 4 ? macro : (macro - 4) / 3;
            case (macro < 4 ? 3 : (macro - 4) % 3)
                0: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", $sformatf("u_band%0d", band), "u_state_sram",
                             pick(0, 255), pick(0, 31), next_random() % 2);
                1: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", $sformatf("u_band%0d", band), "u_weight_sram",
                             pick(0, 255), pick(0, 31), next_random() % 2);
                2: set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", $sformatf("u_band%0d", band), "u_power_sram",
                             pick(0, 255), pick(0, 15), next_random() % 2);
                default: set_fault("RM_IHPSG13_1P_256x32_c2_bm_bist", $sformatf("u_feeder%0d", band), "u_delay_line",
                                   pick(0, 255), pick(0, 31), next_random() % 2);
            endcase
            bist_run(16'hFFFF & ~(16'd1 << macro));
        end

        // Port B writes of each two-port macro in turn, a lost word and a
        // lost bit by turns
        for (int macro = 4; macro < 16; macro++) begin
            int kind;
            string part;
            kind = macro % 2 == 0 ? ec_tb_fault_pkg::PORT_B_WORD : ec_tb_fault_pkg::PORT_B_BIT;
            part = $sformatf("u_band%0d", (macro - 4) / 3);
            case ((macro - 4) % 3)
                0: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", part, "u_state_sram", pick(0, 255), pick(0, 31), 1'b0, kind);
                1: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", part, "u_weight_sram", pick(0, 255), pick(0, 31), 1'b0, kind);
                default: set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", part, "u_power_sram", pick(0, 255), pick(0, 15), 1'b0, kind);
            endcase
            if (kind == ec_tb_fault_pkg::PORT_B_WORD)
                note($sformatf("SRAM %0d loses port B writes to word %0d", macro, ec_tb_fault_pkg::address));
            else
                note($sformatf("SRAM %0d keeps bit %0d of word %0d on port B writes", macro, ec_tb_fault_pkg::bit_index,
                               ec_tb_fault_pkg::address));
            bist_run(16'hFFFF & ~(16'd1 << macro));
        end
        ec_tb_fault_pkg::active = 1'b0;

        // Two coupling faults on one victim word in the same SRAM of every
        // band, with the victim 2^k between aggressors 0 and 2^(k+1). Only
        // ascending order and its exact reverse find them, so an address bit
        // visited out of order shows as a pass.
        for (int pair = 0; pair < 4; pair++) begin
            int victim;
            int sram;
            logic [15:0] expected;
            victim = 1 << (2 * pair);
            sram = pair % 3;
            case (sram)
                0: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_band", "u_state_sram", victim, pick(0, 31), 1'b0,
                             ec_tb_fault_pkg::COUPLED);
                1: set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_band", "u_weight_sram", victim, pick(0, 31), 1'b0,
                             ec_tb_fault_pkg::COUPLED);
                default: set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", "u_band", "u_power_sram", victim, pick(0, 15), 1'b0,
                                   ec_tb_fault_pkg::COUPLED);
            endcase
            ec_tb_fault_pkg::aggressor_low = 0;
            ec_tb_fault_pkg::aggressor_high = 2 * victim;
            expected = 16'hFFFF;
            for (int band = 0; band < BANDS; band++)
                expected[4 + 3 * band + sram] = 1'b0;
            note($sformatf("%s bit %0d of word %0d coupled to words 0 and %0d in every band", ec_tb_fault_pkg::path_parts[1],
                           ec_tb_fault_pkg::bit_index, victim, 2 * victim));
            bist_run(expected);
        end
        ec_tb_fault_pkg::active = 1'b0;

        // rst_n after a failing run
        clk_reset();
        after_reset();
        bist_status(done, pass);
        if (done || pass !== 16'd0)
            fail($sformatf("BISTSTAT %b 0x%04x after rst_n", done, pass));

        // rst_n during a failing run
        bist_request(1'b0);
        bist_request(1'b1);
        wait_cycles(1000);
        clk_reset();
        bist_forbidden = 1'b1;
        after_reset();
        bist_status(done, pass);
        if (done || pass !== 16'd0)
            fail($sformatf("BISTSTAT %b 0x%04x after rst_n during a run", done, pass));
        wait_cycles(BIST_SEEN_CYCLES + 100);
        bist_forbidden = 1'b0;

        // clean run after a failing one
        set_fault("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_band0", "u_state_sram", 255, 31, 1'b0);
        bist_run(16'hFFFF & ~(16'd1 << 4));
        ec_tb_fault_pkg::active = 1'b0;
        bist_after_failure();

        // traffic on the cleared memories
        start_feeding();
        wait_cycles(1500);
        stop_feeding();
        wait_idle();
    endtask

    // Review cases
    task automatic test_review();
        localparam int QUIET = 220;
        logic [31:0] far_end[BANDS][$];
        ec_band_model probe;
        ec_config_t defaults;
        real mean_update;
        real mean_rounding;

        // case 1
        // The weights start cleared, which is the optimum with no echo.
        write_register(ADDR_STEP0 + 8'd4, 16'h0140);
        wait_idle();
        band_check[1].update_total = 0;
        band_check[1].update_moves = 0;
        band_check[1].rounding_total = 0.0;
        for (int n = 0; n < 300; n++)
            for (int b = 0; b < BANDS; b++)
                send_frame(b, b == 1 ? pack(pick(-300, 300), pick(-300, 300)) : next_random(), next_random());
        wait_idle();
        mean_update = real'(band_check[1].update_total) / (300.0 * 2 * bin_count);
        mean_rounding = band_check[1].rounding_total / (300.0 * 2 * bin_count);
        note($sformatf("band 1: %0d weight parts moved in %0d frames, mean update %0.4f LSB, mean rounding %0.4f LSB",
                       band_check[1].update_moves, 300, mean_update, mean_rounding));
        // A truncating shift would give about -0.5 LSB.
        if (band_check[1].update_moves < 1000 || mean_rounding > 0.05 || mean_rounding < -0.05
            || mean_update > 0.1 || mean_update < -0.1)
            fail("the zero-mean case does not give a zero-mean update, or moves no weights");

        // case 2
        probe = band_check[0].candidates[0].copy();
        defaults = RESET_CONFIG;
        mark_results();
        for (int n = 0; n < 100 + QUIET + 6; n++)
            for (int b = 0; b < BANDS; b++) begin
                logic [31:0] received;
                logic [31:0] transmitted;
                received = n < 100 ? next_random() : pack(pick(-3000, 3000), pick(-3000, 3000));
                transmitted = n < 100 ? next_random() : n == 100 + QUIET ? pack(30000 - 4000 * b, -20000 + 3000 * b) : 32'd0;
                far_end[b].push_back(received);
                send_frame(b, received, transmitted);
                if (b == 0) begin
                    if (n == 100 + QUIET + 1)
                        foreach (probe.power[k])
                            if (probe.power[k] != 0)
                                fail($sformatf("silence left power %0d in bin %0d", probe.power[k], k));
                    void'(probe.frame(received, transmitted, defaults));
                end
            end
        wait_idle();
        for (int b = 0; b < BANDS; b++)
            for (int n = 100 + QUIET + 1; n < 100 + QUIET + 5; n++) begin
                longint echo_i;
                longint echo_q;
                echo_i = part_i(far_end[b][n]) - part_i(results[b][result_mark[b] + n]);
                echo_q = part_q(far_end[b][n]) - part_q(results[b][result_mark[b] + n]);
                if (echo_i > 4096 || echo_i < -4096 || echo_q > 4096 || echo_q < -4096)
                    fail($sformatf("band %0d frame %0d after silence: estimate (%0d, %0d) from one loud sample",
                                   b, n, echo_i, echo_q));
            end

        // case 3
        start_feeding();
        wait_cycles(500);
        bist_run(16'hFFFF);
        wait_cycles(1000);
        bist_forbidden = 1'b1;
        u_tap.pulse_trst(TRST_MIN_NS);
        u_tap.go_idle();
        wait_cycles(BIST_SEEN_CYCLES + 500);
        bist_forbidden = 1'b0;
        stop_feeding();
        wait_idle();

        // case 4
        set_fault("RM_IHPSG13_2P_256x16_c2_bm_bist", "u_band1", "u_power_sram", 128, 9, 1'b0);
        bist_run(16'hFFFF & ~(16'd1 << 9));
        ec_tb_fault_pkg::active = 1'b0;
        bist_after_failure();
        start_feeding();
        wait_cycles(800);
        stop_feeding();
        wait_idle();
    endtask

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("BENCH ERROR %s: watchdog at %0.0f ns", test_name, WATCHDOG_NS);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        startup();
        case (test_name)
            "workload": test_workload();
            "cancel": test_cancel();
            "config": test_config();
            "stalls": test_stalls();
            "delay": test_delay();
            "fullscale": test_fullscale();
            "reset_clk": test_reset_clk();
            "reset_tap": test_reset_tap();
            "bist": test_bist();
            "bist_fault": test_bist_fault();
            "review": test_review();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_idle();
        note($sformatf("checked %0d %0d %0d %0d results and %0d replies, %0d BIST runs seen",
                       results[0].size(), results[1].size(), results[2].size(), results[3].size(), replies_seen, bist_seen));
        errors += u_tap.errors;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

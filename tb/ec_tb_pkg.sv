// Register and result checking for the testbench
package ec_tb_pkg;

    import ec_model_pkg::*;

    // register map
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_BINS = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_DELAY0 = 8'h10;
    localparam logic [7:0] ADDR_STEP0 = 8'h11;
    localparam logic [15:0] ID_VALUE = 16'hEC01;
    localparam logic [15:0] STEP_RESET = 16'h0142;

    localparam logic [3:0] OP_WRITE = 4'd1;
    localparam logic [3:0] OP_READ = 4'd2;
    localparam logic [3:0] REPLY_WRITTEN = 4'd1;
    localparam logic [3:0] REPLY_READ = 4'd2;
    localparam logic [3:0] REPLY_ERROR = 4'd14;

    // TAP instructions and data
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BISTCTRL = 4'b0010;
    localparam logic [3:0] IR_BISTSTAT = 4'b0011;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [3:0] IR_CAPTURE = 4'b0001;
    localparam logic [31:0] IDCODE_VALUE = 32'h1EC0_1001;

    // reset and BIST timing
    localparam real RST_MIN_NS = 200.0;
    localparam real TRST_MIN_NS = 100.0;
    localparam int READY_BOUND_CYCLES = 270;
    localparam int READY_CYCLES = 262;
    localparam int PARTITION_IDLE_CYCLES = 260;
    localparam int CLEAR_CYCLES = 256;
    localparam int MARCH_CYCLES = 2 * 2560;
    localparam int RUN_MIN_CYCLES = 5456;

    function automatic logic [31:0] command_word(logic [3:0] opcode, logic [7:0] address, logic [15:0] data,
                                                 logic [3:0] reserved = 4'd0);
        return {opcode, reserved, address, data};
    endfunction

    function automatic logic [31:0] reply_word(logic [3:0] status, logic [7:0] address, logic [15:0] data);
        return {status, 4'd0, address, data};
    endfunction

    function automatic ec_config_t config_of(logic [15:0] delay, logic [15:0] step);
        ec_config_t result;
        result.delay = int'(delay[7:0]);
        result.step_shift = int'(step[3:0]);
        result.beta = int'(step[7:4]);
        result.adapt = step[8];
        return result;
    endfunction

    // Register file in command order
    class ec_tb_registers;

        int bin_count;
        logic [15:0] delay[4];
        logic [15:0] step[4];
        logic [15:0] status;

        // DELAY or STEP written by the last command
        int written_band;
        bit written_delay;

        function new(int bin_count);
            this.bin_count = bin_count;
            reset();
        endfunction

        function void reset();
            foreach (delay[b]) begin
                delay[b] = 16'd0;
                step[b] = STEP_RESET;
            end
            status = 16'd0;
            written_band = -1;
        endfunction

        function void stray_beat(int band);
            if (band != 0)
                status[band] = 1'b1;
        endfunction

        function logic [15:0] written_value();
            return written_delay ? delay[written_band] : step[written_band];
        endfunction

        // expected reply, with the write applied
        function logic [31:0] execute(logic [31:0] command);
            logic [3:0] opcode;
            logic [7:0] address;
            logic [15:0] data;
            int band;
            bit band_register;
            bit is_delay;

            opcode = command[31:28];
            address = command[23:16];
            data = command[15:0];
            written_band = -1;
            band = (int'(address) - 'h10) / 4;
            band_register = address >= ADDR_DELAY0 && address <= 8'h1D && (address[1:0] == 2'd0 || address[1:0] == 2'd1);
            is_delay = address[1:0] == 2'd0;

            if ((opcode != OP_WRITE && opcode != OP_READ) || command[27:24] != 4'd0)
                return reply_word(REPLY_ERROR, address, 16'd0);
            if (!(address == ADDR_ID || address == ADDR_BINS || address == ADDR_STATUS || band_register))
                return reply_word(REPLY_ERROR, address, 16'd0);

            if (opcode == OP_READ) begin
                case (1'b1)
                    address == ADDR_ID: return reply_word(REPLY_READ, address, ID_VALUE);
                    address == ADDR_BINS: return reply_word(REPLY_READ, address, 16'(bin_count));
                    address == ADDR_STATUS: return reply_word(REPLY_READ, address, status);
                    is_delay: return reply_word(REPLY_READ, address, delay[band]);
                    default: return reply_word(REPLY_READ, address, step[band]);
                endcase
            end

            if (address == ADDR_ID || address == ADDR_BINS)
                return reply_word(REPLY_ERROR, address, 16'd0);
            if (address == ADDR_STATUS) begin
                status = status & ~data;
                return reply_word(REPLY_WRITTEN, address, status);
            end
            // Unused bits are ignored, so the bound applies to bits 7:0 alone.
            if (is_delay) begin
                if (int'(data[7:0]) > 255 - bin_count)
                    return reply_word(REPLY_ERROR, address, 16'd0);
                delay[band] = data & 16'h00FF;
                written_band = band;
                written_delay = 1'b1;
                return reply_word(REPLY_WRITTEN, address, delay[band]);
            end
            step[band] = data & 16'h01FF;
            written_band = band;
            written_delay = 1'b0;
            return reply_word(REPLY_WRITTEN, address, step[band]);
        endfunction

    endclass

    typedef struct {
        logic [31:0] received;
        logic [31:0] transmitted;
        longint rx_cycle;
        longint tx_cycle;
        int delay_exact;
        int step_exact;
        int era_low;
        bit test_mode;
    } ec_tb_frame_t;

    // one write and its reply
    typedef struct {
        logic [15:0] value;
        longint taken;
        longint replied;
    } ec_tb_write_t;

    // Results of one band against the model. Where the interface leaves the
    // order free (a register write seen by bands 1 to 3, frames that wait in
    // an input stage across a memory BIST), every allowed outcome is kept as
    // a candidate, and a result must match at least one of them. Each
    // register is taken to switch once: after a frame has used its new
    // value, so do the frames after it.
    class ec_tb_band_checker;

        localparam int MOST_CANDIDATES = 32;
        localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

        int band;
        int bin_count;

        ec_tb_write_t delay_writes[$];
        ec_tb_write_t step_writes[$];

        ec_tb_frame_t pending[$];
        ec_band_model candidates[$];
        int candidate_delay[$];
        int candidate_step[$];
        int candidate_era[$];
        int era_count;

        int results;
        longint paired;
        longint update_total;
        longint update_moves;
        real rounding_total;
        logic [31:0] last_expected;
        string message;

        function new(int band, int bin_count);
            this.band = band;
            this.bin_count = bin_count;
            reset();
        endfunction

        // rst_n
        function void reset();
            ec_band_model fresh;
            ec_tb_write_t initial_value;
            delay_writes.delete();
            step_writes.delete();
            initial_value.taken = 0;
            initial_value.replied = 0;
            initial_value.value = 16'd0;
            delay_writes.push_back(initial_value);
            initial_value.value = STEP_RESET;
            step_writes.push_back(initial_value);
            pending.delete();
            candidates.delete();
            candidate_delay.delete();
            candidate_step.delete();
            candidate_era.delete();
            fresh = new(bin_count);
            candidates.push_back(fresh);
            candidate_delay.push_back(0);
            candidate_step.push_back(0);
            candidate_era.push_back(0);
            era_count = 0;
        endfunction

        function int latest_delay();
            return delay_writes.size() - 1;
        endfunction

        function int latest_step();
            return step_writes.size() - 1;
        endfunction

        // index of the write, for its reply
        function int note_write(bit is_delay, logic [15:0] value, longint taken);
            ec_tb_write_t write;
            write.value = value;
            write.taken = taken;
            write.replied = NEVER;
            if (is_delay) begin
                delay_writes.push_back(write);
                return latest_delay();
            end
            step_writes.push_back(write);
            return latest_step();
        endfunction

        function void note_reply(bit is_delay, int index, longint replied);
            if (is_delay && index > 0 && index < delay_writes.size())
                delay_writes[index].replied = replied;
            if (!is_delay && index > 0 && index < step_writes.size())
                step_writes[index].replied = replied;
        endfunction

        function void note_bist();
            era_count++;
        endfunction

        function void add_frame(ec_tb_frame_t frame);
            frame.era_low = era_count;
            pending.push_back(frame);
            paired++;
        endfunction

        function bit idle();
            return pending.size() == 0;
        endfunction

        // Band 0 sees exactly the writes ahead of its rx beat. Another band
        // sees every write replied to before both beats came, and none taken
        // after the result.
        function void window(ec_tb_write_t writes[$], int exact, ec_tb_frame_t frame, longint cycle,
                             output int low, output int high);
            longint first_beat;
            if (exact >= 0) begin
                low = exact;
                high = exact;
                return;
            end
            first_beat = frame.rx_cycle < frame.tx_cycle ? frame.rx_cycle : frame.tx_cycle;
            low = 0;
            high = 0;
            for (int i = 1; i < writes.size(); i++) begin
                if (writes[i].replied < first_beat)
                    low = i;
                if (writes[i].taken < cycle)
                    high = i;
            end
        endfunction

        function ec_config_t settings(int delay_index, int step_index);
            return config_of(delay_writes[delay_index].value, step_writes[step_index].value);
        endfunction

        // With test_mode high every SRAM reads as zero, so the frame sees
        // cleared state, weights, powers and references. Writes go on as usual.
        function logic [31:0] play(ec_band_model model, ec_tb_frame_t frame, ec_config_t config_now);
            if (!frame.test_mode)
                return model.frame(frame.received, frame.transmitted, config_now);
            foreach (model.state_i[k]) begin
                model.state_i[k] = 0;
                model.state_q[k] = 0;
                model.weight_i[k] = 0;
                model.weight_q[k] = 0;
                model.power[k] = 0;
            end
            model.history[model.frame_count & (DELAY_WORDS - 1)] = frame.transmitted;
            model.frame_count++;
            return model.compute(frame.received, 32'd0, 32'd0, config_now);
        endfunction

        // BIST runs before the frame was paired
        function int lowest_era(int candidate, ec_tb_frame_t frame);
            return candidate_era[candidate] > frame.era_low ? candidate_era[candidate] : frame.era_low;
        endfunction

        function bit check_result(logic [31:0] data, longint cycle);
            ec_tb_frame_t frame;
            int delay_low;
            int delay_high;
            int step_low;
            int step_high;
            int forks;
            ec_band_model kept[$];
            int kept_delay[$];
            int kept_step[$];
            int kept_era[$];
            bit have_expected;
            bit matched;

            if (pending.size() == 0) begin
                message = $sformatf("band %0d: result 0x%08x with no frame in flight", band, data);
                return 1'b0;
            end
            frame = pending.pop_front();
            results++;
            window(delay_writes, frame.delay_exact, frame, cycle, delay_low, delay_high);
            window(step_writes, frame.step_exact, frame, cycle, step_low, step_high);

            forks = 0;
            foreach (candidates[c])
                for (int d = (candidate_delay[c] > delay_low ? candidate_delay[c] : delay_low); d <= delay_high; d++)
                    for (int t = (candidate_step[c] > step_low ? candidate_step[c] : step_low); t <= step_high; t++)
                        forks += (era_count > lowest_era(c, frame)) ? 2 : 1;

            // single outcome
            if (forks == 1 && candidates.size() == 1) begin
                int d;
                int t;
                d = candidate_delay[0] > delay_low ? candidate_delay[0] : delay_low;
                t = candidate_step[0] > step_low ? candidate_step[0] : step_low;
                if (frame.era_low > candidate_era[0]) begin
                    candidates[0].clear();
                    candidate_era[0] = frame.era_low;
                end
                candidate_delay[0] = d;
                candidate_step[0] = t;
                last_expected = play(candidates[0], frame, settings(d, t));
                update_total += candidates[0].update_sum;
                update_moves += candidates[0].update_moves;
                rounding_total += candidates[0].rounding_sum;
                if (last_expected !== data) begin
                    message = $sformatf("band %0d frame %0d: expected 0x%08x, got 0x%08x (d 0x%08x, x 0x%08x)",
                                        band, candidates[0].frame_count - 1, last_expected, data,
                                        frame.received, frame.transmitted);
                    return 1'b0;
                end
                return 1'b1;
            end

            have_expected = 1'b0;
            foreach (candidates[c])
                for (int d = (candidate_delay[c] > delay_low ? candidate_delay[c] : delay_low); d <= delay_high; d++)
                    for (int t = (candidate_step[c] > step_low ? candidate_step[c] : step_low); t <= step_high; t++)
                        for (int cleared = 0; cleared < 2; cleared++) begin
                            ec_band_model trial;
                            logic [31:0] outcome;
                            int era;
                            bit twin;

                            era = lowest_era(c, frame);
                            if (cleared == 1) begin
                                if (era_count <= era)
                                    continue;
                                era = era_count;
                            end
                            trial = candidates[c].copy();
                            if (era > candidate_era[c])
                                trial.clear();
                            outcome = play(trial, frame, settings(d, t));
                            if (!have_expected) begin
                                last_expected = outcome;
                                have_expected = 1'b1;
                            end
                            if (outcome !== data)
                                continue;

                            twin = 1'b0;
                            foreach (kept[k])
                                if (kept_delay[k] == d && kept_step[k] == t && kept_era[k] == era && kept[k].same(trial))
                                    twin = 1'b1;
                            if (!twin && kept.size() < MOST_CANDIDATES) begin
                                kept.push_back(trial);
                                kept_delay.push_back(d);
                                kept_step.push_back(t);
                                kept_era.push_back(era);
                            end
                        end

            matched = kept.size() != 0;
            if (!matched) begin
                ec_band_model trial;
                int d;
                int t;
                int era;

                message = $sformatf("band %0d frame %0d: expected 0x%08x, got 0x%08x (d 0x%08x, x 0x%08x, %0d outcomes allowed)",
                                    band, candidates[0].frame_count, last_expected, data,
                                    frame.received, frame.transmitted, forks);

                // The first outcome goes on, to limit the follow-on reports.
                d = candidate_delay[0] > delay_low ? candidate_delay[0] : delay_low;
                t = candidate_step[0] > step_low ? candidate_step[0] : step_low;
                era = lowest_era(0, frame);
                trial = candidates[0].copy();
                if (era > candidate_era[0])
                    trial.clear();
                void'(play(trial, frame, settings(d, t)));
                kept.push_back(trial);
                kept_delay.push_back(d);
                kept_step.push_back(t);
                kept_era.push_back(era);
            end

            candidates = kept;
            candidate_delay = kept_delay;
            candidate_step = kept_step;
            candidate_era = kept_era;
            return matched;
        endfunction

    endclass

endpackage

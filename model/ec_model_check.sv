// Standalone run of the reference model
module ec_model_check;

    import ec_model_pkg::*;

    localparam int BINS = 64;

    // echo path, 0.5 at lag D+3 and -0.25+0.125j at lag D+10, in Q14
    localparam int ECHO_DELAY = 16;
    localparam int ECHO_LAG_A = 3;
    localparam int ECHO_GAIN_A_I = 8192;
    localparam int ECHO_GAIN_A_Q = 0;
    localparam int ECHO_LAG_B = 10;
    localparam int ECHO_GAIN_B_I = -4096;
    localparam int ECHO_GAIN_B_Q = 2048;

    // STEP 0x0140 (step_shift 0, beta 4, adapt)
    localparam int CANCEL_STEP_SHIFT = 0;
    localparam int CANCEL_FRAMES = 4000;
    localparam int REPORT_EVERY = 1000;
    localparam int MEASURE_FRAMES = 256;
    localparam real MIN_ERLE_DB = 30.0;

    localparam int NOISE_FRAMES = 100000;

    int failures = 0;
    longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    task automatic expect_equal(string what, longint got, longint expected);
        if (got !== expected) begin
            $display("MODEL FAIL %s: got %0d, expected %0d", what, got, expected);
            failures++;
        end
    endtask

    // Unit cases
    task automatic unit_cases();
        ec_band_model band;
        logic [31:0] result;
        ec_config_t settings;

        expect_equal("rnd(5, 1)", rnd(5, 1), 3);
        expect_equal("rnd(-5, 1)", rnd(-5, 1), -2);
        expect_equal("rnd(-6, 2)", rnd(-6, 2), -1);
        expect_equal("rnd(7, 0)", rnd(7, 0), 7);
        expect_equal("saturate(40000, 16)", saturate(40000, 16), 32767);
        expect_equal("saturate(-40000, 16)", saturate(-40000, 16), -32768);
        expect_equal("flog2(0)", flog2(0), 0);
        expect_equal("flog2(1)", flog2(1), 0);
        expect_equal("flog2(65025)", flog2(65025), 15);
        expect_equal("round_half_away(-2.5)", round_half_away(-2.5), -3);
        expect_equal("round_half_away(2.5)", round_half_away(2.5), 3);

        band = new(BINS);
        expect_equal("c_0", band.cosine[0], 32736);
        expect_equal("s_16", band.sine[16], 32736);
        expect_equal("RN for 64 bins", band.decay, 30782);

        // e8 saturates instead of wrapping
        settings = RESET_CONFIG;
        result = band.frame(pack(32767, -32768), '0, settings);
        expect_equal("e at +full scale", part_i(result), 32767);
        expect_equal("e8 of +32767", band.error8_i, 127);
        expect_equal("e8 of -32768", band.error8_q, -128);
        result = band.frame(pack(32704, -32704), '0, settings);
        expect_equal("e8 of +32704", band.error8_i, 127);
        expect_equal("e8 of -32704", band.error8_q, -128);

        // After silence the power is zero, so the first loud sample takes
        // its step from m*m and moves the weights by little
        band.clear();
        for (int n = 0; n < 4; n++)
            result = band.frame(pack(1000, 0), '0, settings);
        expect_equal("power after silence", band.power[5], 0);
        result = band.frame(pack(1000, 0), pack(20000, 0), settings);
        result = band.frame(pack(1000, 0), '0, settings);
        for (int k = 0; k < BINS; k++)
            if (band.weight_i[k] > 255 || band.weight_i[k] < -255 || band.weight_q[k] > 255 || band.weight_q[k] < -255) begin
                $display("MODEL FAIL bin %0d: first update after silence gave weight (%0d, %0d)", k, band.weight_i[k], band.weight_q[k]);
                failures++;
            end
    endtask

    // Echo cancellation
    task automatic cancellation();
        ec_band_model band;
        ec_config_t settings;
        logic [31:0] sent[$];
        logic [31:0] echo;
        logic [31:0] result;
        longint echo_i;
        longint echo_q;
        real echo_energy;
        real residual_energy;
        real erle_db;

        band = new(BINS);
        settings = RESET_CONFIG;
        settings.delay = ECHO_DELAY;
        settings.step_shift = CANCEL_STEP_SHIFT;
        echo_energy = 0.0;
        residual_energy = 0.0;

        for (int n = 0; n < CANCEL_FRAMES; n++) begin
            sent.push_front(next_random());
            echo_i = 0;
            echo_q = 0;
            if (n >= ECHO_DELAY + ECHO_LAG_A) begin
                echo_i += ECHO_GAIN_A_I * part_i(sent[ECHO_DELAY + ECHO_LAG_A]) - ECHO_GAIN_A_Q * part_q(sent[ECHO_DELAY + ECHO_LAG_A]);
                echo_q += ECHO_GAIN_A_I * part_q(sent[ECHO_DELAY + ECHO_LAG_A]) + ECHO_GAIN_A_Q * part_i(sent[ECHO_DELAY + ECHO_LAG_A]);
            end
            if (n >= ECHO_DELAY + ECHO_LAG_B) begin
                echo_i += ECHO_GAIN_B_I * part_i(sent[ECHO_DELAY + ECHO_LAG_B]) - ECHO_GAIN_B_Q * part_q(sent[ECHO_DELAY + ECHO_LAG_B]);
                echo_q += ECHO_GAIN_B_I * part_q(sent[ECHO_DELAY + ECHO_LAG_B]) + ECHO_GAIN_B_Q * part_i(sent[ECHO_DELAY + ECHO_LAG_B]);
            end
            echo = pack(saturate(rnd(echo_i, 14), 16), saturate(rnd(echo_q, 14), 16));
            if (sent.size() > 64)
                void'(sent.pop_back());

            result = band.frame(echo, sent[0], settings);

            if (n % REPORT_EVERY >= REPORT_EVERY - MEASURE_FRAMES) begin
                echo_energy += real'(part_i(echo)) ** 2 + real'(part_q(echo)) ** 2;
                residual_energy += real'(part_i(result)) ** 2 + real'(part_q(result)) ** 2;
            end

            // ERLE report
            if ((n + 1) % REPORT_EVERY == 0) begin
                erle_db = 10.0 * $log10(echo_energy / (residual_energy + 1.0));
                $display("MODEL ERLE %0.1f dB after %0d frames (last %0d frames), BINS %0d, D %0d, STEP 0x%03x",
                         erle_db, n + 1, MEASURE_FRAMES, BINS, ECHO_DELAY, 'h140 | CANCEL_STEP_SHIFT);
                echo_energy = 0.0;
                residual_energy = 0.0;
            end
        end

        if (erle_db < MIN_ERLE_DB) begin
            $display("MODEL FAIL ERLE %0.1f dB after %0d frames is below %0.1f dB", erle_db, CANCEL_FRAMES, MIN_ERLE_DB);
            failures++;
        end
    endtask

    // Rounding noise. The fixed-point DFT state is compared with the same
    // recursion in floating point, on the same quantized twiddles and input.
    task automatic rounding_noise();
        ec_band_model band;
        ec_config_t settings;
        logic [31:0] result;
        logic [31:0] sent[$];
        real exact_i[BINS];
        real exact_q[BINS];
        real input_i;
        real input_q;
        real error;
        real worst_first;
        real worst_last;
        real square_first;
        real square_last;
        real pole;
        real bound;
        longint saturations;
        int half;

        band = new(BINS);
        settings = RESET_CONFIG;
        foreach (exact_i[k]) begin
            exact_i[k] = 0.0;
            exact_q[k] = 0.0;
        end

        // worst pole and bound
        pole = 0.0;
        for (int k = 0; k < BINS; k++)
            if ($sqrt(real'(band.cosine[k] ** 2 + band.sine[k] ** 2)) / 32768.0 > pole)
                pole = $sqrt(real'(band.cosine[k] ** 2 + band.sine[k] ** 2)) / 32768.0;
        bound = 0.5 * $sqrt(2.0) / (1.0 - pole);

        worst_first = 0.0;
        worst_last = 0.0;
        square_first = 0.0;
        square_last = 0.0;
        saturations = 0;
        half = NOISE_FRAMES / 2;

        for (int n = 0; n < NOISE_FRAMES; n++) begin
            sent.push_front(next_random());
            if (sent.size() > BINS + 1)
                void'(sent.pop_back());

            input_i = real'(rnd(part_i(sent[0]) - (sent.size() > BINS ? rnd(band.decay * part_i(sent[BINS]), 15) : 0), 6));
            input_q = real'(rnd(part_q(sent[0]) - (sent.size() > BINS ? rnd(band.decay * part_q(sent[BINS]), 15) : 0), 6));

            result = band.frame('0, sent[0], settings);
            if (result !== '0) begin
                $display("MODEL FAIL frame %0d: zero echo gave output 0x%08x", n, result);
                failures++;
            end

            for (int k = 0; k < BINS; k++) begin
                real v_i;
                real v_q;
                v_i = exact_i[k] + input_i;
                v_q = exact_q[k] + input_q;
                exact_i[k] = (band.cosine[k] * v_i - band.sine[k] * v_q) / 32768.0;
                exact_q[k] = (band.cosine[k] * v_q + band.sine[k] * v_i) / 32768.0;
                if (band.state_i[k] == 32767 || band.state_i[k] == -32768 || band.state_q[k] == 32767 || band.state_q[k] == -32768)
                    saturations++;
                error = $sqrt((band.state_i[k] - exact_i[k]) ** 2 + (band.state_q[k] - exact_q[k]) ** 2);
                if (n < half && error > worst_first)
                    worst_first = error;
                if (n >= half && error > worst_last)
                    worst_last = error;
                if (n < half)
                    square_first += error ** 2;
                else
                    square_last += error ** 2;
            end
        end

        $display("MODEL rounding noise over %0d frames of full-scale noise, zero echo: first half worst %0.2f LSB, rms %0.2f LSB; second half worst %0.2f LSB, rms %0.2f LSB",
                 NOISE_FRAMES, worst_first, $sqrt(square_first / (real'(half) * BINS)),
                 worst_last, $sqrt(square_last / (real'(NOISE_FRAMES - half) * BINS)));
        $display("MODEL worst pole %0.6f, bound 0.5*sqrt(2)/(1-pole) = %0.1f LSB, saturated states %0d", pole, bound, saturations);
        if (pole >= 1.0 || worst_first > bound || worst_last > bound || saturations != 0) begin
            $display("MODEL FAIL rounding noise is not held below the bound");
            failures++;
        end
    endtask

    initial begin
        unit_cases();
        cancellation();
        rounding_noise();
        if (failures == 0)
            $display("MODEL PASS");
        else
            $display("MODEL FAIL, %0d failures", failures);
        $finish;
    end

endmodule

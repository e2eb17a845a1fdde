// Bit-exact reference model of one sub-band canceller and its delay line
package ec_model_pkg;

    localparam int MIN_BINS = 48;
    localparam int MAX_BINS = 96;
    localparam int DELAY_WORDS = 256;

    // r * 2^15 for r = 1 - 2^-10
    localparam real DAMPED_SCALE = 32736.0;

    typedef struct {
        int delay;
        int step_shift;
        int beta;
        bit adapt;
    } ec_config_t;

    // STEP reset value 0x0142
    localparam ec_config_t RESET_CONFIG = '{delay: 0, step_shift: 2, beta: 4, adapt: 1'b1};

    // Fixed-point arithmetic

    function automatic longint rnd(longint value, int shift);
        if (shift <= 0)
            return value;
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint saturate(longint value, int bits);
        longint top;
        top = (64'sd1 <<< (bits - 1)) - 1;
        if (value > top)
            return top;
        if (value < -top - 1)
            return -top - 1;
        return value;
    endfunction

    function automatic int flog2(longint value);
        int result;
        result = 0;
        while (value > 1) begin
            value = value >>> 1;
            result++;
        end
        return result;
    endfunction

    function automatic longint round_half_away(real value);
        longint magnitude;
        if (value < 0.0) begin
            magnitude = longint'($floor(-value + 0.5));
            return -magnitude;
        end
        return longint'($floor(value + 0.5));
    endfunction

    function automatic longint part_i(logic [31:0] word);
        return longint'($signed(word[15:0]));
    endfunction

    function automatic longint part_q(logic [31:0] word);
        return longint'($signed(word[31:16]));
    endfunction

    function automatic logic [31:0] pack(longint value_i, longint value_q);
        logic [15:0] low;
        logic [15:0] high;
        low = value_i[15:0];
        high = value_q[15:0];
        return {high, low};
    endfunction

    class ec_band_model;

        int bin_count;
        longint cosine[];
        longint sine[];
        longint decay;

        longint state_i[];
        longint state_q[];
        longint weight_i[];
        longint weight_q[];
        longint power[];
        longint error8_i;
        longint error8_q;

        logic [31:0] history[DELAY_WORDS];
        int frame_count;

        // weight changes of the last frame
        longint update_sum;
        int update_moves;
        real rounding_sum;

        function new(int bin_count);
            real angle;
            real pi;
            real damping;

            this.bin_count = bin_count;
            cosine = new[bin_count];
            sine = new[bin_count];
            state_i = new[bin_count];
            state_q = new[bin_count];
            weight_i = new[bin_count];
            weight_q = new[bin_count];
            power = new[bin_count];

            pi = 3.14159265358979323846;
            for (int k = 0; k < bin_count; k++) begin
                angle = 2.0 * pi * k / bin_count;
                cosine[k] = round_half_away(DAMPED_SCALE * $cos(angle));
                sine[k] = round_half_away(DAMPED_SCALE * $sin(angle));
            end

            damping = 1.0;
            for (int k = 0; k < bin_count; k++)
                damping = damping * (1.0 - 1.0 / 1024.0);
            decay = round_half_away(damping * 32768.0);

            clear();
        endfunction

        function void clear();
            foreach (state_i[k]) begin
                state_i[k] = 0;
                state_q[k] = 0;
                weight_i[k] = 0;
                weight_q[k] = 0;
                power[k] = 0;
            end
            foreach (history[m])
                history[m] = '0;
            error8_i = 0;
            error8_q = 0;
            frame_count = 0;
            update_sum = 0;
            update_moves = 0;
            rounding_sum = 0.0;
        endfunction

        function ec_band_model copy();
            ec_band_model twin;
            twin = new(bin_count);
            twin.state_i = state_i;
            twin.state_q = state_q;
            twin.weight_i = weight_i;
            twin.weight_q = weight_q;
            twin.power = power;
            twin.error8_i = error8_i;
            twin.error8_q = error8_q;
            twin.history = history;
            twin.frame_count = frame_count;
            return twin;
        endfunction

        function bit same(ec_band_model other);
            if (frame_count != other.frame_count || error8_i != other.error8_i || error8_q != other.error8_q)
                return 1'b0;
            foreach (state_i[k])
                if (state_i[k] != other.state_i[k] || state_q[k] != other.state_q[k]
                    || weight_i[k] != other.weight_i[k] || weight_q[k] != other.weight_q[k]
                    || power[k] != other.power[k])
                    return 1'b0;
            foreach (history[m])
                if (history[m] !== other.history[m])
                    return 1'b0;
            return 1'b1;
        endfunction

        // One frame from the streams. The transmit sample enters the delay
        // line before x[n-D] and x[n-D-BINS] are read, so D = 0 works.
        function logic [31:0] frame(logic [31:0] received, logic [31:0] transmitted, ec_config_t config_now);
            int index;
            logic [31:0] reference_new;
            logic [31:0] reference_old;

            index = frame_count;
            history[index & (DELAY_WORDS - 1)] = transmitted;
            reference_new = history[(index - config_now.delay) & (DELAY_WORDS - 1)];
            reference_old = history[(index - config_now.delay - bin_count) & (DELAY_WORDS - 1)];
            frame_count++;
            return compute(received, reference_new, reference_old, config_now);
        endfunction

        // one frame on delayed references
        function logic [31:0] compute(logic [31:0] received, logic [31:0] reference_new,
                                      logic [31:0] reference_old, ec_config_t config_now);
            longint input_i;
            longint input_q;
            longint sum_i;
            longint sum_q;
            longint output_i;
            longint output_q;

            // per frame
            input_i = rnd(part_i(reference_new) - rnd(decay * part_i(reference_old), 15), 6);
            input_q = rnd(part_q(reference_new) - rnd(decay * part_q(reference_old), 15), 6);

            sum_i = 0;
            sum_q = 0;
            update_sum = 0;
            update_moves = 0;
            rounding_sum = 0.0;

            for (int k = 0; k < bin_count; k++) begin
                longint x_i;
                longint x_q;
                longint v_i;
                longint v_q;
                longint new_x_i;
                longint new_x_q;
                longint larger;
                longint smaller;
                longint magnitude;
                longint square;
                longint new_power;
                int step;
                longint product_i;
                longint product_q;
                longint new_w_i;
                longint new_w_q;

                x_i = state_i[k];
                x_q = state_q[k];

                // DFT state
                v_i = x_i + input_i;
                v_q = x_q + input_q;
                new_x_i = saturate(rnd(cosine[k] * v_i - sine[k] * v_q, 15), 16);
                new_x_q = saturate(rnd(cosine[k] * v_q + sine[k] * v_i, 15), 16);

                // magnitude and power from the old state
                larger = (x_i < 0 ? -x_i : x_i);
                smaller = (x_q < 0 ? -x_q : x_q);
                if (smaller > larger) begin
                    longint swap;
                    swap = larger;
                    larger = smaller;
                    smaller = swap;
                end
                magnitude = (larger + (smaller >>> 1)) >>> 6;
                if (magnitude > 255)
                    magnitude = 255;
                square = magnitude * magnitude;
                new_power = power[k] + ((square - power[k]) >>> config_now.beta);

                // step from the old power
                step = config_now.step_shift + flog2(power[k] > square ? power[k] : square);

                // weight update with the previous error
                new_w_i = weight_i[k];
                new_w_q = weight_q[k];
                if (config_now.adapt) begin
                    product_i = error8_i * x_i + error8_q * x_q;
                    product_q = error8_q * x_i - error8_i * x_q;
                    new_w_i = saturate(weight_i[k] + rnd(product_i, step), 16);
                    new_w_q = saturate(weight_q[k] + rnd(product_q, step), 16);
                    rounding_sum += real'(rnd(product_i, step) + rnd(product_q, step))
                                    - real'(product_i + product_q) / (2.0 ** step);
                end
                update_sum += (new_w_i - weight_i[k]) + (new_w_q - weight_q[k]);
                update_moves += int'(new_w_i != weight_i[k]) + int'(new_w_q != weight_q[k]);

                // product from the new values
                sum_i += new_w_i * new_x_i - new_w_q * new_x_q;
                sum_q += new_w_i * new_x_q + new_w_q * new_x_i;

                state_i[k] = new_x_i;
                state_q[k] = new_x_q;
                weight_i[k] = new_w_i;
                weight_q[k] = new_w_q;
                power[k] = new_power;
            end

            // after the last bin
            output_i = saturate(part_i(received) - rnd(sum_i, 14), 16);
            output_q = saturate(part_q(received) - rnd(sum_q, 14), 16);
            error8_i = saturate(rnd(output_i, 8), 8);
            error8_q = saturate(rnd(output_q, 8), 8);
            return pack(output_i, output_q);
        endfunction

    endclass

endpackage

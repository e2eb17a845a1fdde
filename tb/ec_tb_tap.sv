// IEEE 1149.1 master for the testbench
module ec_tb_tap (
    output logic tck,
    output logic tms,
    output logic tdi,
    output logic trst_n,
    input  logic tdo,
    input  logic tdo_oe
);

    localparam real PERIOD_NS = 50.0;

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t state = TEST_LOGIC_RESET;
    int errors = 0;
    realtime last_fall = 0.0;
    realtime last_update_dr = 0.0;
    bit checks_on = 1'b0;

    initial begin
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b0;
        forever #(PERIOD_NS / 2.0) tck = ~tck;
    end

    function automatic tap_state_t next_state(tap_state_t now, logic select);
        case (now)
            TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
            default: return select ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // tdo_oe
    always @(posedge tck) begin
        if (checks_on && trst_n) begin
            if (tdo_oe !== (state == SHIFT_DR || state == SHIFT_IR)) begin
                $display("BENCH ERROR tap: tdo_oe is %b in state %s", tdo_oe, state.name());
                errors++;
            end
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state(state, tms);
    end

    always @(negedge tck)
        last_fall = $realtime;

    // tdo timing
    always @(tdo) begin
        if (checks_on && trst_n && $realtime != last_fall && (state == SHIFT_DR || state == SHIFT_IR)) begin
            $display("BENCH ERROR tap: tdo changed at %0t, away from the falling edge at %0t", $realtime, last_fall);
            errors++;
        end
    end

    // One tck cycle. tms and tdi change on the falling edge and tdo is read
    // on the rising one.
    task automatic step(input logic select, input logic data, output logic sampled);
        @(negedge tck);
        if (state == UPDATE_DR)
            last_update_dr = $realtime;
        tms = select;
        tdi = data;
        @(posedge tck);
        sampled = tdo;
    endtask

    task automatic steps(input logic select, input int count);
        logic ignored;
        repeat (count) step(select, 1'b0, ignored);
    endtask

    // trst_n, released in the middle of the low phase of tck
    task automatic pulse_trst(input real length_ns);
        trst_n = 1'b0;
        tms = 1'b1;
        #(length_ns);
        @(negedge tck);
        #(PERIOD_NS / 4.0);
        trst_n = 1'b1;
    endtask

    task automatic go_idle();
        steps(1'b0, 1);
    endtask

    task automatic reset_by_tms();
        steps(1'b1, 5);
        steps(1'b0, 1);
    endtask

    // scans from and back to Run-Test/Idle
    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        logic bit_out;
        steps(1'b1, 2);
        steps(1'b0, 2);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, code[i], bit_out);
            captured[i] = bit_out;
        end
        steps(1'b1, 1);
        steps(1'b0, 1);
    endtask

    task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
        logic bit_out;
        data_out = '0;
        steps(1'b1, 1);
        steps(1'b0, 2);
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        steps(1'b1, 1);
        steps(1'b0, 1);
    endtask

endmodule

// TAP master for the netlist benches
module tap_driver #(
    parameter real PERIOD_NS = 50.0
) (
    output logic tck,
    output logic tms,
    output logic tdi,
    output logic trst_n,
    input  logic tdo
);

    initial begin
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b0;
        forever #(PERIOD_NS / 2.0) tck = ~tck;
    end

    // tms and tdi change on the falling edge, tdo is read on the rising one
    task automatic clock(input logic select, input logic data, output logic sampled);
        @(negedge tck);
        tms = select;
        tdi = data;
        @(posedge tck);
        sampled = tdo;
    endtask

    task automatic clocks(input logic select, input int count);
        logic ignored;
        repeat (count)
            clock(select, 1'b0, ignored);
    endtask

    // trst_n is released in the middle of a low phase, away from both edges
    task automatic reset(input real length_ns);
        trst_n = 1'b0;
        tms = 1'b1;
        #(length_ns);
        @(negedge tck);
        #(PERIOD_NS / 4.0);
        trst_n = 1'b1;
    endtask

    // Test-Logic-Reset to Run-Test/Idle
    task automatic idle();
        clocks(1'b0, 1);
    endtask

    // Both shifts start and end in Run-Test/Idle, least significant bit first
    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        logic sampled;
        clocks(1'b1, 2);
        clocks(1'b0, 2);
        for (int i = 0; i < 4; i++) begin
            clock(i == 3, code[i], sampled);
            captured[i] = sampled;
        end
        clocks(1'b1, 1);
        clocks(1'b0, 1);
    endtask

    task automatic shift_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
        logic sampled;
        captured = 'x;
        clocks(1'b1, 1);
        clocks(1'b0, 2);
        for (int i = 0; i < length; i++) begin
            clock(i == length - 1, data[i], sampled);
            captured[i] = sampled;
        end
        clocks(1'b1, 1);
        clocks(1'b0, 1);
    endtask

endmodule

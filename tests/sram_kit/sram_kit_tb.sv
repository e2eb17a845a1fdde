// Kit models of the two-port SRAMs: a word read on port A at the edge after its port B write
module sram_kit_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // 160 MHz grade, one clock on both ports
    localparam real CLK_PERIOD_NS = 6.25;
    localparam real TIMEOUT_NS = 100000.0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic start = 1'b0;
    logic same_edge;
    logic wide_done;
    logic narrow_done;
    int   wide_failures;
    int   narrow_failures;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    sram_kit_case #(.WIDTH(32)) u_wide (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .same_edge (same_edge),
        .done      (wide_done),
        .failures  (wide_failures)
    );

    sram_kit_case #(.WIDTH(16)) u_narrow (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .same_edge (same_edge),
        .done      (narrow_done),
        .failures  (narrow_failures)
    );

    // The failing case (+same_edge) issues each functional port B write on
    // the edge of its port A read. The kit model then returns the word from
    // before the write, and the check must fail.
    initial begin
        same_edge = $test$plusargs("same_edge");
        if (same_edge) begin
            $display("SRAMKIT writes on the edge of their read (+same_edge)");
        end

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        start = 1'b1;
        wait (wide_done && narrow_done);

        if (wide_failures == 0 && narrow_failures == 0) begin
            $display("SRAMKIT PASS");
        end else begin
            $display("SRAMKIT FAIL %0d mismatches", wide_failures + narrow_failures);
            $error("kit SRAM check failed");
        end
        $finish;
    end

    initial begin
        #(TIMEOUT_NS);
        $display("SRAMKIT FAIL no end after %0.0f ns", TIMEOUT_NS);
        $error("kit SRAM check timed out");
        $finish;
    end

endmodule

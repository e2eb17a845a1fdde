// Partition bench: reset and BIST select at the pins of ec_band
module ec_band_tb;

    import ec_tb_pkg::*;

    localparam real WATCHDOG_NS = 200000.0;

    real period_ns = 7.142;
    string test_name = "reset";
    int errors = 0;
    longint cycle = 0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle++;

    // Design, with every input held low until the bench drives it

    logic        frame_valid = 1'b0;
    logic        frame_ready;
    logic [31:0] frame_rx = '0;
    logic [31:0] frame_ref_new = '0;
    logic [31:0] frame_ref_old = '0;
    logic        result_valid;
    logic        result_ready = 1'b1;
    logic [31:0] result_data;
    logic        bist_en = 1'b0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    logic        bist_port_b = 1'b0;
    logic [7:0]  bist_addr = '0;
    logic        bist_data = 1'b0;
    logic        bist_clear = 1'b0;
    logic [2:0]  bist_fail;
    logic        bist_idle;
    logic [3:0]  scan_out;

    ec_band dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out),
        .frame_valid    (frame_valid),
        .frame_ready    (frame_ready),
        .frame_rx       (frame_rx),
        .frame_ref_new  (frame_ref_new),
        .frame_ref_old  (frame_ref_old),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_data    (result_data),
        .cfg_step_shift (4'd2),
        .cfg_beta       (4'd4),
        .cfg_adapt      (1'b1),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_port_b    (bist_port_b),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail),
        .bist_idle      (bist_idle)
    );

    function automatic void fail(string text);
        errors++;
        if (errors <= 50)
            $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, text);
    endfunction

    // Frames are offered on the falling edge and move on a rising edge with
    // frame_valid and frame_ready both high.
    int frames_taken = 0;
    int results_taken = 0;
    int frames_offered = 0;

    always @(posedge clk) begin
        if (rst_n && frame_valid && frame_ready === 1'b1)
            frames_taken++;
        if (rst_n && result_valid === 1'b1 && result_ready)
            results_taken++;
    end

    always @(negedge clk) begin
        if (frames_offered > frames_taken) begin
            frame_valid = 1'b1;
        end else begin
            frame_valid = 1'b0;
        end
        frame_rx = $urandom();
        frame_ref_new = $urandom();
        frame_ref_old = $urandom();
    end

    // Edges from the first rising edge with rst_n high, counted as edge 0,
    // to the first one that sees bist_idle high. frame_ready must stay low
    // until then.
    task automatic release_reset(int expected);
        int count;
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b1;
        count = -1;
        do begin
            @(posedge clk);
            count++;
            if (frame_ready !== 1'b0)
                fail($sformatf("frame_ready is %b at edge %0d after reset, before bist_idle", frame_ready, count));
        end while (bist_idle !== 1'b1 && count < 400);
        $display("BENCH %s: bist_idle high from edge %0d after reset", test_name, count);
        if (count != expected)
            fail($sformatf("bist_idle high from edge %0d after reset, not %0d", count, expected));
    endtask

    // rst_n acts at once, without a clock edge
    task automatic assert_reset();
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        #(1.0);
        if ({frame_ready, result_valid, bist_idle, bist_fail} !== 6'd0)
            fail($sformatf("outputs ready %b valid %b idle %b fail %b straight after rst_n", frame_ready,
                           result_valid, bist_idle, bist_fail));
        frames_offered = frames_taken;
        #(RST_MIN_NS);
    endtask

    task automatic test_reset();
        int delay;

        #(RST_MIN_NS);
        release_reset(PARTITION_IDLE_CYCLES);
        ec_tb_fault_pkg::check_men_rule = 1'b1;

        // idle, then with frames and results in flight
        for (int round = 0; round < 6; round++) begin
            frames_offered = frames_taken + round;
            delay = 20 + 37 * round;
            repeat (delay) @(posedge clk);
            ec_tb_fault_pkg::check_men_rule = 1'b0;
            assert_reset();
            release_reset(PARTITION_IDLE_CYCLES);
            ec_tb_fault_pkg::check_men_rule = 1'b1;
        end
        if (frames_taken == 0 || results_taken == 0)
            fail($sformatf("%0d frames and %0d results moved", frames_taken, results_taken));
    endtask

    // A frame offered in the same cycle as bist_en must wait for the run.
    task automatic test_bist_select();
        int taken_before;

        #(RST_MIN_NS);
        release_reset(PARTITION_IDLE_CYCLES);
        ec_tb_fault_pkg::check_men_rule = 1'b1;
        repeat (40) @(posedge clk);

        // frame_valid and bist_en change on the same falling edge
        @(posedge clk);
        taken_before = frames_taken;
        frames_offered = frames_taken + 1;
        @(negedge clk);
        bist_en = 1'b1;
        repeat (30) @(posedge clk);
        if (frames_taken != taken_before)
            fail("a frame was taken while bist_en was high");
        if (bist_idle !== 1'b0)
            fail("bist_idle is high with bist_en high");

        @(negedge clk);
        bist_en = 1'b0;
        repeat (400) @(posedge clk);
        if (frames_taken != taken_before + 1)
            fail($sformatf("%0d frames taken after bist_en fell, expected 1", frames_taken - taken_before));
    endtask

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH ERROR %s: watchdog", test_name);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        case (test_name)
            "reset": test_reset();
            "bist_select": test_bist_select();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        repeat (100) @(posedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

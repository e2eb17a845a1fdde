// Four-state reset check of lucerne_ec from power-up
module fourstate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 7.142;
    localparam real RST_LENGTH_NS = 200.0;
    localparam real TRST_LENGTH_NS = 100.0;
    localparam int READY_LIMIT = 270;
    localparam int CYCLES_AFTER_READY = 20;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    // IDCODE of the part, version 2 from release 1.2 (+idcode=HEX)
    logic [31:0] IDCODE_VALUE = 32'h1EC01001;
    initial void'($value$plusargs("idcode=%h", IDCODE_VALUE));

    int errors = 0;

    // clocks and resets
    // rst_n starts unknown and falls at time 0, so the asynchronous clears
    // see an edge, as they would at power-up.
    logic clk = 1'b0;
    logic rst_n;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    // design, inputs idle
    logic [3:0]       rx_tvalid = '0;
    logic [3:0][31:0] rx_tdata = '0;
    logic [3:0]       rx_tuser = '0;
    wire  [3:0]       rx_tready;
    logic [3:0]       tx_tvalid = '0;
    logic [3:0][31:0] tx_tdata = '0;
    wire  [3:0]       tx_tready;
    wire  [3:0]       out_tvalid;
    wire  [3:0][31:0] out_tdata;
    wire  [3:0]       out_tuser;
    logic [3:0]       out_tready = '1;
    logic             tck;
    logic             tms;
    logic             tdi;
    wire              tdo;
    wire              tdo_oe;
    logic             trst_n;
    logic             scan_en = 1'b0;
    logic             test_mode = 1'b0;
    logic [7:0]       scan_in = '0;
    wire  [7:0]       scan_out;

    lucerne_ec_arrays u_dut (
        .rx_tvalid  (rx_tvalid),
        .rx_tdata   (rx_tdata),
        .rx_tuser   (rx_tuser),
        .rx_tready  (rx_tready),
        .tx_tvalid  (tx_tvalid),
        .tx_tdata   (tx_tdata),
        .tx_tready  (tx_tready),
        .out_tvalid (out_tvalid),
        .out_tdata  (out_tdata),
        .out_tuser  (out_tuser),
        .out_tready (out_tready),
        .clk        (clk),
        .rst_n      (rst_n),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .tdo_oe     (tdo_oe),
        .trst_n     (trst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    tap_driver u_tap (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo)
    );

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("FOURSTATE ERROR %0.3f ns: %s", $realtime, message);
    endtask

    // Samples on every falling edge of clk from the first rising edge in reset
    // scan_out is left out, because it is undefined in functional use.
    bit checking = 1'b0;
    int samples = 0;

    always @(posedge clk)
        if (rst_n === 1'b0)
            checking <= 1'b1;

    always @(negedge clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(rx_tready))
                fail($sformatf("rx tready is %b", rx_tready));
            if ($isunknown(tx_tready))
                fail($sformatf("tx tready is %b", tx_tready));
            if ($isunknown(out_tvalid))
                fail($sformatf("out tvalid is %b", out_tvalid));
            if ($isunknown(out_tuser))
                fail($sformatf("out tuser is %b", out_tuser));
            if ($isunknown(tdo_oe))
                fail($sformatf("tdo_oe is %b", tdo_oe));
            if (tdo_oe === 1'b1 && $isunknown(tdo))
                fail($sformatf("tdo is %b with tdo_oe high", tdo));
            for (int b = 0; b < 4; b++)
                if (out_tvalid[b] === 1'b1 && $isunknown(out_tdata[b]))
                    fail($sformatf("out%0d tdata is %h with tvalid high", b, out_tdata[b]));
        end
    end

    // Streams closed and silent while rst_n is low
    always @(negedge clk) begin
        if (checking && rst_n === 1'b0) begin
            if (rx_tready !== '0 || tx_tready !== '0)
                fail($sformatf("tready %b %b during rst_n", rx_tready, tx_tready));
            if (out_tvalid !== '0)
                fail($sformatf("out tvalid %b during rst_n", out_tvalid));
        end
    end

    // clk domain
    int cycles_to_ready = -1;

    initial begin
        int cycle;
        #0;
        rst_n = 1'b0;
        #(RST_LENGTH_NS);
        rst_n = 1'b1;

        cycle = 0;
        while (cycles_to_ready < 0 && cycle <= READY_LIMIT) begin
            @(posedge clk);
            cycle++;
            @(negedge clk);
            if (rx_tready === '1 && tx_tready === '1)
                cycles_to_ready = cycle;
        end
        if (cycles_to_ready < 0)
            fail($sformatf("tready %b %b after %0d cycles", rx_tready, tx_tready, READY_LIMIT));
        else
            $display("FOURSTATE every tready high from clk edge %0d after the release of rst_n", cycles_to_ready);

        repeat (CYCLES_AFTER_READY) begin
            @(negedge clk);
            if (rx_tready !== '1 || tx_tready !== '1)
                fail($sformatf("tready fell again: %b %b", rx_tready, tx_tready));
            if (out_tvalid !== '0)
                fail($sformatf("out tvalid %b with no input", out_tvalid));
        end
    end

    // IDCODE read after reset, so that tdo is also checked with tdo_oe high
    initial begin
        logic [3:0] captured_ir;
        logic [31:0] captured_dr;

        u_tap.reset(TRST_LENGTH_NS);
        wait (cycles_to_ready >= 0 || errors > 0);
        u_tap.idle();
        u_tap.shift_ir(IR_IDCODE, captured_ir);
        if (captured_ir !== 4'b0001)
            fail($sformatf("Capture-IR gave %b", captured_ir));
        u_tap.shift_dr(32'd0, 32, captured_dr);
        if (captured_dr !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %h", captured_dr));

        repeat (4) @(negedge clk);
        if (samples < READY_LIMIT)
            fail($sformatf("only %0d samples taken", samples));
        if (errors == 0) begin
            $display("FOURSTATE PASS %0d samples", samples);
        end else begin
            $display("FOURSTATE FAIL %0d errors", errors);
            $error("four-state check failed");
        end
        $finish;
    end

    initial begin
        #(20000.0);
        $display("FOURSTATE FAIL no end after 20 us");
        $error("four-state check timed out");
        $finish;
    end

endmodule

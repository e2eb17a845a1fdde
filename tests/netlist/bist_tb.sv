// Memory BIST of lucerne_ec started and read through the TAP
module bist_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 7.142;
    localparam real RST_LENGTH_NS = 200.0;
    localparam real TRST_LENGTH_NS = 100.0;
    localparam int READY_LIMIT = 270;
    localparam real DONE_LIMIT_NS = 80000.0;
    localparam int RUN_MIN_CYCLES = 5456;
    localparam logic [3:0] IR_BISTCTRL = 4'b0010;
    localparam logic [3:0] IR_BISTSTAT = 4'b0011;

    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("BIST ERROR %0.3f ns: %s", $realtime, message);
    endtask

    // clocks and resets
    logic clk = 1'b0;
    logic rst_n;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    // design, streams idle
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

    // Injected fault
    // +fault_sram=N picks the SRAM of pass bit N, numbered as the BISTSTAT
    // register numbers them. The models match it by parts of its instance
    // path, which a flat netlist keeps in its escaped names. +fault_kind is
    // stuck (a cell stuck at fault_value), word (a port B write to the word
    // is lost) or bit (a port B write leaves fault_bit of the word as it was).
    // +band_srams=1p64 takes the partitions of the single-port derivative,
    // whose one port takes the write faults and whose words are 64 bits.
    int fault_sram = -1;
    logic [15:0] expected_pass = '1;

    task automatic set_fault();
        int word_address = 37;
        int bit_index = 5;
        int stuck_value = 1;
        string kind_name = "stuck";
        string band_srams = "";
        string wide_sram;
        string narrow_sram;
        int band;

        if (!$value$plusargs("fault_sram=%d", fault_sram))
            return;
        void'($value$plusargs("fault_address=%d", word_address));
        void'($value$plusargs("fault_bit=%d", bit_index));
        void'($value$plusargs("fault_value=%d", stuck_value));
        void'($value$plusargs("fault_kind=%s", kind_name));
        if ($value$plusargs("band_srams=%s", band_srams) && band_srams != "1p64")
            $fatal(1, "band_srams=%s is not 1p64", band_srams);

        case (kind_name)
            "stuck": ec_tb_fault_pkg::kind = ec_tb_fault_pkg::STUCK;
            "word": ec_tb_fault_pkg::kind = ec_tb_fault_pkg::PORT_B_WORD;
            "bit": ec_tb_fault_pkg::kind = ec_tb_fault_pkg::PORT_B_BIT;
            default: $fatal(1, "fault_kind=%s is not stuck, word or bit", kind_name);
        endcase
        if (kind_name != "stuck" && (fault_sram < 4 || fault_sram > 15))
            $fatal(1, "fault_sram=%0d has no port B", fault_sram);

        wide_sram = band_srams == "1p64" ? "RM_IHPSG13_1P_64x64_c2_bm_bist" : "RM_IHPSG13_2P_256x32_c2_bm_bist";
        narrow_sram = band_srams == "1p64" ? "RM_IHPSG13_1P_64x64_c2_bm_bist" : "RM_IHPSG13_2P_256x16_c2_bm_bist";
        ec_tb_fault_pkg::path_parts.delete();
        if (fault_sram >= 0 && fault_sram < 4) begin
            ec_tb_fault_pkg::macro_name = "RM_IHPSG13_1P_256x32_c2_bm_bist";
            ec_tb_fault_pkg::path_parts.push_back($sformatf("u_feeder%0d", fault_sram));
            ec_tb_fault_pkg::path_parts.push_back("u_delay_line");
        end else if (fault_sram >= 4 && fault_sram < 16) begin
            band = (fault_sram - 4) / 3;
            ec_tb_fault_pkg::path_parts.push_back($sformatf("u_band%0d", band));
            case ((fault_sram - 4) % 3)
                0: begin
                    ec_tb_fault_pkg::macro_name = wide_sram;
                    ec_tb_fault_pkg::path_parts.push_back("u_state_sram");
                end
                1: begin
                    ec_tb_fault_pkg::macro_name = wide_sram;
                    ec_tb_fault_pkg::path_parts.push_back("u_weight_sram");
                end
                default: begin
                    ec_tb_fault_pkg::macro_name = narrow_sram;
                    ec_tb_fault_pkg::path_parts.push_back("u_power_sram");
                end
            endcase
        end else begin
            $fatal(1, "fault_sram=%0d names no SRAM", fault_sram);
        end
        ec_tb_fault_pkg::address = word_address;
        ec_tb_fault_pkg::bit_index = bit_index;
        ec_tb_fault_pkg::stuck_value = stuck_value[0];
        ec_tb_fault_pkg::active = 1'b1;
        expected_pass[fault_sram] = 1'b0;
        case (ec_tb_fault_pkg::kind)
            ec_tb_fault_pkg::STUCK: $display("BIST fault: %s %p bit %0d of word %0d stuck at %0d",
                                             ec_tb_fault_pkg::macro_name, ec_tb_fault_pkg::path_parts, bit_index,
                                             word_address, stuck_value);
            ec_tb_fault_pkg::PORT_B_WORD: $display("BIST fault: %s %p port B write of word %0d lost",
                                                   ec_tb_fault_pkg::macro_name, ec_tb_fault_pkg::path_parts,
                                                   word_address);
            default: $display("BIST fault: %s %p port B write of word %0d leaves bit %0d", ec_tb_fault_pkg::macro_name,
                              ec_tb_fault_pkg::path_parts, word_address, bit_index);
        endcase
    endtask

    // Streams must close while BIST runs
    bit closed_seen = 1'b0;

    always @(negedge clk)
        if (rst_n === 1'b1 && rx_tready === '0 && tx_tready === '0)
            closed_seen = 1'b1;

    task automatic read_status(output logic done, output logic [15:0] pass);
        logic [3:0] captured_ir;
        logic [31:0] captured;
        u_tap.shift_ir(IR_BISTSTAT, captured_ir);
        if (captured_ir !== 4'b0001)
            fail($sformatf("Capture-IR gave %b", captured_ir));
        u_tap.shift_dr(32'd0, 17, captured);
        if ($isunknown(captured[16:0]))
            fail($sformatf("BISTSTAT has unknown bits: %b", captured[16:0]));
        done = captured[16];
        pass = captured[15:0];
    endtask

    initial begin
        int cycle;
        logic [3:0] captured_ir;
        logic [31:0] captured;
        logic done;
        logic [15:0] pass;
        logic [15:0] pass_again;
        realtime start_time;
        int polls;

        set_fault();
        if ($value$plusargs("expected_pass=%h", expected_pass))
            $display("BIST expected pass bits %h", expected_pass);

        // resets at their minimum, TAP and clk domain together
        #0;
        rst_n = 1'b0;
        fork
            u_tap.reset(TRST_LENGTH_NS);
            #(RST_LENGTH_NS) rst_n = 1'b1;
        join

        cycle = 0;
        while (!(rx_tready === '1 && tx_tready === '1) && cycle <= READY_LIMIT + 40) begin
            @(negedge clk);
            cycle++;
        end
        if (rx_tready !== '1 || tx_tready !== '1) begin
            fail($sformatf("tready %b %b long after reset", rx_tready, tx_tready));
            $fatal(1, "design never left reset");
        end
        ec_tb_fault_pkg::check_men_rule = 1'b1;

        // start request
        u_tap.idle();
        u_tap.shift_ir(IR_BISTCTRL, captured_ir);
        if (captured_ir !== 4'b0001)
            fail($sformatf("Capture-IR gave %b", captured_ir));
        closed_seen = 1'b0;
        u_tap.shift_dr(32'd1, 1, captured);
        if (captured[0] !== 1'b0)
            fail($sformatf("BISTCTRL captured %b before the start", captured[0]));
        start_time = $realtime;

        // poll BISTSTAT until done
        polls = 0;
        done = 1'b0;
        while (done !== 1'b1) begin
            read_status(done, pass);
            polls++;
            if (polls == 1 && done !== 1'b0)
                fail("done reads 1 at the first poll after the start");
            if ($realtime - start_time > DONE_LIMIT_NS) begin
                fail($sformatf("done still low %0.0f ns after the start", $realtime - start_time));
                break;
            end
        end
        $display("BIST done read after %0.1f us and %0d polls", ($realtime - start_time) / 1000.0, polls);
        if (done === 1'b1 && $realtime - start_time < RUN_MIN_CYCLES * CLK_PERIOD_NS)
            fail($sformatf("done read %0.1f us after the start, shorter than a whole run", ($realtime - start_time) / 1000.0));

        if (done === 1'b1) begin
            read_status(done, pass_again);
            if (done !== 1'b1 || pass_again !== pass)
                fail($sformatf("BISTSTAT moved while done: %b %h after %h", done, pass_again, pass));
            if (pass !== expected_pass)
                fail($sformatf("pass bits %h, expected %h", pass, expected_pass));
            else
                $display("BIST pass bits %h as expected", pass);
        end
        if (!closed_seen)
            fail("no stream closed during the run");

        if (errors == 0) begin
            $display("BIST PASS");
        end else begin
            $display("BIST FAIL %0d errors", errors);
            $error("memory BIST check failed");
        end
        $finish;
    end

    initial begin
        #(DONE_LIMIT_NS + 20000.0);
        $display("BIST FAIL no end");
        $error("memory BIST check timed out");
        $finish;
    end

endmodule

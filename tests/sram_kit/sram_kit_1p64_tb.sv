// 64x64 single-port SRAM under random stimulus, traced for comparison between models
module sram_kit_1p64_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 7.142;
    localparam int WORDS = 64;
    localparam int RANDOM_CYCLES = 6000;
    localparam int BIST_CYCLES = 3000;

    logic clk = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    // macro pins, all known from time zero
    logic        men = 1'b0;
    logic        wen = 1'b0;
    logic        ren = 1'b0;
    logic [5:0]  addr = '0;
    logic [63:0] din = '0;
    logic [63:0] bm = '0;
    logic        bist_en = 1'b0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    logic [5:0]  bist_addr = '0;
    logic [63:0] bist_din = '0;
    logic [63:0] bist_bm = '0;
    logic [63:0] dout;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // The stimulus comes from a generator of our own rather than $urandom,
    // so that it stays the same whichever model is compiled beside it.
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    function automatic logic [63:0] next_random();
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    endfunction

    function automatic int below(int limit);
        return int'(next_random() % longint'(limit));
    endfunction

    // Bit masks: whole word, none, either half, a quarter, single bits and
    // random patterns
    function automatic logic [63:0] random_mask();
        case (below(8))
            0, 1: return '1;
            2: return '0;
            3: return below(2) == 0 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
            4: return 64'hFFFF << (16 * below(4));
            5: return 64'd1 << below(64);
            default: return next_random();
        endcase
    endfunction

    // operation counts, each of which must be seen
    int reads = 0;
    int writes = 0;
    int masked_writes = 0;
    int write_throughs = 0;
    int holds = 0;
    int disabled = 0;
    int bist_reads = 0;
    int bist_writes = 0;
    int bist_write_throughs = 0;
    int errors = 0;

    // DOUT after every edge, with the cycle and the operation just sampled
    int trace;
    longint cycle = 0;
    string operation = "none";

    always @(negedge clk) begin
        $fdisplay(trace, "%0d %s %h", cycle, operation, dout);
        cycle++;
    end

    task automatic quiet();
        @(negedge clk);
        #0.1;
        men = 1'b0;
        bist_men = 1'b0;
        operation = "none";
    endtask

    // every MEN low at the edges before, at and after a change of BIST_EN
    task automatic set_bist_en(logic value);
        quiet();
        quiet();
        bist_en = value;
        quiet();
        quiet();
    endtask

    // one functional access, with the BIST pins left random
    task automatic functional(logic enable, logic write, logic read, int address, logic [63:0] data,
                              logic [63:0] mask);
        @(negedge clk);
        #0.1;
        men = enable;
        wen = write;
        ren = read;
        addr = 6'(address);
        din = data;
        bm = mask;
        bist_men = next_random() % 2;
        bist_wen = next_random() % 2;
        bist_ren = next_random() % 2;
        bist_addr = 6'(next_random());
        bist_din = next_random();
        bist_bm = next_random();
        if (!enable) begin
            operation = "disabled";
            disabled++;
        end else if (write && read) begin
            operation = "write-through";
            write_throughs++;
        end else if (write) begin
            operation = mask == '1 ? "write" : "masked-write";
            writes++;
            if (mask != '1)
                masked_writes++;
        end else if (read) begin
            operation = "read";
            reads++;
        end else begin
            operation = "hold";
            holds++;
        end
    endtask

    // one BIST access, with the functional pins left random
    task automatic bist(logic enable, logic write, logic read, int address, logic [63:0] data, logic [63:0] mask);
        @(negedge clk);
        #0.1;
        bist_men = enable;
        bist_wen = write;
        bist_ren = read;
        bist_addr = 6'(address);
        bist_din = data;
        bist_bm = mask;
        men = 1'b0;
        wen = next_random() % 2;
        ren = next_random() % 2;
        addr = 6'(next_random());
        din = next_random();
        bm = next_random();
        operation = !enable ? "bist-disabled" : write && read ? "bist-write-through" : write ? "bist-write"
                    : read ? "bist-read" : "bist-hold";
        if (enable && write && read)
            bist_write_throughs++;
        else if (enable && write)
            bist_writes++;
        else if (enable && read)
            bist_reads++;
    endtask

    function automatic void expect_seen(string what, int count);
        if (count == 0) begin
            errors++;
            $display("SRAMKIT ERROR no %s in the stimulus", what);
        end
    endfunction

    initial begin
        string trace_name;

        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("SRAMKIT FAIL no +trace= file");
            $error("no trace file");
            $finish;
        end
        trace = $fopen(trace_name, "w");

        // the model's pin rules from the second edge, once its history is known
        repeat (3) quiet();
        ec_tb_fault_pkg::check_men_rule = 1'b1;

        // every word written once, then read back
        for (int address = 0; address < WORDS; address++)
            functional(1'b1, 1'b1, 1'b0, address, next_random(), '1);
        for (int address = 0; address < WORDS; address++)
            functional(1'b1, 1'b0, 1'b1, address, '0, '0);

        // random functional accesses
        for (int n = 0; n < RANDOM_CYCLES; n++)
            functional(below(5) != 0, below(2) == 0, below(3) != 0, below(WORDS), next_random(), random_mask());

        // the same on the BIST pins
        set_bist_en(1'b1);
        for (int n = 0; n < BIST_CYCLES; n++)
            bist(below(5) != 0, below(2) == 0, below(3) != 0, below(WORDS), below(2) == 0 ? '0 : '1,
                 below(4) == 0 ? random_mask() : '1);
        set_bist_en(1'b0);

        // every word read back after the BIST accesses
        for (int address = 0; address < WORDS; address++)
            functional(1'b1, 1'b0, 1'b1, address, '0, '0);
        repeat (3) quiet();

        expect_seen("read", reads);
        expect_seen("full write", writes - masked_writes);
        expect_seen("masked write", masked_writes);
        expect_seen("write-through", write_throughs);
        expect_seen("hold", holds);
        expect_seen("disabled cycle", disabled);
        expect_seen("BIST read", bist_reads);
        expect_seen("BIST write", bist_writes);
        expect_seen("BIST write-through", bist_write_throughs);
        $display("SRAMKIT RM_IHPSG13_1P_64x64_c2_bm_bist: %0d cycles traced, %0d reads, %0d writes (%0d masked), %0d write-throughs, %0d holds, %0d disabled, BIST %0d reads, %0d writes, %0d write-throughs",
                 cycle, reads, writes, masked_writes, write_throughs, holds, disabled, bist_reads, bist_writes,
                 bist_write_throughs);
        $fclose(trace);
        if (errors == 0)
            $display("SRAMKIT TRACED");
        else
            $error("stimulus incomplete");
        $finish;
    end

endmodule

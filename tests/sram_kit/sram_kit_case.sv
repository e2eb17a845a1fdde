// One two-port SRAM wrapper on the kit's model, port B write and port A read
module sram_kit_case #(
    parameter int WIDTH = 32
) (
    input  logic clk,
    input  logic rst_n,
    input  logic start,
    input  logic same_edge,
    output logic done,
    output int   failures
);

    localparam string MACRO = $sformatf("RM_IHPSG13_2P_256x%0d_c2_bm_bist", WIDTH);
    localparam int WORDS = 256;
`ifdef FUNCTIONAL
    localparam string VIEW = "functional view";
`else
    localparam string VIEW = "timed view";
`endif

    typedef logic [WIDTH-1:0] word_t;

    // wrapper inputs, as the partition drives them outside scan
    logic       test_mode = 1'b0;
    logic       read_enable = 1'b0;
    logic [7:0] read_addr = '0;
    word_t      read_data;
    logic       write_enable = 1'b0;
    logic [7:0] write_addr = '0;
    word_t      write_data = '0;
    logic       bist_en = 1'b0;
    logic       bist_men = 1'b0;
    logic       bist_wen = 1'b0;
    logic       bist_ren = 1'b0;
    logic       bist_port_b = 1'b0;
    logic [7:0] bist_addr = '0;
    logic       bist_data = 1'b0;

    if (WIDTH == 32) begin : g_wide
        ec_sram_2p_256x32 u_sram (.*);
    end else begin : g_narrow
        ec_sram_2p_256x16 u_sram (.*);
    end

    // read register, as stage R1 takes the read data
    word_t read_register;

    always_ff @(posedge clk) begin
        read_register <= read_data;
    end

    // expected contents
    word_t image [WORDS];
    int    functional_reads = 0;
    int    bist_reads = 0;
    int    untouched_reads = 0;

    function automatic word_t preload(int address);
        return {(WIDTH / 8){8'(address) ^ 8'h3C}};
    endfunction

    function automatic int neighbour(int address);
        return address == WORDS - 1 ? address - 1 : address + 1;
    endfunction

    task automatic compare(int address, word_t expected, string what);
        if (read_register !== expected) begin
            failures++;
            $display("SRAMKIT ERROR %0.3f ns %s word %0d (%s): port A gave %h, %h expected",
                $realtime, MACRO, address, what, read_register, expected);
        end
    endtask

    // Inputs change on the falling edge, so the rising edge after samples
    // them with half a period of setup and hold. The timed view of the kit
    // model checks 1 ns of each.
    task automatic idle();
        @(negedge clk);
        read_enable = 1'b0;
        write_enable = 1'b0;
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
    endtask

    task automatic drive(logic read, int read_address, logic write, int write_address, word_t data);
        @(negedge clk);
        read_enable = read;
        read_addr = 8'(read_address);
        write_enable = write;
        write_addr = 8'(write_address);
        write_data = data;
        if (write) begin
            image[write_address] = data;
        end
    endtask

    task automatic drive_bist(logic read, logic write, int address, logic data);
        @(negedge clk);
        bist_men = read | write;
        bist_wen = write;
        bist_ren = read;
        bist_port_b = 1'b1;
        bist_addr = 8'(address);
        bist_data = data;
        if (write) begin
            image[address] = {WIDTH{data}};
        end
    endtask

    // Port B writes the word at edge E and port A reads it at edge E + 1.
    // The read register holds it after edge E + 2, when port A reads the
    // word beside it, which nothing wrote since the preload. With same_edge
    // set the write moves to edge E + 1, beside its read.
    task automatic functional_case(int address, word_t pattern);
        word_t untouched;

        untouched = image[neighbour(address)];
        if (same_edge) begin
            idle();
            drive(1'b1, address, 1'b1, address, pattern);
        end else begin
            drive(1'b0, 0, 1'b1, address, pattern);
            drive(1'b1, address, 1'b0, 0, '0);
        end
        drive(1'b1, neighbour(address), 1'b0, 0, '0);
        idle();
        compare(address, pattern, same_edge ? "read on the edge of its write" : "read on the edge after its write");
        functional_reads++;
        idle();
        compare(neighbour(address), untouched, "not written");
        untouched_reads++;
    endtask

    // the same through the BIST pins, as in the port B March
    task automatic bist_case(int address, logic data);
        word_t untouched;

        untouched = image[neighbour(address)];
        drive_bist(1'b0, 1'b1, address, data);
        drive_bist(1'b1, 1'b0, address, data);
        drive_bist(1'b1, 1'b0, neighbour(address), 1'b0);
        idle();
        compare(address, {WIDTH{data}}, "BIST read on the edge after its write");
        bist_reads++;
        idle();
        compare(neighbour(address), untouched, "not written");
        untouched_reads++;
    endtask

    // every MEN low at the edges before, at and after a change of BIST_EN
    task automatic set_bist_en(logic value);
        idle();
        idle();
        bist_en = value;
        idle();
        idle();
    endtask

    localparam int ADDRESSES [3] = '{0, 170, 255};
    word_t patterns [4];

    initial begin
        done = 1'b0;
        failures = 0;
        patterns = '{'1, '0, {(WIDTH / 2){2'b10}}, {(WIDTH / 2){2'b01}}};
        wait (start);

        // preload and check every word
        for (int address = 0; address < WORDS; address++) begin
            drive(1'b0, 0, 1'b1, address, preload(address));
        end
        idle();
        for (int address = 0; address < WORDS; address++) begin
            drive(1'b1, address, 1'b0, 0, '0);
            idle();
            idle();
            compare(address, preload(address), "preload");
        end

        // functional pins
        foreach (ADDRESSES[i]) begin
            foreach (patterns[j]) begin
                functional_case(ADDRESSES[i], patterns[j]);
            end
        end

        // BIST pins, ones then zeros then ones
        set_bist_en(1'b1);
        foreach (ADDRESSES[i]) begin
            bist_case(ADDRESSES[i], 1'b1);
            bist_case(ADDRESSES[i], 1'b0);
            bist_case(ADDRESSES[i], 1'b1);
        end
        set_bist_en(1'b0);

        // every word against the image
        for (int address = 0; address < WORDS; address++) begin
            drive(1'b1, address, 1'b0, 0, '0);
            idle();
            idle();
            compare(address, image[address], "final sweep");
        end

        $display("SRAMKIT %s %s: words 0, 170 and 255 read %0d times on the functional pins (%h %h %h %h) %s and %0d times on the BIST pins on the edge after, %0d reads of untouched words, preload and final sweeps of %0d words, %0d mismatches",
            MACRO, VIEW, functional_reads, patterns[0], patterns[1], patterns[2], patterns[3],
            same_edge ? "on the edge of their write" : "on the edge after their write",
            bist_reads, untouched_reads, WORDS, failures);
        done = 1'b1;
    end

endmodule

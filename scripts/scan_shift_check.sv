// Scan shift check of the final netlists, top and partitions together
module scan_shift_check;

    parameter int CHAINS = 8;
    parameter bit TOP = 1;

    localparam int PATTERN_BITS = 16;
    localparam int SHOWN_ERRORS = 4;

    logic              clk = 1'b0;
    logic              rst_n = 1'b1;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Shift clock at 25 MHz
    always #20 clk = ~clk;

    // The TAP stays in reset, since its registers on tck are not in the chains
    if (TOP) begin : g_top
        lucerne_ec dut (
            .clk       (clk),
            .rst_n     (rst_n),
            .tck       (1'b0),
            .trst_n    (1'b0),
            .tms       (1'b1),
            .tdi       (1'b0),
            .scan_en   (scan_en),
            .test_mode (test_mode),
            .scan_in   (scan_in),
            .scan_out  (scan_out)
        );
    end else begin : g_band
        ec_band dut (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .test_mode (test_mode),
            .scan_in   (scan_in),
            .scan_out  (scan_out)
        );
    end

    int                      length [CHAINS];
    logic [PATTERN_BITS-1:0] pattern [CHAINS];
    int                      errors [CHAINS];
    int                      arrival [CHAINS];
    int                      longest;
    int                      failed;

    function automatic logic expected_bit(int chain, int shifts);
        int position = shifts - length[chain];
        if (position < 0 || position >= PATTERN_BITS) begin
            return 1'b0;
        end
        return pattern[chain][position];
    endfunction

    initial begin
        // Chain lengths from the stitch table, one +lengthN a chain
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan shift check: no length for chain %0d", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
            // Bit 0 is 1 so that the first arrival marks the length exactly, and the chain's
            // number sits in the pattern so that swapped chains fail too.
            pattern[chain] = {4'(chain), 4'hA, ~4'(chain), 4'h9};
            errors[chain] = 0;
            arrival[chain] = -1;
        end

        // Flush every chain with zeros
        repeat (longest) @(posedge clk);

        // Shift the pattern in and watch it leave after exactly the chain's length
        // scan_in changes and scan_out is read on the falling edge, away from the shifting edge.
        for (int shifts = 0; shifts <= longest + PATTERN_BITS; shifts++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (arrival[chain] < 0 && scan_out[chain] === 1'b1) begin
                    arrival[chain] = shifts;
                end
                if (scan_out[chain] !== expected_bit(chain, shifts)) begin
                    if (errors[chain] < SHOWN_ERRORS) begin
                        $display("chain %0d: after %0d shifts scan_out is %b, expected %b",
                                 chain, shifts, scan_out[chain], expected_bit(chain, shifts));
                    end
                    errors[chain]++;
                end
                scan_in[chain] = shifts < PATTERN_BITS ? pattern[chain][shifts] : 1'b0;
            end
        end

        // Result by chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                $display("chain %0d: %0d flops, pattern out after %0d shifts", chain, length[chain], length[chain]);
            end else if (arrival[chain] < 0) begin
                $display("chain %0d: %0d flops expected, the pattern never came out, %0d wrong bits",
                         chain, length[chain], errors[chain]);
                failed++;
            end else begin
                $display("chain %0d: %0d flops expected, first 1 out after %0d shifts, %0d wrong bits",
                         chain, length[chain], arrival[chain], errors[chain]);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", CHAINS - failed, failed);
        if (failed > 0) begin
            $error("scan shift check: %0d of %0d chains failed", failed, CHAINS);
        end
        $finish;
    end

endmodule

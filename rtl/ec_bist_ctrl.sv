// Memory BIST controller: March C- on port A of all 16 SRAMs, then again
// with port B writes on the twelve two-port SRAMs.
//
// A rise of the request level from the TAP starts a run from idle. Traffic is
// held off until every band has reported idle for 32 cycles in a row, which
// covers the round trip along the north strip and the partition's lag in
// lowering bist_idle. BIST_EN then rises with every MEN low for two cycles,
// and the two Marches run back to back, one operation per cycle. The second
// has bist_port_b high, which sends its writes to port B in the partitions
// and keeps the delay lines idle. BIST_EN falls one quiet cycle after the
// last operation, the SRAMs clear themselves on that fall, and done rises
// once every band is idle again.
module ec_bist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        all_idle,
    input  logic [15:0] fail,
    output logic        hold,
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic        bist_port_b,
    output logic [7:0]  bist_addr,
    output logic        bist_data,
    output logic        bist_clear,
    output logic        done,
    output logic [15:0] pass
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        ENTRY,
        MARCH,
        EXIT,
        FINISH
    } state_t;

    state_t     state;
    state_t     state_next;
    logic [8:0] count;
    logic [2:0] element;
    logic       request_sync;
    logic       request_prev;
    logic       start;
    logic       waiting;
    logic       settled;
    logic       two_op;
    logic       down;
    logic       element_end;
    logic       march_end;
    logic       restart;
    logic       finish;
    logic       pass_clk;

    // start request
    // Neither register is reset, so both follow the level while the clk
    // domain is in reset and a level left high cannot start a run.
    ec_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_sync)
    );

    always_ff @(posedge clk) begin
        request_prev <= request_sync;
    end

    assign start = state == IDLE && request_sync && !request_prev;

    // March elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    assign two_op      = element != 3'd0 && element != 3'd5;
    assign down        = element == 3'd3 || element == 3'd4;
    assign element_end = two_op ? count == 9'd511 : count == 9'd255;
    assign march_end   = element_end && element == 3'd5;

    assign waiting = state == DRAIN || state == FINISH;
    assign settled = all_idle && count == 9'd31;
    assign finish  = state == FINISH && settled;

    always_comb begin
        state_next = state;
        if (start) begin
            state_next = DRAIN;
        end
        if (state == DRAIN && settled) begin
            state_next = ENTRY;
        end
        if (state == ENTRY && count[0]) begin
            state_next = MARCH;
        end
        if (state == MARCH && march_end && bist_port_b) begin
            state_next = EXIT;
        end
        if (state == EXIT) begin
            state_next = FINISH;
        end
        if (finish) begin
            state_next = IDLE;
        end
    end

    assign restart = state == IDLE || state_next != state || (waiting && !all_idle) || element_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            count       <= '0;
            element     <= '0;
            bist_port_b <= 1'b0;
            done        <= 1'b0;
        end else begin
            state       <= state_next;
            count       <= restart ? 9'd0 : count + 9'd1;
            element     <= state == ENTRY || march_end ? 3'd0 : element + 3'(element_end);
            bist_port_b <= state == MARCH && (bist_port_b ^ march_end);
            done        <= finish || (done && !start);
        end
    end

    // operation broadcast
    assign hold       = state != IDLE;
    assign bist_en    = state == ENTRY || state == MARCH || state == EXIT;
    assign bist_men   = state == MARCH;
    assign bist_clear = state == DRAIN;
    assign bist_ren   = two_op ? !count[0] : element == 3'd5;
    assign bist_wen   = !bist_ren;
    assign bist_addr  = (two_op ? count[8:1] : count[7:0]) ^ {8{down}};
    assign bist_data  = two_op && count[0] == element[0];

    // result
    // The gate also opens in reset, so a simulator that acts on clock edges
    // alone still clears every pass bit.
    ec_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (start || finish || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass <= '0;
        end else begin
            pass <= finish ? ~fail : 16'd0;
        end
    end

endmodule

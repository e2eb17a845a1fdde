// Two-entry result buffer with registered valid and ready.
//
// result_ready is registered at the pin, so whether an offered result was
// taken is only known one cycle later. A result is therefore offered for one
// cycle and offered again two cycles later if it was not taken, and the head
// slot, which drives result_data, only changes while result_valid is low.
module ec_band_result_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [31:0] push_data,

    output logic        result_valid,
    input  logic        result_ready,
    output logic [31:0] result_data,

    output logic        sent
);

    // handshake
    logic ready_q;
    logic offered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            offered <= 1'b0;
        end else begin
            ready_q <= result_ready;
            offered <= result_valid;
        end
    end

    assign sent = offered & ready_q;

    // occupancy
    logic [1:0] count;
    logic [1:0] kept;
    logic [1:0] count_next;

    assign kept       = count - {1'b0, sent};
    assign count_next = kept + {1'b0, push};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count        <= '0;
            result_valid <= 1'b0;
        end else begin
            count        <= count_next;
            result_valid <= !result_valid && count_next != 2'd0;
        end
    end

    // head slot
    logic head_load;
    logic head_clk;
    logic tail_clk;
    logic [31:0] tail;

    assign head_load = (sent && count == 2'd2) || (push && kept == 2'd0);

    ec_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_data <= '0;
        end else begin
            result_data <= kept == 2'd0 ? push_data : tail;
        end
    end

    // second slot
    ec_clock_gate u_gate_tail (
        .clk         (clk),
        .enable      (push && kept == 2'd1),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail <= push_data;
    end

endmodule

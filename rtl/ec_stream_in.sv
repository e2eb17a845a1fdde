// Port register for one input stream: a two-entry skid buffer with a registered tready
module ec_stream_in #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             ready_q;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             main_free;
    logic             main_load;
    logic             skid_load;
    logic             skid_next;
    logic             main_clk;
    logic             skid_clk;

    assign in_ready  = ready_q;
    assign take      = in_valid && ready_q;
    assign main_free = !out_valid || out_ready;
    assign main_load = main_free && (skid_valid || take);
    assign skid_load = take && !main_free;
    assign skid_next = !main_free && (skid_valid || take);

    // handshake state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            ready_q    <= 1'b0;
        end else begin
            out_valid  <= !main_free || skid_valid || take;
            skid_valid <= skid_next;
            ready_q    <= enable && !skid_next;
        end
    end

    // data registers
    ec_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    ec_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule

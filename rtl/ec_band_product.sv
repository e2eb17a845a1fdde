// Output product w' X' of every bin and its sum over the frame
module ec_band_product (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [7:6]         stage_valid,
    input  logic               sum_first,

    input  logic [31:0]        weight_new,
    input  logic [31:0]        state_new,

    output logic signed [39:0] sum_re,
    output logic signed [39:0] sum_im
);

    // stage 6: q = w' X'
    logic               stage6_clk;
    logic signed [15:0] weight_re;
    logic signed [15:0] weight_im;
    logic signed [15:0] state_re;
    logic signed [15:0] state_im;
    logic signed [32:0] product_re;
    logic signed [32:0] product_im;

    assign weight_re = weight_new[15:0];
    assign weight_im = weight_new[31:16];
    assign state_re  = state_new[15:0];
    assign state_im  = state_new[31:16];

    ec_clock_gate u_gate_stage6 (
        .clk         (clk),
        .enable      (stage_valid[6]),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    always_ff @(posedge stage6_clk) begin
        product_re <= weight_re * state_re - weight_im * state_im;
        product_im <= weight_re * state_im + weight_im * state_re;
    end

    // stage 7: A, restarted by bin 0
    logic stage7_clk;

    ec_clock_gate u_gate_stage7 (
        .clk         (clk),
        .enable      (stage_valid[7]),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    always_ff @(posedge stage7_clk) begin
        if (sum_first) begin
            sum_re <= 40'(product_re);
            sum_im <= 40'(product_im);
        end else begin
            sum_re <= sum_re + 40'(product_re);
            sum_im <= sum_im + 40'(product_im);
        end
    end

endmodule

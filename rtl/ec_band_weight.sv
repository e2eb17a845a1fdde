// Weight update of every bin.
//
// Stage 4 forms the gradient e8 conj(X) from the previous frame's rounded
// error and the old state. Stage 5 rounds it shifted right by the bin's step
// s and adds it to the weight with saturation, unless adaptation is off.
module ec_band_weight (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [5:4]  stage_valid,

    input  logic [31:0] state_delayed,
    input  logic [15:0] error8,
    input  logic [31:0] weight_read,
    input  logic [4:0]  step,
    input  logic        adapt,

    output logic [31:0] weight_new
);

    // sat16(w + rnd(p, s)); the extra low bit makes one shifter serve s = 0
    function automatic logic [15:0] update(input logic [15:0] weight, input logic signed [24:0] gradient,
                                           input logic [4:0] shift);
        logic signed [25:0] shifted;
        logic signed [24:0] rounded;
        logic signed [25:0] sum;

        shifted = $signed({gradient, 1'b0}) >>> shift;
        rounded = 25'(shifted >>> 1) + 25'(shifted[0]);
        sum     = 26'($signed(weight)) + 26'(rounded);

        if (sum > 26'sd32767) begin
            update = 16'h7fff;
        end else if (sum < -26'sd32768) begin
            update = 16'h8000;
        end else begin
            update = sum[15:0];
        end
    endfunction

    // stage 4: p = e8 conj(X)
    logic               stage4_clk;
    logic signed [7:0]  error8_re;
    logic signed [7:0]  error8_im;
    logic signed [15:0] state_re;
    logic signed [15:0] state_im;
    logic signed [24:0] gradient_re;
    logic signed [24:0] gradient_im;

    assign error8_re = error8[7:0];
    assign error8_im = error8[15:8];
    assign state_re  = state_delayed[15:0];
    assign state_im  = state_delayed[31:16];

    ec_clock_gate u_gate_stage4 (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        gradient_re <= error8_re * state_re + error8_im * state_im;
        gradient_im <= error8_im * state_re - error8_re * state_im;
    end

    // stage 5: w' = sat16(w + rnd(p, s))
    logic stage5_clk;

    ec_clock_gate u_gate_stage5 (
        .clk         (clk),
        .enable      (stage_valid[5]),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    always_ff @(posedge stage5_clk) begin
        if (adapt) begin
            weight_new <= {update(weight_read[31:16], gradient_im, step), update(weight_read[15:0], gradient_re, step)};
        end else begin
            weight_new <= weight_read;
        end
    end

endmodule

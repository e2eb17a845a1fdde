// Error of the frame and its 8-bit rounding for the next weight update.
//
// The received sample d is kept from the last bin's read, because the pin
// registers take the next frame before this one reaches its error. Stage 8
// subtracts the rounded sum y from d with saturation, and stage 9 rounds e
// to e8 with saturation. e8 is cleared with the memories.
module ec_band_error (
    input  logic               clk,
    input  logic               scan_en,

    input  logic               last_read,
    input  logic [31:0]        received,
    input  logic [1:0]         frame_end,
    input  logic               clearing,

    input  logic signed [39:0] sum_re,
    input  logic signed [39:0] sum_im,

    output logic [31:0]        error,
    output logic [15:0]        error8
);

    function automatic logic [15:0] cancel(input logic signed [15:0] sample, input logic signed [39:0] sum);
        logic signed [25:0] estimate;
        logic signed [26:0] difference;

        estimate   = 26'((sum + 40'sd8192) >>> 14);
        difference = 27'(sample) - 27'(estimate);

        if (difference > 27'sd32767) begin
            cancel = 16'h7fff;
        end else if (difference < -27'sd32768) begin
            cancel = 16'h8000;
        end else begin
            cancel = difference[15:0];
        end
    endfunction

    // +32767 must give +127, so the rounded value is clamped
    function automatic logic [7:0] round8(input logic signed [15:0] value);
        logic signed [8:0] rounded;

        rounded = 9'((17'(value) + 17'sd128) >>> 8);

        if (rounded > 9'sd127) begin
            round8 = 8'h7f;
        end else begin
            round8 = rounded[7:0];
        end
    endfunction

    // d of the frame
    logic        received_clk;
    logic [31:0] sample;

    ec_clock_gate u_gate_received (
        .clk         (clk),
        .enable      (last_read),
        .test_enable (scan_en),
        .gated_clk   (received_clk)
    );

    always_ff @(posedge received_clk) begin
        sample <= received;
    end

    // stage 8: e = sat16(d - rnd(A, 14))
    logic error_clk;

    ec_clock_gate u_gate_error (
        .clk         (clk),
        .enable      (frame_end[0]),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
        error <= {cancel(sample[31:16], sum_im), cancel(sample[15:0], sum_re)};
    end

    // stage 9: e8 = sat8(rnd(e, 8))
    logic error8_clk;

    ec_clock_gate u_gate_error8 (
        .clk         (clk),
        .enable      (frame_end[1] | clearing),
        .test_enable (scan_en),
        .gated_clk   (error8_clk)
    );

    always_ff @(posedge error8_clk) begin
        if (clearing) begin
            error8 <= '0;
        end else begin
            error8 <= {round8(error[31:16]), round8(error[15:0])};
        end
    end

endmodule

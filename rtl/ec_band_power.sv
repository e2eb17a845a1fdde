// Power estimate and step size of every bin.
//
// Stage 2 takes the 8-bit magnitude m of the old state X, stage 3 squares
// it, and stage 4 moves the old power P towards m*m by 2^-beta and picks the
// step s = step_shift + flog2(max(P, m*m)). P' is written back from stage 4
// and s goes to the weight update.
module ec_band_power (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [4:2]  stage_valid,

    input  logic [31:0] state_read,
    input  logic [15:0] power_read,
    input  logic [3:0]  step_shift,
    input  logic [3:0]  beta,

    output logic [15:0] power_new,
    output logic [4:0]  step
);

    // flog2(0) is taken as 0
    function automatic logic [3:0] floor_log2(input logic [15:0] value);
        floor_log2 = 4'd0;
        for (int bit_index = 1; bit_index < 16; bit_index++) begin
            if (value[bit_index]) begin
                floor_log2 = 4'(bit_index);
            end
        end
    endfunction

    // m = min(255, (a + b/2) >> 6) with a and b the larger and smaller of |re| and |im|
    function automatic logic [7:0] magnitude8(input logic signed [15:0] real_part, input logic signed [15:0] imag_part);
        logic [16:0] size_re;
        logic [16:0] size_im;
        logic [16:0] larger;
        logic [16:0] smaller;
        logic [11:0] estimate;

        size_re  = real_part < 0 ? 17'(-17'(real_part)) : 17'(real_part);
        size_im  = imag_part < 0 ? 17'(-17'(imag_part)) : 17'(imag_part);
        larger   = size_re > size_im ? size_re : size_im;
        smaller  = size_re > size_im ? size_im : size_re;
        estimate = 12'((18'(larger) + 18'(smaller >> 1)) >> 6);

        magnitude8 = estimate > 12'd255 ? 8'd255 : estimate[7:0];
    endfunction

    // stage 2: magnitude
    logic       stage2_clk;
    logic [7:0] magnitude;

    ec_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        magnitude <= magnitude8(state_read[15:0], state_read[31:16]);
    end

    // stage 3: m*m
    logic        stage3_clk;
    logic [15:0] square;

    ec_clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        square <= magnitude * magnitude;
    end

    // stage 4: P' = P + ((m*m - P) >>> beta) and the step
    logic               stage4_clk;
    logic signed [16:0] power_error;
    logic signed [16:0] power_change;
    logic        [15:0] peak;

    assign power_error  = $signed({1'b0, square}) - $signed({1'b0, power_read});
    assign power_change = power_error >>> beta;
    assign peak         = power_read > square ? power_read : square;

    ec_clock_gate u_gate_stage4 (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        power_new <= 16'($signed({1'b0, power_read}) + power_change);
        step      <= {1'b0, step_shift} + {1'b0, floor_log2(peak)};
    end

endmodule

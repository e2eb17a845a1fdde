// Damped sliding DFT of one sub-band.
//
// In the two cycles after a frame is taken, one shared multiplier scales
// x_old by RN, first for I and then for Q, and gives the frame's input term
// us. Each bin's old state X is delayed to stage 4, where us is added, and
// stage 5 rotates the sum by r W^k from the twiddle table, rounds it and
// saturates it to the new state X'.
module ec_band_dft #(
    parameter int BINS = 64
) (
    input  logic                    clk,
    input  logic                    scan_en,

    input  logic                    take,
    input  logic [1:0]              reference_step,
    input  logic [31:0]             reference_new,
    input  logic [31:0]             reference_old,

    input  logic [5:2]              stage_valid,
    input  logic [$clog2(BINS)-1:0] twiddle_bin,
    input  logic [31:0]             state_read,
    output logic [31:0]             state_delayed,
    output logic [31:0]             state_new
);

    function automatic logic [15:0] saturate16(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            saturate16 = 16'h7fff;
        end else if (value < -19'sd32768) begin
            saturate16 = 16'h8000;
        end else begin
            saturate16 = value[15:0];
        end
    endfunction

    logic               [15:0] rn;
    logic signed        [15:0] cosine;
    logic signed        [15:0] sine;

    ec_twiddle_rom #(
        .BINS (BINS)
    ) u_twiddle (
        .bin    (twiddle_bin),
        .cosine (cosine),
        .sine   (sine),
        .rn     (rn)
    );

    // rnd(RN * x_old, 15), I in the take cycle and Q in the next
    logic               reference_clk;
    logic signed [15:0] old_part;
    logic signed [16:0] old_rounded;

    ec_clock_gate u_gate_reference (
        .clk         (clk),
        .enable      (take | reference_step[0]),
        .test_enable (scan_en),
        .gated_clk   (reference_clk)
    );

    assign old_part = reference_step[0] ? reference_old[31:16] : reference_old[15:0];

    always_ff @(posedge reference_clk) begin
        old_rounded <= 17'(($signed({1'b0, rn}) * old_part + 32'sd16384) >>> 15);
    end

    // us = rnd(x_new - old, 6)
    logic               input_clk;
    logic signed [15:0] new_part;
    logic signed [17:0] difference;
    logic signed [11:0] input_term;
    logic        [23:0] input_terms;

    assign new_part    = reference_step[1] ? reference_new[31:16] : reference_new[15:0];
    assign difference  = 18'(new_part) - 18'(old_rounded);
    assign input_term  = 12'((difference + 18'sd32) >>> 6);

    ec_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (reference_step[0] | reference_step[1]),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    // I enters first and ends in the low half
    always_ff @(posedge input_clk) begin
        input_terms <= {input_term, input_terms[23:12]};
    end

    // X delayed to stage 4
    logic        stage2_clk;
    logic        stage3_clk;
    logic [31:0] state_stage2;
    logic [31:0] state_stage3;

    ec_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    ec_clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage2_clk) begin
        state_stage2 <= state_read;
    end

    always_ff @(posedge stage3_clk) begin
        state_stage3 <= state_stage2;
    end

    assign state_delayed = state_stage3;

    // stage 4: v = X + us and the twiddle of the bin
    logic               stage4_clk;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [15:0] cosine_stage4;
    logic signed [15:0] sine_stage4;

    ec_clock_gate u_gate_stage4 (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        sum_re        <= 17'($signed(state_stage3[15:0])) + 17'($signed(input_terms[11:0]));
        sum_im        <= 17'($signed(state_stage3[31:16])) + 17'($signed(input_terms[23:12]));
        cosine_stage4 <= cosine;
        sine_stage4   <= sine;
    end

    // stage 5: X' = sat16(rnd(r W^k v, 15))
    logic               stage5_clk;
    logic signed [33:0] rotated_re;
    logic signed [33:0] rotated_im;

    assign rotated_re = cosine_stage4 * sum_re - sine_stage4 * sum_im + 34'sd16384;
    assign rotated_im = cosine_stage4 * sum_im + sine_stage4 * sum_re + 34'sd16384;

    ec_clock_gate u_gate_stage5 (
        .clk         (clk),
        .enable      (stage_valid[5]),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    always_ff @(posedge stage5_clk) begin
        state_new <= {saturate16(19'(rotated_im >>> 15)), saturate16(19'(rotated_re >>> 15))};
    end

endmodule

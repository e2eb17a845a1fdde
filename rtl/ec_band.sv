// Echo canceller partition of one sub-band.
//
// Each frame runs its bins one per cycle through stages 0 to 7 (R0, R1, U1
// to U4, P1, P2), and after the last bin stages 8 and 9 (E1, E2) produce e
// and e8. The state SRAM is read in stage 0, the power SRAM in stage 2 and
// the weight SRAM in stage 3, so each value reaches its read register just
// before it is used, and each SRAM writes its new value back through port B.
module ec_band #(
    parameter int BINS = ec_config_pkg::BINS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    // read only by the scan chains, which are stitched after placement
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out,

    input  logic        frame_valid,
    output logic        frame_ready,
    input  logic [31:0] frame_rx,
    input  logic [31:0] frame_ref_new,
    input  logic [31:0] frame_ref_old,

    output logic        result_valid,
    input  logic        result_ready,
    output logic [31:0] result_data,

    input  logic [3:0]  cfg_step_shift,
    input  logic [3:0]  cfg_beta,
    input  logic        cfg_adapt,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic        bist_port_b,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic [2:0]  bist_fail,
    output logic        bist_idle
);

    localparam int BIN_WIDTH = $clog2(BINS);

    // tied low until the chains are stitched after placement
    assign scan_out = 4'h0;

    // reset
    logic reset_n;

    ec_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    // control
    logic                       run;
    logic                       clearing;
    logic [7:0]                 clear_addr;
    logic                       result_sent;
    logic                       take;
    logic [1:0]                 reference_step;
    logic [7:0]                 stage_valid;
    logic [BIN_WIDTH-1:0]       state_read_bin;
    logic [BIN_WIDTH-1:0]       power_read_bin;
    logic [BIN_WIDTH-1:0]       weight_read_bin;
    logic [BIN_WIDTH-1:0]       twiddle_bin;
    logic [BIN_WIDTH-1:0]       power_write_bin;
    logic [BIN_WIDTH-1:0]       write_bin;
    logic                       last_read;
    logic                       sum_first;
    logic [1:0]                 frame_end;

    logic                       macro_bist_en;
    logic                       macro_bist_men;
    logic                       macro_bist_wen;
    logic                       macro_bist_ren;
    logic                       macro_bist_port_b;
    logic [7:0]                 macro_bist_addr;
    logic                       macro_bist_data;
    logic                       bist_capture;

    ec_band_frame_ctrl #(
        .BINS (BINS)
    ) u_frame_ctrl (
        .clk             (clk),
        .rst_n           (reset_n),
        .frame_valid     (frame_valid),
        .frame_ready     (frame_ready),
        .run             (run),
        .result_sent     (result_sent),
        .take            (take),
        .reference_step  (reference_step),
        .stage_valid     (stage_valid),
        .state_read_bin  (state_read_bin),
        .power_read_bin  (power_read_bin),
        .weight_read_bin (weight_read_bin),
        .twiddle_bin     (twiddle_bin),
        .power_write_bin (power_write_bin),
        .write_bin       (write_bin),
        .last_read       (last_read),
        .sum_first       (sum_first),
        .frame_end       (frame_end),
        .bist_idle       (bist_idle)
    );

    ec_band_clear u_clear (
        .clk        (clk),
        .rst_n      (reset_n),
        .bist_en    (macro_bist_en),
        .run        (run),
        .clearing   (clearing),
        .clear_addr (clear_addr)
    );

    // frame pin registers, loaded while frame_ready offers a transfer
    logic        frame_clk;
    logic [31:0] received;
    logic [31:0] reference_new;
    logic [31:0] reference_old;
    logic [3:0]  step_shift_pin;
    logic [3:0]  beta_pin;
    logic        adapt_pin;

    ec_clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (frame_ready),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        received       <= frame_rx;
        reference_new  <= frame_ref_new;
        reference_old  <= frame_ref_old;
        step_shift_pin <= cfg_step_shift;
        beta_pin       <= cfg_beta;
        adapt_pin      <= cfg_adapt;
    end

    // band settings of the frame
    logic       settings_clk;
    logic [3:0] step_shift;
    logic [3:0] beta;
    logic       adapt;

    ec_clock_gate u_gate_settings (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        step_shift <= step_shift_pin;
        beta       <= beta_pin;
        adapt      <= adapt_pin;
    end

    // SRAM read registers, also used by the BIST comparators
    logic        state_read_clk;
    logic        power_read_clk;
    logic        weight_read_clk;
    logic [31:0] state_dout;
    logic [15:0] power_dout;
    logic [31:0] weight_dout;
    logic [31:0] state_read;
    logic [15:0] power_read;
    logic [31:0] weight_read;

    ec_clock_gate u_gate_state_read (
        .clk         (clk),
        .enable      (stage_valid[1] | bist_capture),
        .test_enable (scan_en),
        .gated_clk   (state_read_clk)
    );

    ec_clock_gate u_gate_power_read (
        .clk         (clk),
        .enable      (stage_valid[3] | bist_capture),
        .test_enable (scan_en),
        .gated_clk   (power_read_clk)
    );

    ec_clock_gate u_gate_weight_read (
        .clk         (clk),
        .enable      (stage_valid[4] | bist_capture),
        .test_enable (scan_en),
        .gated_clk   (weight_read_clk)
    );

    always_ff @(posedge state_read_clk) begin
        state_read <= state_dout;
    end

    always_ff @(posedge power_read_clk) begin
        power_read <= power_dout;
    end

    always_ff @(posedge weight_read_clk) begin
        weight_read <= weight_dout;
    end

    // datapath
    logic [31:0]        state_delayed;
    logic [31:0]        state_new;
    logic [15:0]        power_new;
    logic [4:0]         step;
    logic [31:0]        weight_new;
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;
    logic [31:0]        error;
    logic [15:0]        error8;

    ec_band_dft #(
        .BINS (BINS)
    ) u_dft (
        .clk            (clk),
        .scan_en        (scan_en),
        .take           (take),
        .reference_step (reference_step),
        .reference_new  (reference_new),
        .reference_old  (reference_old),
        .stage_valid    (stage_valid[5:2]),
        .twiddle_bin    (twiddle_bin),
        .state_read     (state_read),
        .state_delayed  (state_delayed),
        .state_new      (state_new)
    );

    ec_band_power u_power (
        .clk         (clk),
        .scan_en     (scan_en),
        .stage_valid (stage_valid[4:2]),
        .state_read  (state_read),
        .power_read  (power_read),
        .step_shift  (step_shift),
        .beta        (beta),
        .power_new   (power_new),
        .step        (step)
    );

    ec_band_weight u_weight (
        .clk           (clk),
        .scan_en       (scan_en),
        .stage_valid   (stage_valid[5:4]),
        .state_delayed (state_delayed),
        .error8        (error8),
        .weight_read   (weight_read),
        .step          (step),
        .adapt         (adapt),
        .weight_new    (weight_new)
    );

    ec_band_product u_product (
        .clk         (clk),
        .scan_en     (scan_en),
        .stage_valid (stage_valid[7:6]),
        .sum_first   (sum_first),
        .weight_new  (weight_new),
        .state_new   (state_new),
        .sum_re      (sum_re),
        .sum_im      (sum_im)
    );

    ec_band_error u_error (
        .clk       (clk),
        .scan_en   (scan_en),
        .last_read (last_read),
        .received  (received),
        .frame_end (frame_end),
        .clearing  (clearing),
        .sum_re    (sum_re),
        .sum_im    (sum_im),
        .error     (error),
        .error8    (error8)
    );

    ec_band_result_buffer u_result (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .push         (frame_end[1]),
        .push_data    (error),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .sent         (result_sent)
    );

    // BIST
    ec_band_bist u_bist (
        .clk          (clk),
        .rst_n        (reset_n),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_port_b  (bist_port_b),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail),
        .macro_en     (macro_bist_en),
        .macro_men    (macro_bist_men),
        .macro_wen    (macro_bist_wen),
        .macro_ren    (macro_bist_ren),
        .macro_port_b (macro_bist_port_b),
        .macro_addr   (macro_bist_addr),
        .macro_data   (macro_bist_data),
        .capture      (bist_capture),
        .state_data   (state_read),
        .weight_data  (weight_read),
        .power_data   (power_read)
    );

    // SRAMs: reads on port A at their stage, write-back or clear on port B
    logic [7:0] state_write_addr;
    logic [7:0] power_write_addr;
    logic [7:0] weight_write_addr;

    assign state_write_addr  = clearing ? clear_addr : 8'(write_bin);
    assign power_write_addr  = clearing ? clear_addr : 8'(power_write_bin);
    assign weight_write_addr = clearing ? clear_addr : 8'(write_bin);

    ec_sram_2p_256x32 u_state_sram (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .read_enable  (stage_valid[0]),
        .read_addr    (8'(state_read_bin)),
        .read_data    (state_dout),
        .write_enable (stage_valid[6] | clearing),
        .write_addr   (state_write_addr),
        .write_data   (state_new & {32{~clearing}}),
        .bist_en      (macro_bist_en),
        .bist_men     (macro_bist_men),
        .bist_wen     (macro_bist_wen),
        .bist_ren     (macro_bist_ren),
        .bist_port_b  (macro_bist_port_b),
        .bist_addr    (macro_bist_addr),
        .bist_data    (macro_bist_data)
    );

    ec_sram_2p_256x16 u_power_sram (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .read_enable  (stage_valid[2]),
        .read_addr    (8'(power_read_bin)),
        .read_data    (power_dout),
        .write_enable (stage_valid[5] | clearing),
        .write_addr   (power_write_addr),
        .write_data   (power_new & {16{~clearing}}),
        .bist_en      (macro_bist_en),
        .bist_men     (macro_bist_men),
        .bist_wen     (macro_bist_wen),
        .bist_ren     (macro_bist_ren),
        .bist_port_b  (macro_bist_port_b),
        .bist_addr    (macro_bist_addr),
        .bist_data    (macro_bist_data)
    );

    ec_sram_2p_256x32 u_weight_sram (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .read_enable  (stage_valid[3]),
        .read_addr    (8'(weight_read_bin)),
        .read_data    (weight_dout),
        .write_enable (stage_valid[6] | clearing),
        .write_addr   (weight_write_addr),
        .write_data   (weight_new & {32{~clearing}}),
        .bist_en      (macro_bist_en),
        .bist_men     (macro_bist_men),
        .bist_wen     (macro_bist_wen),
        .bist_ren     (macro_bist_ren),
        .bist_port_b  (macro_bist_port_b),
        .bist_addr    (macro_bist_addr),
        .bist_data    (macro_bist_data)
    );

endmodule

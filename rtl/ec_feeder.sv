// Frame feeder of one sub-band, with its delay-line SRAM.
//
// A receive beat and a transmit beat are taken together and become one frame.
// The transmit sample x[n] is written at the write pointer, then x[n-D] and
// x[n-D-BINS] are read back, so D = 0 returns the sample just written. The
// frame is ready four cycles after its pair is taken and is held until the
// partition takes it, and only then is the next pair taken, which is still
// well ahead of the partition's next frame start.
module ec_feeder #(
    parameter int BINS = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        hold,
    input  logic [7:0]  delay,
    input  logic        rx_valid,
    input  logic [31:0] rx_data,
    output logic        rx_ready,
    input  logic        tx_valid,
    input  logic [31:0] tx_data,
    output logic        tx_ready,
    output logic        accepting,
    output logic        busy,
    output logic        idle,
    output logic        frame_valid,
    output logic [31:0] frame_rx,
    output logic [31:0] frame_ref_new,
    output logic [31:0] frame_ref_old,
    input  logic        frame_ready,
    input  logic        band_idle,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic [3:0]  phase;
    logic        clearing;
    logic [7:0]  write_ptr;
    logic        mem_men;
    logic        mem_wen;
    logic        mem_ren;
    logic [7:0]  mem_addr;
    logic [31:0] rdata;
    logic        pop;
    logic        bist_en_q;
    logic        clear_start;
    logic        pointer_step;
    logic        bist_read;
    logic        bist_expect;
    logic        compare;
    logic        compare_expect;
    logic        pointer_clk;
    logic        rx_clk;
    logic        new_clk;
    logic        old_clk;

    // pairing
    assign busy     = |phase || frame_valid;
    assign idle     = !busy && !clearing && band_idle;
    assign pop      = accepting && !busy && rx_valid && tx_valid;
    assign rx_ready = pop;
    assign tx_ready = phase[0];

    // The delay line is cleared again when BIST_EN falls at the end of a run.
    assign clear_start  = bist_en_q && !bist_en;
    assign pointer_step = clear_start || clearing || phase[0];

    always_ff @(posedge clk) begin
        bist_en_q <= bist_en;
    end

    // frame sequence and clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= '0;
            clearing    <= 1'b1;
            accepting   <= 1'b0;
            frame_valid <= 1'b0;
            mem_men     <= 1'b0;
            mem_wen     <= 1'b0;
            mem_ren     <= 1'b0;
        end else begin
            phase       <= {phase[2:0], pop};
            clearing    <= clear_start || (clearing && write_ptr != 8'hFF);
            accepting   <= !hold && (accepting || (!clearing && band_idle));
            frame_valid <= phase[3] || (frame_valid && !frame_ready);
            mem_men     <= clearing || pop || phase[0] || phase[1];
            mem_wen     <= clearing || pop;
            mem_ren     <= phase[0] || phase[1];
        end
    end

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            mem_addr <= write_ptr - delay;
        end else if (phase[1]) begin
            mem_addr <= mem_addr - 8'(BINS);
        end else begin
            mem_addr <= write_ptr;
        end
    end

    ec_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pointer_step),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
        end else begin
            write_ptr <= clear_start ? 8'd0 : write_ptr + 8'd1;
        end
    end

    // delay line
    ec_sram_1p_256x32 u_delay_line (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .men       (mem_men),
        .wen       (mem_wen),
        .ren       (mem_ren),
        .addr      (mem_addr),
        .din       (tx_data & {32{phase[0]}}),
        .rdata     (rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_data}})
    );

    // frame registers
    ec_clock_gate u_rx_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (rx_clk)
    );

    ec_clock_gate u_new_gate (
        .clk         (clk),
        .enable      (phase[2] || bist_read),
        .test_enable (scan_en),
        .gated_clk   (new_clk)
    );

    ec_clock_gate u_old_gate (
        .clk         (clk),
        .enable      (phase[3]),
        .test_enable (scan_en),
        .gated_clk   (old_clk)
    );

    always_ff @(posedge rx_clk) begin
        frame_rx <= rx_data;
    end

    always_ff @(posedge new_clk) begin
        frame_ref_new <= rdata;
    end

    always_ff @(posedge old_clk) begin
        frame_ref_old <= rdata;
    end

    // BIST compare
    // A BIST read lands in frame_ref_new, which is free while the feeder is
    // drained, and is compared in the next cycle to keep the macro's output
    // path to a plain register.
    always_ff @(posedge clk) begin
        bist_read      <= bist_en && bist_men && bist_ren;
        bist_expect    <= bist_data;
        compare        <= bist_read;
        compare_expect <= bist_expect;
        bist_fail      <= !bist_clear
                       && (bist_fail || (compare && frame_ref_new != {32{compare_expect}}));
    end

endmodule

// lucerne-ec top level.
//
// Each sub-band has its input stages, frame feeder and delay line in the north
// strip above its partition and its output stage in the south strip below it.
// The TAP, BIST controller, configuration decoder and reset entry sit at the
// west end. BIST operations and band registers travel east along the strip
// through one register stage per band, and idle, stray and fail flags come
// back west the same way.
module lucerne_ec #(
    parameter int BINS = ec_config_pkg::BINS
) (
    input  logic        rx0_tvalid,
    input  logic [31:0] rx0_tdata,
    input  logic        rx0_tuser,
    output logic        rx0_tready,
    input  logic        tx0_tvalid,
    input  logic [31:0] tx0_tdata,
    output logic        tx0_tready,
    input  logic        rx1_tvalid,
    input  logic [31:0] rx1_tdata,
    input  logic        rx1_tuser,
    output logic        rx1_tready,
    input  logic        tx1_tvalid,
    input  logic [31:0] tx1_tdata,
    output logic        tx1_tready,
    input  logic        rx2_tvalid,
    input  logic [31:0] rx2_tdata,
    input  logic        rx2_tuser,
    output logic        rx2_tready,
    input  logic        tx2_tvalid,
    input  logic [31:0] tx2_tdata,
    output logic        tx2_tready,
    input  logic        rx3_tvalid,
    input  logic [31:0] rx3_tdata,
    input  logic        rx3_tuser,
    output logic        rx3_tready,
    input  logic        tx3_tvalid,
    input  logic [31:0] tx3_tdata,
    output logic        tx3_tready,
    output logic        out0_tvalid,
    output logic [31:0] out0_tdata,
    output logic        out0_tuser,
    input  logic        out0_tready,
    output logic        out1_tvalid,
    output logic [31:0] out1_tdata,
    output logic        out1_tuser,
    input  logic        out1_tready,
    output logic        out2_tvalid,
    output logic [31:0] out2_tdata,
    output logic        out2_tuser,
    input  logic        out2_tready,
    output logic        out3_tvalid,
    output logic [31:0] out3_tdata,
    output logic        out3_tuser,
    input  logic        out3_tready,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_oe,
    input  logic        trst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    // scan chains are stitched after placement
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    // The synchronized reset also opens the clock gates of registers with a
    // reset value, so it is read as data as well.
    // verilator lint_off SYNCASYNCNET
    logic             rst_sync_n;
    // verilator lint_on SYNCASYNCNET

    logic [3:0]       accepting;
    logic [3:0]       rx_head_valid;
    logic [3:0][32:0] rx_head;
    logic [3:0]       rx_head_ready;
    logic [3:0]       rx_user;
    logic [3:0]       rx_sample_valid;
    logic [3:0]       rx_sample_ready;
    logic [3:0]       tx_head_valid;
    logic [3:0][31:0] tx_head;
    logic [3:0]       tx_head_ready;
    logic             band0_busy;
    logic [3:0]       feeder_idle;
    logic [3:0]       line_fail;
    logic [3:0]       frame_valid;
    logic [3:0]       frame_ready;
    logic [3:0][31:0] frame_rx;
    logic [3:0][31:0] frame_ref_new;
    logic [3:0][31:0] frame_ref_old;
    logic [3:0]       result_valid;
    logic [3:0]       result_ready;
    logic [3:0][31:0] result_data;
    logic [3:0][2:0]  band_fail;
    logic [3:0]       band_idle;

    logic             cmd_valid;
    logic             cmd_ready;
    logic [3:1]       stray;
    logic             reply_valid;
    logic [31:0]      reply_data;
    logic             reply_ready;
    logic [67:0]      band_cfg;

    logic             bist_request;
    logic             bist_done;
    logic [15:0]      bist_pass;
    logic             bist_hold;
    logic             bist_en;
    logic             bist_men;
    logic             bist_wen;
    logic             bist_ren;
    logic             bist_port_b;
    logic [7:0]       bist_addr;
    logic             bist_data;
    logic             bist_clear;

    logic [3:0]       stage_hold;
    logic [3:0]       stage_en;
    logic [3:0]       stage_men;
    logic [3:0]       stage_wen;
    logic [3:0]       stage_ren;
    logic [3:0]       stage_port_b;
    logic [3:0][7:0]  stage_addr;
    logic [3:0]       stage_data;
    logic [3:0]       stage_clear;
    logic [3:0]       line_men;
    logic [67:0]      cfg_stage0;
    logic [50:0]      cfg_stage1;
    logic [33:0]      cfg_stage2;
    logic [16:0]      cfg_stage3;

    logic [3:0]       idle_stage;
    logic [2:0]       stray_stage0;
    logic [2:0]       stray_stage1;
    logic [1:0]       stray_stage2;
    logic             stray_stage3;
    logic [3:0]       line_fail_stage0;
    logic [2:0]       line_fail_stage1;
    logic [1:0]       line_fail_stage2;
    logic             line_fail_stage3;
    logic [11:0]      band_fail_stage0;
    logic [8:0]       band_fail_stage1;
    logic [5:0]       band_fail_stage2;
    logic [2:0]       band_fail_stage3;

    assign scan_out = '0;

    // reset entry
    ec_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_sync_n)
    );

    // TAP
    ec_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tdo_oe       (tdo_oe),
        .bist_request (bist_request),
        .bist_done    (bist_done),
        .bist_pass    (bist_pass)
    );

    // memory BIST
    ec_bist_ctrl u_bist (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .request     (bist_request),
        .all_idle    (idle_stage[0]),
        .fail        ({band_fail_stage0, line_fail_stage0}),
        .hold        (bist_hold),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_port_b (bist_port_b),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .done        (bist_done),
        .pass        (bist_pass)
    );

    // configuration
    ec_cfg_decoder #(
        .BINS (BINS)
    ) u_decoder (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_data    (rx_head[0][31:0]),
        .cmd_ready   (cmd_ready),
        .band0_busy  (band0_busy),
        .stray       (stray_stage0),
        .reply_valid (reply_valid),
        .reply_data  (reply_data),
        .reply_ready (reply_ready),
        .band_cfg    (band_cfg)
    );

    // receive heads: samples to the feeders, commands to the decoder
    // User beats on bands 1 to 3 are dropped at once and only flagged.
    assign rx_user            = {rx_head[3][32], rx_head[2][32], rx_head[1][32], rx_head[0][32]};
    assign rx_sample_valid    = rx_head_valid & ~rx_user;
    assign cmd_valid          = rx_head_valid[0] && rx_user[0];
    assign rx_head_ready[0]   = rx_user[0] ? cmd_ready : rx_sample_ready[0];
    assign rx_head_ready[3:1] = rx_user[3:1] | rx_sample_ready[3:1];
    assign stray              = rx_user[3:1] & rx_head_valid[3:1];

    // north strip, west to east: BIST operations
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            stage_hold <= '0;
            stage_men  <= '0;
        end else begin
            stage_hold <= {stage_hold[2:0], bist_hold};
            stage_men  <= {stage_men[2:0], bist_men};
        end
    end

    // BIST_EN has no reset on purpose. A reset clears MEN at once and BIST_EN
    // follows a cycle later, which keeps the SRAMs' rule around its change.
    always_ff @(posedge clk) begin
        stage_en     <= {stage_en[2:0], bist_en};
        stage_wen    <= {stage_wen[2:0], bist_wen};
        stage_ren    <= {stage_ren[2:0], bist_ren};
        stage_port_b <= {stage_port_b[2:0], bist_port_b};
        stage_addr   <= {stage_addr[2:0], bist_addr};
        stage_data   <= {stage_data[2:0], bist_data};
        stage_clear  <= {stage_clear[2:0], bist_clear};
    end

    // delay lines sit out the port B March
    assign line_men = stage_men & ~stage_port_b;

    // north strip, west to east: band registers
    always_ff @(posedge clk) begin
        cfg_stage0 <= band_cfg;
        cfg_stage1 <= cfg_stage0[67:17];
        cfg_stage2 <= cfg_stage1[50:17];
        cfg_stage3 <= cfg_stage2[33:17];
    end

    // north strip, east to west: idle, stray beats and BIST fails
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            idle_stage   <= '0;
            stray_stage0 <= '0;
            stray_stage1 <= '0;
            stray_stage2 <= '0;
            stray_stage3 <= 1'b0;
        end else begin
            idle_stage   <= feeder_idle & {1'b1, idle_stage[3:1]};
            stray_stage0 <= stray_stage1;
            stray_stage1 <= {stray_stage2, stray[1]};
            stray_stage2 <= {stray_stage3, stray[2]};
            stray_stage3 <= stray[3];
        end
    end

    always_ff @(posedge clk) begin
        line_fail_stage0 <= {line_fail_stage1, line_fail[0]};
        line_fail_stage1 <= {line_fail_stage2, line_fail[1]};
        line_fail_stage2 <= {line_fail_stage3, line_fail[2]};
        line_fail_stage3 <= line_fail[3];
        band_fail_stage0 <= {band_fail_stage1, band_fail[0]};
        band_fail_stage1 <= {band_fail_stage2, band_fail[1]};
        band_fail_stage2 <= {band_fail_stage3, band_fail[2]};
        band_fail_stage3 <= band_fail[3];
    end

    // Partition scan outputs stay open until stitching, and only band 0's
    // output stage and feeder serve the decoder.
    // verilator lint_off PINCONNECTEMPTY

    // band 0
    ec_stream_in #(
        .WIDTH (33)
    ) u_rx0 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[0]),
        .in_valid  (rx0_tvalid),
        .in_data   ({rx0_tuser, rx0_tdata}),
        .in_ready  (rx0_tready),
        .out_valid (rx_head_valid[0]),
        .out_data  (rx_head[0]),
        .out_ready (rx_head_ready[0])
    );

    ec_stream_in #(
        .WIDTH (32)
    ) u_tx0 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[0]),
        .in_valid  (tx0_tvalid),
        .in_data   (tx0_tdata),
        .in_ready  (tx0_tready),
        .out_valid (tx_head_valid[0]),
        .out_data  (tx_head[0]),
        .out_ready (tx_head_ready[0])
    );

    ec_feeder #(
        .BINS (BINS)
    ) u_feeder0 (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .hold          (stage_hold[0]),
        .delay         (cfg_stage0[7:0]),
        .rx_valid      (rx_sample_valid[0]),
        .rx_data       (rx_head[0][31:0]),
        .rx_ready      (rx_sample_ready[0]),
        .tx_valid      (tx_head_valid[0]),
        .tx_data       (tx_head[0]),
        .tx_ready      (tx_head_ready[0]),
        .accepting     (accepting[0]),
        .busy          (band0_busy),
        .idle          (feeder_idle[0]),
        .frame_valid   (frame_valid[0]),
        .frame_rx      (frame_rx[0]),
        .frame_ref_new (frame_ref_new[0]),
        .frame_ref_old (frame_ref_old[0]),
        .frame_ready   (frame_ready[0]),
        .band_idle     (band_idle[0]),
        .bist_en       (stage_en[0]),
        .bist_men      (line_men[0]),
        .bist_wen      (stage_wen[0]),
        .bist_ren      (stage_ren[0]),
        .bist_addr     (stage_addr[0]),
        .bist_data     (stage_data[0]),
        .bist_clear    (stage_clear[0]),
        .bist_fail     (line_fail[0])
    );

    ec_band u_band0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (),
        .frame_valid    (frame_valid[0]),
        .frame_ready    (frame_ready[0]),
        .frame_rx       (frame_rx[0]),
        .frame_ref_new  (frame_ref_new[0]),
        .frame_ref_old  (frame_ref_old[0]),
        .result_valid   (result_valid[0]),
        .result_ready   (result_ready[0]),
        .result_data    (result_data[0]),
        .cfg_step_shift (cfg_stage0[11:8]),
        .cfg_beta       (cfg_stage0[15:12]),
        .cfg_adapt      (cfg_stage0[16]),
        .bist_en        (stage_en[0]),
        .bist_men       (stage_men[0]),
        .bist_wen       (stage_wen[0]),
        .bist_ren       (stage_ren[0]),
        .bist_port_b    (stage_port_b[0]),
        .bist_addr      (stage_addr[0]),
        .bist_data      (stage_data[0]),
        .bist_clear     (stage_clear[0]),
        .bist_fail      (band_fail[0]),
        .bist_idle      (band_idle[0])
    );

    ec_stream_out u_out0 (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .result_valid (result_valid[0]),
        .result_data  (result_data[0]),
        .result_ready (result_ready[0]),
        .reply_valid  (reply_valid),
        .reply_data   (reply_data),
        .reply_ready  (reply_ready),
        .out_valid    (out0_tvalid),
        .out_data     (out0_tdata),
        .out_user     (out0_tuser),
        .out_ready    (out0_tready)
    );

    // band 1
    ec_stream_in #(
        .WIDTH (33)
    ) u_rx1 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[1]),
        .in_valid  (rx1_tvalid),
        .in_data   ({rx1_tuser, rx1_tdata}),
        .in_ready  (rx1_tready),
        .out_valid (rx_head_valid[1]),
        .out_data  (rx_head[1]),
        .out_ready (rx_head_ready[1])
    );

    ec_stream_in #(
        .WIDTH (32)
    ) u_tx1 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[1]),
        .in_valid  (tx1_tvalid),
        .in_data   (tx1_tdata),
        .in_ready  (tx1_tready),
        .out_valid (tx_head_valid[1]),
        .out_data  (tx_head[1]),
        .out_ready (tx_head_ready[1])
    );

    ec_feeder #(
        .BINS (BINS)
    ) u_feeder1 (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .hold          (stage_hold[1]),
        .delay         (cfg_stage1[7:0]),
        .rx_valid      (rx_sample_valid[1]),
        .rx_data       (rx_head[1][31:0]),
        .rx_ready      (rx_sample_ready[1]),
        .tx_valid      (tx_head_valid[1]),
        .tx_data       (tx_head[1]),
        .tx_ready      (tx_head_ready[1]),
        .accepting     (accepting[1]),
        .busy          (),
        .idle          (feeder_idle[1]),
        .frame_valid   (frame_valid[1]),
        .frame_rx      (frame_rx[1]),
        .frame_ref_new (frame_ref_new[1]),
        .frame_ref_old (frame_ref_old[1]),
        .frame_ready   (frame_ready[1]),
        .band_idle     (band_idle[1]),
        .bist_en       (stage_en[1]),
        .bist_men      (line_men[1]),
        .bist_wen      (stage_wen[1]),
        .bist_ren      (stage_ren[1]),
        .bist_addr     (stage_addr[1]),
        .bist_data     (stage_data[1]),
        .bist_clear    (stage_clear[1]),
        .bist_fail     (line_fail[1])
    );

    ec_band u_band1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (),
        .frame_valid    (frame_valid[1]),
        .frame_ready    (frame_ready[1]),
        .frame_rx       (frame_rx[1]),
        .frame_ref_new  (frame_ref_new[1]),
        .frame_ref_old  (frame_ref_old[1]),
        .result_valid   (result_valid[1]),
        .result_ready   (result_ready[1]),
        .result_data    (result_data[1]),
        .cfg_step_shift (cfg_stage1[11:8]),
        .cfg_beta       (cfg_stage1[15:12]),
        .cfg_adapt      (cfg_stage1[16]),
        .bist_en        (stage_en[1]),
        .bist_men       (stage_men[1]),
        .bist_wen       (stage_wen[1]),
        .bist_ren       (stage_ren[1]),
        .bist_port_b    (stage_port_b[1]),
        .bist_addr      (stage_addr[1]),
        .bist_data      (stage_data[1]),
        .bist_clear     (stage_clear[1]),
        .bist_fail      (band_fail[1]),
        .bist_idle      (band_idle[1])
    );

    ec_stream_out u_out1 (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .result_valid (result_valid[1]),
        .result_data  (result_data[1]),
        .result_ready (result_ready[1]),
        .reply_valid  (1'b0),
        .reply_data   (32'd0),
        .reply_ready  (),
        .out_valid    (out1_tvalid),
        .out_data     (out1_tdata),
        .out_user     (out1_tuser),
        .out_ready    (out1_tready)
    );

    // band 2
    ec_stream_in #(
        .WIDTH (33)
    ) u_rx2 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[2]),
        .in_valid  (rx2_tvalid),
        .in_data   ({rx2_tuser, rx2_tdata}),
        .in_ready  (rx2_tready),
        .out_valid (rx_head_valid[2]),
        .out_data  (rx_head[2]),
        .out_ready (rx_head_ready[2])
    );

    ec_stream_in #(
        .WIDTH (32)
    ) u_tx2 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[2]),
        .in_valid  (tx2_tvalid),
        .in_data   (tx2_tdata),
        .in_ready  (tx2_tready),
        .out_valid (tx_head_valid[2]),
        .out_data  (tx_head[2]),
        .out_ready (tx_head_ready[2])
    );

    ec_feeder #(
        .BINS (BINS)
    ) u_feeder2 (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .hold          (stage_hold[2]),
        .delay         (cfg_stage2[7:0]),
        .rx_valid      (rx_sample_valid[2]),
        .rx_data       (rx_head[2][31:0]),
        .rx_ready      (rx_sample_ready[2]),
        .tx_valid      (tx_head_valid[2]),
        .tx_data       (tx_head[2]),
        .tx_ready      (tx_head_ready[2]),
        .accepting     (accepting[2]),
        .busy          (),
        .idle          (feeder_idle[2]),
        .frame_valid   (frame_valid[2]),
        .frame_rx      (frame_rx[2]),
        .frame_ref_new (frame_ref_new[2]),
        .frame_ref_old (frame_ref_old[2]),
        .frame_ready   (frame_ready[2]),
        .band_idle     (band_idle[2]),
        .bist_en       (stage_en[2]),
        .bist_men      (line_men[2]),
        .bist_wen      (stage_wen[2]),
        .bist_ren      (stage_ren[2]),
        .bist_addr     (stage_addr[2]),
        .bist_data     (stage_data[2]),
        .bist_clear    (stage_clear[2]),
        .bist_fail     (line_fail[2])
    );

    ec_band u_band2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (),
        .frame_valid    (frame_valid[2]),
        .frame_ready    (frame_ready[2]),
        .frame_rx       (frame_rx[2]),
        .frame_ref_new  (frame_ref_new[2]),
        .frame_ref_old  (frame_ref_old[2]),
        .result_valid   (result_valid[2]),
        .result_ready   (result_ready[2]),
        .result_data    (result_data[2]),
        .cfg_step_shift (cfg_stage2[11:8]),
        .cfg_beta       (cfg_stage2[15:12]),
        .cfg_adapt      (cfg_stage2[16]),
        .bist_en        (stage_en[2]),
        .bist_men       (stage_men[2]),
        .bist_wen       (stage_wen[2]),
        .bist_ren       (stage_ren[2]),
        .bist_port_b    (stage_port_b[2]),
        .bist_addr      (stage_addr[2]),
        .bist_data      (stage_data[2]),
        .bist_clear     (stage_clear[2]),
        .bist_fail      (band_fail[2]),
        .bist_idle      (band_idle[2])
    );

    ec_stream_out u_out2 (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .result_valid (result_valid[2]),
        .result_data  (result_data[2]),
        .result_ready (result_ready[2]),
        .reply_valid  (1'b0),
        .reply_data   (32'd0),
        .reply_ready  (),
        .out_valid    (out2_tvalid),
        .out_data     (out2_tdata),
        .out_user     (out2_tuser),
        .out_ready    (out2_tready)
    );

    // band 3
    ec_stream_in #(
        .WIDTH (33)
    ) u_rx3 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[3]),
        .in_valid  (rx3_tvalid),
        .in_data   ({rx3_tuser, rx3_tdata}),
        .in_ready  (rx3_tready),
        .out_valid (rx_head_valid[3]),
        .out_data  (rx_head[3]),
        .out_ready (rx_head_ready[3])
    );

    ec_stream_in #(
        .WIDTH (32)
    ) u_tx3 (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .enable    (accepting[3]),
        .in_valid  (tx3_tvalid),
        .in_data   (tx3_tdata),
        .in_ready  (tx3_tready),
        .out_valid (tx_head_valid[3]),
        .out_data  (tx_head[3]),
        .out_ready (tx_head_ready[3])
    );

    ec_feeder #(
        .BINS (BINS)
    ) u_feeder3 (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .hold          (stage_hold[3]),
        .delay         (cfg_stage3[7:0]),
        .rx_valid      (rx_sample_valid[3]),
        .rx_data       (rx_head[3][31:0]),
        .rx_ready      (rx_sample_ready[3]),
        .tx_valid      (tx_head_valid[3]),
        .tx_data       (tx_head[3]),
        .tx_ready      (tx_head_ready[3]),
        .accepting     (accepting[3]),
        .busy          (),
        .idle          (feeder_idle[3]),
        .frame_valid   (frame_valid[3]),
        .frame_rx      (frame_rx[3]),
        .frame_ref_new (frame_ref_new[3]),
        .frame_ref_old (frame_ref_old[3]),
        .frame_ready   (frame_ready[3]),
        .band_idle     (band_idle[3]),
        .bist_en       (stage_en[3]),
        .bist_men      (line_men[3]),
        .bist_wen      (stage_wen[3]),
        .bist_ren      (stage_ren[3]),
        .bist_addr     (stage_addr[3]),
        .bist_data     (stage_data[3]),
        .bist_clear    (stage_clear[3]),
        .bist_fail     (line_fail[3])
    );

    ec_band u_band3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (),
        .frame_valid    (frame_valid[3]),
        .frame_ready    (frame_ready[3]),
        .frame_rx       (frame_rx[3]),
        .frame_ref_new  (frame_ref_new[3]),
        .frame_ref_old  (frame_ref_old[3]),
        .result_valid   (result_valid[3]),
        .result_ready   (result_ready[3]),
        .result_data    (result_data[3]),
        .cfg_step_shift (cfg_stage3[11:8]),
        .cfg_beta       (cfg_stage3[15:12]),
        .cfg_adapt      (cfg_stage3[16]),
        .bist_en        (stage_en[3]),
        .bist_men       (stage_men[3]),
        .bist_wen       (stage_wen[3]),
        .bist_ren       (stage_ren[3]),
        .bist_port_b    (stage_port_b[3]),
        .bist_addr      (stage_addr[3]),
        .bist_data      (stage_data[3]),
        .bist_clear     (stage_clear[3]),
        .bist_fail      (band_fail[3]),
        .bist_idle      (band_idle[3])
    );

    ec_stream_out u_out3 (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .result_valid (result_valid[3]),
        .result_data  (result_data[3]),
        .result_ready (result_ready[3]),
        .reply_valid  (1'b0),
        .reply_data   (32'd0),
        .reply_ready  (),
        .out_valid    (out3_tvalid),
        .out_data     (out3_tdata),
        .out_user     (out3_tuser),
        .out_ready    (out3_tready)
    );

    // verilator lint_on PINCONNECTEMPTY

endmodule

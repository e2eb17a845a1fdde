// Configuration decoder and register file.
//
// A command beat from rx0 is executed in the cycle it is accepted and its
// reply is held until the band 0 output stage takes it. A command is accepted
// only while band 0's feeder holds no sample and the reply register is empty,
// so every earlier band 0 sample has started its frame with the old values.
// The band registers are copied along the north strip, one register stage per
// band, so each band reads them from a register close by.
module ec_cfg_decoder #(
    parameter int BINS = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cmd_valid,
    // Data bits 15:9 belong to no register field and are ignored.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] cmd_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic        cmd_ready,
    input  logic        band0_busy,
    input  logic [3:1]  stray,
    output logic        reply_valid,
    output logic [31:0] reply_data,
    input  logic        reply_ready,
    output logic [67:0] band_cfg
);

    localparam logic [7:0]  DELAY_MAX = 8'(255 - BINS);
    localparam logic [15:0] ID_VALUE  = 16'hEC01;

    logic [3:0]  opcode;
    logic [7:0]  address;
    logic [8:0]  wdata;
    logic        is_write;
    logic        is_read;
    logic        hit_id;
    logic        hit_bins;
    logic        hit_status;
    logic        hit_band;
    logic [1:0]  band;
    logic        is_step;
    logic        well_formed;
    logic        accept;
    logic        write;
    logic [3:1]  status;
    logic [3:1]  status_next;
    logic [7:0]  delay [4];
    logic [8:0]  step [4];
    logic [7:0]  delay_value;
    logic [8:0]  step_value;
    logic [15:0] value;
    logic [3:0]  reply_code;
    logic [27:0] reply_fields;
    logic        reply_clk;

    // command fields
    assign opcode  = cmd_data[31:28];
    assign address = cmd_data[23:16];
    assign wdata   = cmd_data[8:0];

    assign is_write   = opcode == 4'd1;
    assign is_read    = opcode == 4'd2;
    assign hit_id     = address == 8'h00;
    assign hit_bins   = address == 8'h01;
    assign hit_status = address == 8'h02;
    assign hit_band   = address[7:4] == 4'h1 && !address[1];
    assign band       = address[3:2];
    assign is_step    = address[0];

    assign well_formed = (is_write || is_read)
                      && cmd_data[27:24] == 4'd0
                      && (hit_id || hit_bins || hit_status || hit_band)
                      && !(is_write && (hit_id || hit_bins))
                      && !(is_write && hit_band && !is_step && wdata[7:0] > DELAY_MAX);

    assign cmd_ready = !reply_valid && !band0_busy;
    assign accept    = cmd_valid && cmd_ready;
    assign write     = accept && is_write && well_formed;

    // STATUS
    // A stray beat that arrives with a clearing write keeps its bit set.
    assign status_next = (status & ~(wdata[3:1] & {3{write && hit_status}})) | stray;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= status_next;
        end
    end

    // band registers
    // Their gates also open in reset, so a simulator that acts on clock
    // edges alone still applies the reset value.
    for (genvar b = 0; b < 4; b++) begin : gen_band
        logic [7:0] delay_reg;
        logic [8:0] step_reg;
        logic       delay_clk;
        logic       step_clk;

        ec_clock_gate u_delay_gate (
            .clk         (clk),
            .enable      ((write && hit_band && band == b && !is_step) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (delay_clk)
        );

        ec_clock_gate u_step_gate (
            .clk         (clk),
            .enable      ((write && hit_band && band == b && is_step) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (step_clk)
        );

        always_ff @(posedge delay_clk or negedge rst_n) begin
            if (!rst_n) begin
                delay_reg <= '0;
            end else begin
                delay_reg <= wdata[7:0];
            end
        end

        always_ff @(posedge step_clk or negedge rst_n) begin
            if (!rst_n) begin
                step_reg <= 9'h142;
            end else begin
                step_reg <= wdata;
            end
        end

        assign delay[b]             = delay_reg;
        assign step[b]              = step_reg;
        assign band_cfg[17*b +: 17] = {step_reg, delay_reg};
    end

    // reply
    // A write replies with the value the register takes, a read with the one it holds.
    assign delay_value = is_write ? wdata[7:0] : delay[band];
    assign step_value  = is_write ? wdata : step[band];

    always_comb begin
        if (hit_id) begin
            value = ID_VALUE;
        end else if (hit_bins) begin
            value = 16'(BINS);
        end else if (hit_status) begin
            value = {12'd0, status_next, 1'b0};
        end else if (is_step) begin
            value = {7'd0, step_value};
        end else begin
            value = {8'd0, delay_value};
        end
    end

    always_comb begin
        if (!well_formed) begin
            reply_code = 4'd14;
        end else if (is_write) begin
            reply_code = 4'd1;
        end else begin
            reply_code = 4'd2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid <= 1'b0;
        end else begin
            reply_valid <= accept || (reply_valid && !reply_ready);
        end
    end

    ec_clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
        reply_fields <= {reply_code, address, well_formed ? value : 16'd0};
    end

    assign reply_data = {reply_fields[27:24], 4'd0, reply_fields[23:0]};

endmodule

// Port register for one output stream, with replies merged in on tuser
module ec_stream_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        result_valid,
    input  logic [31:0] result_data,
    output logic        result_ready,
    input  logic        reply_valid,
    input  logic [31:0] reply_data,
    output logic        reply_ready,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic        out_user,
    input  logic        out_ready
);

    logic        skid_valid;
    logic [32:0] skid_beat;
    logic [32:0] in_beat;
    logic        take;
    logic        main_free;
    logic        main_load;
    logic        skid_load;
    logic        main_clk;
    logic        skid_clk;

    // Results go first. They come at most once a frame, so replies
    // cannot be held off for long.
    assign result_ready = !skid_valid;
    assign reply_ready  = !skid_valid && !result_valid;
    assign in_beat      = result_valid ? {1'b0, result_data} : {1'b1, reply_data};

    assign take      = !skid_valid && (result_valid || reply_valid);
    assign main_free = !out_valid || out_ready;
    assign main_load = main_free && (skid_valid || take);
    assign skid_load = take && !main_free;

    // handshake state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= !main_free || skid_valid || take;
            skid_valid <= !main_free && (skid_valid || take);
        end
    end

    // data registers
    // The output gate also opens in reset, so a simulator that acts on clock
    // edges alone still clears tdata.
    ec_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    ec_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk or negedge rst_n) begin
        if (!rst_n) begin
            {out_user, out_data} <= '0;
        end else begin
            {out_user, out_data} <= skid_valid ? skid_beat : in_beat;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_beat <= in_beat;
    end

endmodule

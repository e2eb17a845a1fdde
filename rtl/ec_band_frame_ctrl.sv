// Frame handshake, bin counter and bin pipeline of one sub-band.
//
// A frame is taken in the cycle after its handshake at the pins, and its
// bin 0 enters R0 one cycle later. frame_ready is raised for single cycles
// only, when frame_valid has been seen, the next frame would start BINS + 6
// cycles after the last one, and fewer than two results are owed. Every
// datapath stage gets a valid bit and the index of its bin.
module ec_band_frame_ctrl #(
    parameter int BINS = 64
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       frame_valid,
    output logic                       frame_ready,

    input  logic                       run,
    input  logic                       result_sent,

    output logic                       take,
    output logic [1:0]                 reference_step,
    output logic [7:0]                 stage_valid,
    output logic [$clog2(BINS)-1:0]    state_read_bin,
    output logic [$clog2(BINS)-1:0]    power_read_bin,
    output logic [$clog2(BINS)-1:0]    weight_read_bin,
    output logic [$clog2(BINS)-1:0]    twiddle_bin,
    output logic [$clog2(BINS)-1:0]    power_write_bin,
    output logic [$clog2(BINS)-1:0]    write_bin,
    output logic                       last_read,
    output logic                       sum_first,
    output logic [1:0]                 frame_end,
    output logic                       bist_idle
);

    localparam int BIN_WIDTH   = $clog2(BINS);
    localparam int COUNT_WIDTH = $clog2(BINS + 5);

    localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = COUNT_WIDTH'(BINS - 1);
    localparam logic [COUNT_WIDTH-1:0] IDLE_COUNT = COUNT_WIDTH'(BINS + 4);
    localparam logic [BIN_WIDTH-1:0]   LAST_BIN   = BIN_WIDTH'(BINS - 1);

    // handshake
    logic frame_valid_q;
    logic ready_sampled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid_q <= 1'b0;
            ready_sampled <= 1'b0;
        end else begin
            frame_valid_q <= frame_valid;
            ready_sampled <= frame_ready;
        end
    end

    assign take = frame_valid_q & ready_sampled;

    // cycles since the frame started
    logic [COUNT_WIDTH-1:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= IDLE_COUNT;
        end else if (take) begin
            count <= '0;
        end else if (count != IDLE_COUNT) begin
            count <= count + 1'b1;
        end
    end

    // results still owed to the result buffer or waiting in it
    logic [1:0] owed;
    logic [1:0] owed_next;

    assign owed_next = owed + {1'b0, take} - {1'b0, result_sent};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= '0;
        end else begin
            owed <= owed_next;
        end
    end

    // A transfer is only seen one cycle after the edge that made it, so
    // ready is never high in two cycles in a row.
    logic pitch_done;

    assign pitch_done = !take && count >= IDLE_COUNT - 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ready <= 1'b0;
        end else begin
            frame_ready <= run && frame_valid_q && !frame_ready && pitch_done && owed_next != 2'd2;
        end
    end

    // input term steps for the I and Q parts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_step <= '0;
        end else begin
            reference_step <= {reference_step[0], take};
        end
    end

    // stage valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[6:0], take || (stage_valid[0] && count != LAST_COUNT)};
        end
    end

    // stage bin indexes
    logic [7:1][BIN_WIDTH-1:0] bin_pipe;

    always_ff @(posedge clk) begin
        bin_pipe <= {bin_pipe[6:1], count[BIN_WIDTH-1:0]};
    end

    assign state_read_bin  = count[BIN_WIDTH-1:0];
    assign power_read_bin  = bin_pipe[2];
    assign weight_read_bin = bin_pipe[3];
    assign twiddle_bin     = bin_pipe[4];
    assign power_write_bin = bin_pipe[5];
    assign write_bin       = bin_pipe[6];

    assign last_read = stage_valid[0] && count == LAST_COUNT;
    assign sum_first = bin_pipe[7] == '0;

    // error and rounding steps after the last bin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end <= '0;
        end else begin
            frame_end <= {frame_end[0], stage_valid[7] && bin_pipe[7] == LAST_BIN};
        end
    end

    // BIST may start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_idle <= 1'b0;
        end else begin
            bist_idle <= run && !frame_ready && !take && reference_step == '0 && stage_valid == '0 && frame_end == '0;
        end
    end

endmodule

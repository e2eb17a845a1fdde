// Memory clear after reset and after every BIST run.
//
// After reset, and one cycle after the macros see BIST_EN fall, the
// partition writes zero to all 256 words of its three SRAMs through port B,
// one word a cycle. Frames are accepted only in RUN with bist_en low.
module ec_band_clear (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       bist_en,
    output logic       run,
    output logic       clearing,
    output logic [7:0] clear_addr
);

    typedef enum logic [1:0] {
        SETTLE,
        CLEAR,
        RUN,
        TEST
    } state_e;

    state_e state;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SETTLE;
        end else begin
            case (state)
                SETTLE: state <= CLEAR;
                CLEAR: begin
                    if (clear_addr == 8'hff) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (bist_en) begin
                        state <= TEST;
                    end
                end
                TEST: begin
                    if (!bist_en) begin
                        state <= SETTLE;
                    end
                end
            endcase
        end
    end

    assign clearing = state == CLEAR;
    assign run      = state == RUN && !bist_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= '0;
        end else begin
            clear_addr <= clearing ? clear_addr + 1'b1 : 8'h00;
        end
    end

endmodule

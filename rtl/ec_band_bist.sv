// BIST interface of the three SRAMs of one sub-band.
//
// The BIST controller's operation is registered at the pins and goes to the
// BIST pins of all three macros, with bist_en on a register of the same
// depth, so the controller's MEN timing reaches the macros unchanged. The
// wrappers send writes to port B while macro_port_b is high, and reads always
// to port A. Read data comes back one cycle after the macros sample a read.
// It is captured in the datapath's read registers and compared in the next
// cycle.
module ec_band_bist (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic        bist_port_b,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic [2:0]  bist_fail,

    output logic        macro_en,
    output logic        macro_men,
    output logic        macro_wen,
    output logic        macro_ren,
    output logic        macro_port_b,
    output logic [7:0]  macro_addr,
    output logic        macro_data,

    output logic        capture,
    input  logic [31:0] state_data,
    input  logic [31:0] weight_data,
    input  logic [15:0] power_data
);

    // pin registers
    logic clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_en     <= 1'b0;
            macro_men    <= 1'b0;
            macro_wen    <= 1'b0;
            macro_ren    <= 1'b0;
            macro_port_b <= 1'b0;
            macro_addr   <= '0;
            macro_data   <= 1'b0;
            clear        <= 1'b0;
        end else begin
            macro_en     <= bist_en;
            macro_men    <= bist_men;
            macro_wen    <= bist_wen;
            macro_ren    <= bist_ren;
            macro_port_b <= bist_port_b;
            macro_addr   <= bist_addr;
            macro_data   <= bist_data;
            clear        <= bist_clear;
        end
    end

    // read latency
    logic check;
    logic expected_read;
    logic expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture       <= 1'b0;
            check         <= 1'b0;
            expected_read <= 1'b0;
            expected      <= 1'b0;
        end else begin
            capture       <= macro_en && macro_men && macro_ren;
            check         <= capture;
            expected_read <= macro_data;
            expected      <= expected_read;
        end
    end

    // comparators
    ec_band_bist_compare #(
        .WIDTH (32)
    ) u_compare_state (
        .clk      (clk),
        .rst_n    (rst_n),
        .check    (check),
        .expected (expected),
        .data     (state_data),
        .clear    (clear),
        .fail     (bist_fail[0])
    );

    ec_band_bist_compare #(
        .WIDTH (32)
    ) u_compare_weight (
        .clk      (clk),
        .rst_n    (rst_n),
        .check    (check),
        .expected (expected),
        .data     (weight_data),
        .clear    (clear),
        .fail     (bist_fail[1])
    );

    ec_band_bist_compare #(
        .WIDTH (16)
    ) u_compare_power (
        .clk      (clk),
        .rst_n    (rst_n),
        .check    (check),
        .expected (expected),
        .data     (power_data),
        .clear    (clear),
        .fail     (bist_fail[2])
    );

endmodule

// Delay-line SRAM: 256 x 32 single-port macro with its BIST port
module ec_sram_1p_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] rdata,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_din
);

    logic [31:0] dout;
    logic        quiet;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

    // scan sees a known value instead of the array
    assign rdata = dout & {32{!test_mode}};

    // The macro allows no access at the edge before, at and after the edge
    // on which it sees BIST_EN change. No timing check covers this. The
    // property is checked one edge late, so it can look back on all three,
    // and it rests in reset, where the power-up state is still flushing out.
    assign quiet = !men && !bist_men;

    bist_en_change_quiet : assert property (
        @(posedge clk) disable iff (!rst_n)
            $past(bist_en) != $past(bist_en, 2) |-> $past(quiet, 2) && $past(quiet) && quiet
    );

endmodule

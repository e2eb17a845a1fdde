// Two-port 256x16 SRAM: reads on port A, writes on port B, BIST on both
module ec_sram_2p_256x16 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [15:0] read_data,

    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [15:0] write_data,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic        bist_port_b,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data
);

    logic [15:0] macro_dout;
    logic        a_bist_men;
    logic        b_bist_men;

    // BIST writes on port B while bist_port_b is high, reads always on port A
    assign b_bist_men = bist_men & bist_port_b & bist_wen;
    assign a_bist_men = bist_men & ~b_bist_men;

    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_addr),
        .A_DIN       (16'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({16{bist_data}}),
        .A_BIST_BM   ({16{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        // port B only writes
        // verilator lint_off PINCONNECTEMPTY
        .B_DOUT      (),
        // verilator lint_on PINCONNECTEMPTY
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({16{bist_data}}),
        .B_BIST_BM   ({16{1'b1}})
    );

    // scan sees a known value instead of the array
    assign read_data = macro_dout & {16{~test_mode}};

    // No access on either port may be sampled at the edge before, at or
    // after an edge on which the macro sees BIST_EN change. Both ports take
    // the same BIST_EN, and timing analysis cannot see this rule.
    logic any_men;

    assign any_men = read_enable | a_bist_men | write_enable | b_bist_men;

    // the assertion samples the reset, which builds no logic
    // verilator lint_off SYNCASYNCNET
    men_quiet_around_bist_en: assert property (
        @(posedge clk) disable iff (!rst_n)
        ($changed(bist_en) || $past(bist_en) != $past(bist_en, 2)) |-> !any_men && !$past(any_men)
    );
    // verilator lint_on SYNCASYNCNET

endmodule

// Sticky miscompare flag of one SRAM under BIST
module ec_band_bist_compare #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             check,
    input  logic             expected,
    input  logic [WIDTH-1:0] data,
    input  logic             clear,
    output logic             fail
);

    logic mismatch;

    assign mismatch = data != {WIDTH{expected}};

    // a miscompare in the cycle of a clear still counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else begin
            fail <= (fail && !clear) || (check && mismatch);
        end
    end

endmodule

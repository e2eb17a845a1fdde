// Reset synchronizer: asynchronous assertion, release after two clk edges
module ec_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // Scan controls the reset directly in test mode. A kit multiplexer cell
    // is used because a gate-level choice in front of the clears may glitch.
    sg13g2_mux2_1 u_bypass (
        .A0 (held),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule

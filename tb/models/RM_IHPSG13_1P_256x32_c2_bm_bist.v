// Simulation model of the 256x32 single-port SRAM with BIST port
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    localparam MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist";

    reg [31:0] memory [0:255];
    reg [31:0] read_data;
    string instance_path;

    initial instance_path = $sformatf("%m");

    // BIST_EN selects the BIST pins, clock included
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // The stuck cell shows on reads. A write-through returns the written data.
    function automatic [31:0] with_fault(input [7:0] word_address, input [31:0] word);
        with_fault = word;
        if (ec_tb_fault_pkg::stuck_at(MACRO, instance_path, word_address))
            with_fault[ec_tb_fault_pkg::bit_index] = ec_tb_fault_pkg::stuck_value;
    endfunction

    // coupling into the victim word
    int coupled;

    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= (memory[address] & ~mask) | (data & mask);
            coupled = ec_tb_fault_pkg::coupled_value(MACRO, instance_path, address, memory[address],
                                                     (memory[address] & ~mask) | (data & mask));
            if (coupled >= 0)
                memory[ec_tb_fault_pkg::address][ec_tb_fault_pkg::bit_index] <= coupled[0];
            if (read)
                read_data <= (memory[address] & ~mask) | (data & mask);
        end else if (enable && read) begin
            read_data <= with_fault(address, memory[address]);
        end
    end

    assign A_DOUT = read_data;

    // No access at the last edge before and the first edge after a
    // change of BIST_EN, as the datasheet asks
    reg select_before;
    reg access_before;

    always @(posedge A_CLK) begin
        if (ec_tb_fault_pkg::check_men_rule) begin
            if (A_BIST_EN !== select_before && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0 || access_before !== 1'b0))
                $error("%m: access within one cycle of a BIST_EN change");
            if ((A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) && A_DLY !== 1'b1)
                $error("%m: A_DLY must be tied to 1");
            if ($isunknown({A_BIST_EN, enable}) || (enable === 1'b1 && $isunknown({write, read, address})))
                $error("%m: unknown control at a clock edge");
        end
        select_before <= A_BIST_EN;
        access_before <= A_MEN | A_BIST_MEN;
    end

endmodule

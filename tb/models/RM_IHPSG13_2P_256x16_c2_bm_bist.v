// Simulation model of the 256x16 two-port SRAM with BIST ports
module RM_IHPSG13_2P_256x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [15:0] B_DIN,
    input         B_DLY,
    output [15:0] B_DOUT,
    input  [15:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [15:0] B_BIST_DIN,
    input  [15:0] B_BIST_BM
);

    localparam MACRO = "RM_IHPSG13_2P_256x16_c2_bm_bist";
    localparam WIDTH = 16;

    reg [WIDTH-1:0] memory [0:255];
    reg [WIDTH-1:0] read_data_a;
    reg [WIDTH-1:0] read_data_b;
    string instance_path;

    initial instance_path = $sformatf("%m");

    // BIST_EN selects the BIST pins of its port, clock included
    wire             clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire             enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire             write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire             read_a = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]       address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [WIDTH-1:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;

    wire             clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire             enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire             write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire             read_b = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0]       address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [WIDTH-1:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [WIDTH-1:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;

    // The stuck cell shows on reads. A write-through returns the written data.
    function automatic [WIDTH-1:0] with_fault(input [7:0] word_address, input [WIDTH-1:0] word);
        with_fault = word;
        if (ec_tb_fault_pkg::stuck_at(MACRO, instance_path, word_address))
            with_fault[ec_tb_fault_pkg::bit_index] = ec_tb_fault_pkg::stuck_value;
    endfunction

    // coupling into the victim word
    int coupled_a;
    int coupled_b;

    always @(posedge clock_a) begin
        if (enable_a && write_a) begin
            memory[address_a] <= (memory[address_a] & ~mask_a) | (data_a & mask_a);
            coupled_a = ec_tb_fault_pkg::coupled_value(MACRO, instance_path, address_a, memory[address_a],
                                                       (memory[address_a] & ~mask_a) | (data_a & mask_a));
            if (coupled_a >= 0)
                memory[ec_tb_fault_pkg::address][ec_tb_fault_pkg::bit_index] <= coupled_a[0];
            if (read_a)
                read_data_a <= (memory[address_a] & ~mask_a) | (data_a & mask_a);
        end else if (enable_a && read_a) begin
            read_data_a <= with_fault(address_a, memory[address_a]);
            // The macro has no conflict handling, so a read of the word that
            // the other port writes is undefined.
            if (enable_b && write_b && address_b == address_a)
                read_data_a <= 'x;
        end
    end

    // A port B write fault drops the word or one bit of it, on the
    // functional and the BIST pins alike.
    reg [WIDTH-1:0] reach_b;

    always @(posedge clock_b) begin
        reach_b = ec_tb_fault_pkg::port_b_mask(MACRO, instance_path, address_b);
        if (enable_b && write_b) begin
            memory[address_b] <= (memory[address_b] & ~(mask_b & reach_b)) | (data_b & mask_b & reach_b);
            coupled_b = ec_tb_fault_pkg::coupled_value(MACRO, instance_path, address_b, memory[address_b],
                                                       (memory[address_b] & ~mask_b) | (data_b & mask_b));
            if (coupled_b >= 0)
                memory[ec_tb_fault_pkg::address][ec_tb_fault_pkg::bit_index] <= coupled_b[0];
            if (read_b)
                read_data_b <= (memory[address_b] & ~mask_b) | (data_b & mask_b);
        end else if (enable_b && read_b) begin
            read_data_b <= with_fault(address_b, memory[address_b]);
            if (enable_a && write_a && address_a == address_b)
                read_data_b <= 'x;
        end
    end

    assign A_DOUT = read_data_a;
    assign B_DOUT = read_data_b;

    // No access at the last edge before and the first edge after a
    // change of BIST_EN, as the datasheet asks
    reg select_before_a;
    reg access_before_a;
    reg select_before_b;
    reg access_before_b;

    always @(posedge A_CLK) begin
        if (ec_tb_fault_pkg::check_men_rule) begin
            if (A_BIST_EN !== select_before_a && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0 || access_before_a !== 1'b0))
                $error("%m: port A access within one cycle of a BIST_EN change");
            if ((A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) && A_DLY !== 1'b1)
                $error("%m: A_DLY must be tied to 1");
            if ($isunknown({A_BIST_EN, enable_a}) || (enable_a === 1'b1 && $isunknown({write_a, read_a, address_a})))
                $error("%m: unknown port A control at a clock edge");
        end
        select_before_a <= A_BIST_EN;
        access_before_a <= A_MEN | A_BIST_MEN;
    end

    always @(posedge B_CLK) begin
        if (ec_tb_fault_pkg::check_men_rule) begin
            if (B_BIST_EN !== select_before_b && (B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0 || access_before_b !== 1'b0))
                $error("%m: port B access within one cycle of a BIST_EN change");
            if ((B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0) && B_DLY !== 1'b1)
                $error("%m: B_DLY must be tied to 1");
            if ($isunknown({B_BIST_EN, enable_b}) || (enable_b === 1'b1 && $isunknown({write_b, read_b, address_b})))
                $error("%m: unknown port B control at a clock edge");
        end
        select_before_b <= B_BIST_EN;
        access_before_b <= B_MEN | B_BIST_MEN;
    end

endmodule

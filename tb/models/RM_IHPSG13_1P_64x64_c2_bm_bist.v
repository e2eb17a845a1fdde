// Simulation model of the 64x64 single-port SRAM with BIST port

// Access rules of the partition memories, checked at the pins of every
// instance once the testbench has set bin_count
package ec_tb_sp_pkg;

    // memories of a band, in pass-bit order
    localparam int STATE = 0;
    localparam int WEIGHT = 1;
    localparam int POWER = 2;

    int bin_count = 0;

    // macros found in a band, by their instance paths
    int placed = 0;

    // words read in a frame and not yet written back, after the last edge
    int pending[4][3];

    // contents of every band macro, as written
    logic [63:0] image[4][3][64];

    // totals for the test reports
    longint write_backs[3] = '{0, 0, 0};
    longint clear_writes[3] = '{0, 0, 0};
    longint bist_entries = 0;
    longint shortest_entry = -1;

    function automatic int staged(int band);
        return pending[band][STATE] + pending[band][WEIGHT] + pending[band][POWER];
    endfunction

endpackage

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [5:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [5:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    localparam MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist";
    localparam WIDTH = 64;

    reg [WIDTH-1:0] memory [0:63];
    reg [WIDTH-1:0] read_data;
    string instance_path;
    int band = -1;
    int band_memory = -1;

    // BIST_EN selects the BIST pins, clock included
    wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [5:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // The fault package works on 32-bit words, so the bit of a fault is
    // applied here, where it may fall in either half of the word.

    // The stuck cell shows on reads. A write-through returns the written data.
    function automatic [WIDTH-1:0] with_fault(input [5:0] word_address, input [WIDTH-1:0] word);
        with_fault = word;
        if (ec_tb_fault_pkg::stuck_at(MACRO, instance_path, word_address))
            with_fault[ec_tb_fault_pkg::bit_index] = ec_tb_fault_pkg::stuck_value;
    endfunction

    // The port B write faults of the two-port models act on the only port
    // here: the write drops the word, or keeps the old value of one bit as a
    // bit-mask pin that never asserts would.
    function automatic [WIDTH-1:0] reach(input [5:0] word_address);
        reach = {WIDTH{1'b1}};
        if (ec_tb_fault_pkg::hits(MACRO, instance_path, word_address)) begin
            if (ec_tb_fault_pkg::kind == ec_tb_fault_pkg::PORT_B_WORD)
                reach = {WIDTH{1'b0}};
            else if (ec_tb_fault_pkg::kind == ec_tb_fault_pkg::PORT_B_BIT)
                reach[ec_tb_fault_pkg::bit_index] = 1'b0;
        end
    endfunction

    // A rise of the bit in an aggressor word forces it in the victim word,
    // or -1
    function automatic int coupled_value(input [5:0] word_address, input [WIDTH-1:0] old_word,
                                         input [WIDTH-1:0] new_word);
        coupled_value = -1;
        if (ec_tb_fault_pkg::kind == ec_tb_fault_pkg::COUPLED && ec_tb_fault_pkg::in_macro(MACRO, instance_path)
            && old_word[ec_tb_fault_pkg::bit_index] === 1'b0 && new_word[ec_tb_fault_pkg::bit_index] === 1'b1) begin
            if (word_address == ec_tb_fault_pkg::aggressor_low)
                coupled_value = 0;
            else if (word_address == ec_tb_fault_pkg::aggressor_high)
                coupled_value = 1;
        end
    endfunction

    int coupled;
    reg [WIDTH-1:0] written;
    reg [WIDTH-1:0] reached;
    reg [WIDTH-1:0] kept;

    always @(posedge clock) begin
        if (enable && write) begin
            written = (memory[address] & ~mask) | (data & mask);
            reached = mask & reach(address);
            // A bit that no write reaches keeps its power-up value, which
            // the model takes as 0 where it is still unknown.
            kept = memory[address];
            for (int i = 0; i < WIDTH; i++)
                if (mask[i] === 1'b1 && reached[i] === 1'b0 && kept[i] === 1'bx)
                    kept[i] = 1'b0;
            memory[address] <= (kept & ~reached) | (data & reached);
            if (band >= 0 && band_memory >= 0)
                ec_tb_sp_pkg::image[band][band_memory][address] = (memory[address] & ~reached) | (data & reached);
            coupled = coupled_value(address, memory[address], written);
            if (coupled >= 0) begin
                memory[ec_tb_fault_pkg::address][ec_tb_fault_pkg::bit_index] <= coupled[0];
                if (band >= 0 && band_memory >= 0)
                    ec_tb_sp_pkg::image[band][band_memory][ec_tb_fault_pkg::address][ec_tb_fault_pkg::bit_index] = coupled[0];
            end
            if (read)
                read_data <= written;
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

    // Access rules of the partition. No access reads and writes at once, and
    // BIST_WEN stays low outside BIST.
    // Outside BIST a frame reads words 0 to W-1 in order and writes each back
    // once, under a full bit mask, after its read and before the next frame's
    // first read. A write that no read waits for is the clear engine's: after
    // a reset or a fall of BIST_EN it writes zero to words 0 to 63 on
    // consecutive edges, starting within CLEAR_START edges, before any frame
    // reads. BIST_EN may rise only with no write-back outstanding. Where BINS
    // leaves the last word part empty, each unused slot repeats that slot of
    // the frame's previous write-back. The rules are followed from the MEN
    // rule's start and reported once the testbench has set bin_count.
    localparam int CLEAR_START = 8;

    int bins_per_word = 2;
    int waiting[$];
    int next_read = 0;
    int clear_word = WIDTH;
    reg bist_before = 1'b0;
    reg rule_before = 1'b0;
    longint edges = 0;
    longint clear_from = -1;
    longint clear_edge = -1;
    longint last_write_back = -1;
    reg [WIDTH-1:0] previous_data = {WIDTH{1'b0}};

    initial begin
        instance_path = $sformatf("%m");
        for (int b = 0; b < 4; b++)
            if (ec_tb_fault_pkg::contains(instance_path, $sformatf("u_band%0d", b)))
                band = b;
        if (ec_tb_fault_pkg::contains(instance_path, "u_state_sram"))
            band_memory = ec_tb_sp_pkg::STATE;
        else if (ec_tb_fault_pkg::contains(instance_path, "u_weight_sram"))
            band_memory = ec_tb_sp_pkg::WEIGHT;
        else if (ec_tb_fault_pkg::contains(instance_path, "u_power_sram"))
            band_memory = ec_tb_sp_pkg::POWER;
        bins_per_word = band_memory == ec_tb_sp_pkg::POWER ? 4 : 2;
        if (band >= 0 && band_memory >= 0)
            ec_tb_sp_pkg::placed++;
    end

    function automatic void broken(string text);
        if (ec_tb_sp_pkg::bin_count != 0)
            $error("%s: %s", instance_path, text);
    endfunction

    function automatic int words();
        return (ec_tb_sp_pkg::bin_count + bins_per_word - 1) / bins_per_word;
    endfunction

    function automatic bit is_waiting(int word);
        foreach (waiting[i])
            if (waiting[i] == word)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void check_unused(int word, input [WIDTH-1:0] word_data);
        int used;
        int slot_width;
        int source;
        if (ec_tb_sp_pkg::bin_count == 0 || word != words() - 1)
            return;
        used = ec_tb_sp_pkg::bin_count - word * bins_per_word;
        slot_width = WIDTH / bins_per_word;
        // The state's unused half holds its held copy, the previous word's
        // even bin; the weights' and powers' the same slot of that word.
        for (int slot = used; slot < bins_per_word; slot++) begin
            source = band_memory == ec_tb_sp_pkg::STATE ? 0 : slot;
            if ((((word_data >> (slot * slot_width)) ^ (previous_data >> (source * slot_width)))
                 & ((64'd1 << slot_width) - 1)) != 0)
                broken($sformatf("slot %0d of the last word %0d is %h, not slot %0d of word %0d (%h)", slot,
                                 word, word_data, source, word - 1, previous_data));
        end
    endfunction

    function automatic void check_clear_write(int word);
        if (clear_word >= WIDTH)
            broken($sformatf("clear write of word %0d outside a clear", word));
        else if (word != clear_word)
            broken($sformatf("the clear writes word %0d where word %0d is next", word, clear_word));
        else if (word == 0 && edges - clear_from > CLEAR_START)
            broken($sformatf("the clear starts %0d edges after the reset or the fall of BIST_EN", edges - clear_from));
        else if (word != 0 && edges != clear_edge + 1)
            broken($sformatf("the clear writes word %0d %0d edges after word %0d", word, edges - clear_edge, word - 1));
        clear_edge = edges;
        clear_word = word + 1;
    endfunction

    always @(posedge A_CLK) begin
        edges++;
        if (!ec_tb_fault_pkg::check_men_rule || band < 0 || band_memory < 0) begin
            waiting.delete();
            next_read = 0;
        end else begin
            if (!rule_before || (bist_before === 1'b1 && A_BIST_EN === 1'b0)) begin
                clear_from = edges;
                clear_word = 0;
            end
            if (A_BIST_EN === 1'b1) begin
                if (A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1 && A_BIST_REN === 1'b1)
                    broken($sformatf("BIST read and write of word %0d in one cycle", A_BIST_ADDR));

                // entry into BIST or a band clear
                if (bist_before !== 1'b1) begin
                    if (waiting.size() != 0)
                        broken($sformatf("BIST_EN rose with word %0d read and not written back", waiting[0]));
                    if (next_read != 0)
                        broken($sformatf("BIST_EN rose inside a frame's reads, word %0d next", next_read));
                    ec_tb_sp_pkg::bist_entries++;
                    if (last_write_back >= 0 && (ec_tb_sp_pkg::shortest_entry < 0
                                                 || edges - last_write_back < ec_tb_sp_pkg::shortest_entry))
                        ec_tb_sp_pkg::shortest_entry = edges - last_write_back;
                end
                waiting.delete();
                next_read = 0;
            end else if (A_BIST_WEN !== 1'b0) begin
                broken("BIST_WEN is not low outside BIST");
            end
            if (A_BIST_EN !== 1'b1 && A_MEN === 1'b1) begin
                if (A_WEN === 1'b1 && A_REN === 1'b1)
                    broken($sformatf("read and write of word %0d in one cycle", A_ADDR));
                if (A_WEN === 1'b1) begin
                    if (A_BM !== {WIDTH{1'b1}})
                        broken($sformatf("write of word %0d under bit mask %h, not the whole word", A_ADDR, A_BM));
                    if ($isunknown({A_ADDR, A_DIN}))
                        broken($sformatf("write with unknown address or data (%h at %b)", A_DIN, A_ADDR));
                    if (waiting.size() == 0) begin
                        if (A_DIN !== {WIDTH{1'b0}})
                            broken($sformatf("write of %h to word %0d, which no read of a frame waits for", A_DIN,
                                             A_ADDR));
                        else
                            ec_tb_sp_pkg::clear_writes[band_memory]++;
                        check_clear_write(int'(A_ADDR));
                    end else if (int'(A_ADDR) != waiting[0]) begin
                        broken($sformatf("write of word %0d while word %0d waits for its write-back", A_ADDR,
                                         waiting[0]));
                    end else begin
                        void'(waiting.pop_front());
                        check_unused(int'(A_ADDR), A_DIN);
                        previous_data = A_DIN;
                        ec_tb_sp_pkg::write_backs[band_memory]++;
                        last_write_back = edges;
                    end
                end else if (A_REN === 1'b1) begin
                    if ($isunknown(A_ADDR))
                        broken("read with unknown address");
                    if (clear_word < WIDTH)
                        broken($sformatf("a frame reads word %0d with only %0d words cleared", A_ADDR, clear_word));
                    if (int'(A_ADDR) == 0 && waiting.size() != 0)
                        broken($sformatf("a frame reads word 0 with word %0d of the last frame not written back",
                                         waiting[0]));
                    else if (is_waiting(int'(A_ADDR)))
                        broken($sformatf("word %0d read again before its write-back", A_ADDR));
                    if (ec_tb_sp_pkg::bin_count != 0 && int'(A_ADDR) != next_read)
                        broken($sformatf("read of word %0d where word %0d is next", A_ADDR, next_read));
                    waiting.push_back(int'(A_ADDR));
                    next_read = ec_tb_sp_pkg::bin_count != 0 ? (int'(A_ADDR) + 1) % words() : 0;
                end
            end
        end
        rule_before = ec_tb_fault_pkg::check_men_rule;
        bist_before = A_BIST_EN;
        if (band >= 0 && band_memory >= 0)
            ec_tb_sp_pkg::pending[band][band_memory] = waiting.size();
    end

endmodule

// Injected faults for the SRAM models
package ec_tb_fault_pkg;

    // fault kinds
    localparam int STUCK = 0;
    localparam int PORT_B_WORD = 1;
    localparam int PORT_B_BIT = 2;
    localparam int COUPLED = 3;

    // The fault hits the macro of this module name whose instance path
    // contains every one of path_parts. The path is matched by parts, so that
    // a flattened netlist matches too.
    bit active = 1'b0;
    int kind = STUCK;
    string macro_name = "";
    string path_parts[$];
    int address = 0;
    int bit_index = 0;
    bit stuck_value = 1'b0;

    // Two coupling faults on one victim: a rise of the bit in word
    // aggressor_low clears it in the victim word (address), a rise in word
    // aggressor_high sets it. A March finds the pair only when it visits the
    // victim between the two aggressors, so the fault checks address order.
    int aggressor_low = 0;
    int aggressor_high = 0;

    // The MEN rule is off until reset has acted, since the select and
    // enables are unknown before.
    bit check_men_rule = 1'b0;

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit in_macro(string macro, string path);
        if (!active || macro != macro_name)
            return 1'b0;
        foreach (path_parts[i])
            if (!contains(path, path_parts[i]))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit hits(string macro, string path, int word_address);
        return word_address == address && in_macro(macro, path);
    endfunction

    // Bits of a port B write that reach the array. A missed word drops the
    // whole write, a missed bit keeps that bit's old value.
    function automatic logic [31:0] port_b_mask(string macro, string path, int word_address);
        if ((kind != PORT_B_WORD && kind != PORT_B_BIT) || !hits(macro, path, word_address))
            return '1;
        if (kind == PORT_B_WORD)
            return '0;
        return ~(32'd1 << bit_index);
    endfunction

    // The stuck cell shows on reads of either port.
    function automatic bit stuck_at(string macro, string path, int word_address);
        return kind == STUCK && hits(macro, path, word_address);
    endfunction

    // Value that a write forces into the victim's bit, or -1
    function automatic int coupled_value(string macro, string path, int word_address, logic [31:0] old_word,
                                         logic [31:0] new_word);
        if (kind != COUPLED || !in_macro(macro, path))
            return -1;
        if (old_word[bit_index] !== 1'b0 || new_word[bit_index] !== 1'b1)
            return -1;
        if (word_address == aggressor_low)
            return 0;
        if (word_address == aggressor_high)
            return 1;
        return -1;
    endfunction

endpackage

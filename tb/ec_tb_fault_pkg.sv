// Stuck-at fault for the SRAM models
package ec_tb_fault_pkg;

    // The fault hits the macro of this module name whose instance path
    // contains every one of path_parts. The path is matched by parts, so that
    // a flattened netlist matches too.
    bit active = 1'b0;
    string macro_name = "";
    string path_parts[$];
    int address = 0;
    int bit_index = 0;
    bit stuck_value = 1'b0;

    // The MEN rule is off until reset has acted, since the select and
    // enables are unknown before.
    bit check_men_rule = 1'b0;

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit hits(string macro, string path, int word_address);
        if (!active || macro != macro_name || word_address != address)
            return 1'b0;
        foreach (path_parts[i])
            if (!contains(path, path_parts[i]))
                return 1'b0;
        return 1'b1;
    endfunction

endpackage

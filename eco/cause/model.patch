diff -ruN a/model/ec_model_check.sv b/model/ec_model_check.sv
--- a/model/ec_model_check.sv
+++ b/model/ec_model_check.sv
@@ -109,6 +109,28 @@
         end
     endtask
 
+    // Error causes
+    task automatic command_causes();
+        int mapped;
+
+        mapped = 0;
+        for (int address = 0; address < 256; address++)
+            mapped += int'(register_mapped(8'(address)));
+        expect_equal("mapped addresses", mapped, 12);
+
+        expect_equal("write 0x1300_0000", command_cause(32'h1300_0000, BINS), CAUSE_RESERVED);
+        expect_equal("read 0x2005_0000", command_cause(32'h2005_0000, BINS), CAUSE_ADDRESS);
+        expect_equal("opcode 0 with bits 27:24 set", command_cause(32'h0F05_0000, BINS), CAUSE_OPCODE);
+        expect_equal("write ID", command_cause(32'h1000_EC03, BINS), CAUSE_READ_ONLY);
+        expect_equal("write BINS above the bound", command_cause(32'h1001_00FF, BINS), CAUSE_READ_ONLY);
+        expect_equal("read BINS", command_cause(32'h2001_0000, BINS), CAUSE_NONE);
+        expect_equal("write DELAY_3 at 255 - BINS", command_cause(32'h101C_FF00 | (255 - BINS), BINS), CAUSE_NONE);
+        expect_equal("write DELAY_3 at 256 - BINS", command_cause(32'h101C_0000 | (256 - BINS), BINS), CAUSE_DELAY);
+        expect_equal("read DELAY_1 with 0xFF", command_cause(32'h2014_00FF, BINS), CAUSE_NONE);
+        expect_equal("write STEP_1 with 0xFFFF", command_cause(32'h1015_FFFF, BINS), CAUSE_NONE);
+        expect_equal("write 0x12 above the bound", command_cause(32'h1012_00FF, BINS), CAUSE_ADDRESS);
+    endtask
+
     // Echo cancellation
     task automatic cancellation();
         ec_band_model band;
@@ -257,6 +279,7 @@
 
     initial begin
         unit_cases();
+        command_causes();
         cancellation();
         rounding_noise();
         if (failures == 0)
diff -ruN a/model/ec_model_pkg.sv b/model/ec_model_pkg.sv
--- a/model/ec_model_pkg.sv
+++ b/model/ec_model_pkg.sv
@@ -1,4 +1,5 @@
-// Bit-exact reference model of one sub-band canceller and its delay line
+// Bit-exact reference model of one sub-band canceller and its delay line,
+// and the error cause of a configuration command
 package ec_model_pkg;
 
     localparam int MIN_BINS = 48;
@@ -71,6 +72,55 @@
         return {high, low};
     endfunction
 
+    // Configuration commands
+
+    localparam logic [3:0] OPCODE_WRITE = 4'd1;
+    localparam logic [3:0] OPCODE_READ = 4'd2;
+
+    // error causes, in the order they are checked
+    localparam int CAUSE_NONE = 0;
+    localparam int CAUSE_OPCODE = 1;
+    localparam int CAUSE_RESERVED = 2;
+    localparam int CAUSE_ADDRESS = 3;
+    localparam int CAUSE_READ_ONLY = 4;
+    localparam int CAUSE_DELAY = 5;
+
+    // ID, BINS, STATUS and CLEAR at 0x00 to 0x03, DELAY_b and STEP_b at
+    // 0x10 + 4b and 0x11 + 4b
+    function automatic bit register_mapped(logic [7:0] address);
+        if (address <= 8'h03)
+            return 1'b1;
+        return address[7:4] == 4'h1 && address[1] == 1'b0;
+    endfunction
+
+    function automatic bit register_read_only(logic [7:0] address);
+        return address == 8'h00 || address == 8'h01;
+    endfunction
+
+    function automatic bit register_delay(logic [7:0] address);
+        return address[7:4] == 4'h1 && address[1:0] == 2'd0;
+    endfunction
+
+    // First cause that applies to a command, or CAUSE_NONE when it is well
+    // formed. DELAY is range-checked on bits 7:0 alone.
+    function automatic int command_cause(logic [31:0] command, int bin_count);
+        logic [3:0] opcode;
+        logic [7:0] address;
+        opcode = command[31:28];
+        address = command[23:16];
+        if (opcode != OPCODE_WRITE && opcode != OPCODE_READ)
+            return CAUSE_OPCODE;
+        if (command[27:24] != 4'd0)
+            return CAUSE_RESERVED;
+        if (!register_mapped(address))
+            return CAUSE_ADDRESS;
+        if (opcode == OPCODE_WRITE && register_read_only(address))
+            return CAUSE_READ_ONLY;
+        if (opcode == OPCODE_WRITE && register_delay(address) && int'(command[7:0]) > 255 - bin_count)
+            return CAUSE_DELAY;
+        return CAUSE_NONE;
+    endfunction
+
     class ec_band_model;
 
         int bin_count;

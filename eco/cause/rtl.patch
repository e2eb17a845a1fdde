diff -ruN a/rtl/ec_cfg_decoder.sv b/rtl/ec_cfg_decoder.sv
--- a/rtl/ec_cfg_decoder.sv
+++ b/rtl/ec_cfg_decoder.sv
@@ -56,6 +56,18 @@
     logic [3:0]  reply_code;
     logic [27:0] reply_fields;
     logic        reply_clk;
+    logic        reply_bad_opcode;
+    logic        reply_reserved_ok;
+    logic        reply_error;
+    logic [7:0]  reply_address;
+    logic        reply_known;
+    logic        reply_id_bins;
+    logic [2:0]  reply_cause;
+    // Nets of their own in the netlist, where the metal-only change takes the
+    // two checks and merges the cause
+    (* keep *) logic       command_bad_opcode;
+    (* keep *) logic       command_reserved_ok;
+    (* keep *) logic [2:0] reply_merge_n;
 
     // command fields
     assign opcode  = cmd_data[31:28];
@@ -191,6 +203,45 @@
         reply_fields <= {reply_code, address, well_formed ? value : 16'd0};
     end
 
-    assign reply_data = {reply_fields[27:24], 4'd0, reply_fields[23:0]};
+    // Error cause of a reply, in bits 2:0
+    // The reply register keeps no opcode and no reserved bits, so two
+    // registers beside it hold those two checks. They load on every cycle in
+    // which the reply register can load (no reply pending) and hold while a
+    // reply is pending. The other causes follow from the reply register's
+    // code and address in the cycle after. An error reply whose opcode and
+    // reserved bits are good names no register (3), writes ID or BINS (4), or
+    // else writes a delay above DELAY_MAX (5).
+    // The terms below hold for the replies that can be pending: the codes are
+    // 14, 1 and 2 alone, so bit 27 marks an error; a bad opcode or reserved
+    // field gives an error; a reply that is no error has a good opcode and
+    // reserved field and names a register; and of those, the one on address 0
+    // is a read of ID, whose value's low bit is set here (ID reads 0xEC03).
+    // The cause is held low in scan shift, so that the reply register keeps
+    // its scan order through the merge.
+    assign command_bad_opcode  = !(is_write || is_read);
+    assign command_reserved_ok = cmd_data[27:24] == 4'd0;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            reply_bad_opcode  <= 1'b0;
+            reply_reserved_ok <= 1'b0;
+        end else if (!reply_valid) begin
+            reply_bad_opcode  <= command_bad_opcode;
+            reply_reserved_ok <= command_reserved_ok;
+        end
+    end
+
+    assign reply_error   = reply_fields[27];
+    assign reply_address = reply_fields[23:16];
+    assign reply_known   = reply_address[7:2] == 6'd0 || (reply_address[7:4] == 4'h1 && !reply_address[1]);
+    assign reply_id_bins = reply_address[7:1] == 7'd0;
+
+    assign reply_cause[2] = reply_error && !reply_bad_opcode && reply_reserved_ok && reply_known;
+    assign reply_cause[1] = !reply_bad_opcode && !(reply_reserved_ok && reply_known);
+    assign reply_cause[0] = reply_bad_opcode || (reply_error && reply_reserved_ok && !reply_id_bins)
+                         || (!reply_error && reply_address == 8'h00);
+
+    assign reply_merge_n = ~(reply_cause & {3{!scan_en}});
+    assign reply_data    = {reply_fields[27:24], 4'd0, reply_fields[23:3], reply_fields[2:0] | ~reply_merge_n};
 
 endmodule
diff -ruN a/rtl/ec_tap.sv b/rtl/ec_tap.sv
--- a/rtl/ec_tap.sv
+++ b/rtl/ec_tap.sv
@@ -39,7 +39,7 @@
     localparam logic [3:0]  IDCODE   = 4'b0001;
     localparam logic [3:0]  BISTCTRL = 4'b0010;
     localparam logic [3:0]  BISTSTAT = 4'b0011;
-    localparam logic [31:0] ID_VALUE = 32'h2EC01001;
+    localparam logic [31:0] ID_VALUE = 32'h3EC01001;
 
     state_t      state;
     state_t      state_next;

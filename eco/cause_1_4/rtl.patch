diff -ruN a/rtl/ec_cfg_decoder.sv b/rtl/ec_cfg_decoder.sv
--- a/rtl/ec_cfg_decoder.sv
+++ b/rtl/ec_cfg_decoder.sv
@@ -29,7 +29,7 @@
 );
 
     localparam logic [7:0]  DELAY_MAX = 8'(255 - BINS);
-    localparam logic [15:0] ID_VALUE  = 16'hEC02;
+    localparam logic [15:0] ID_VALUE  = 16'hEC03;
 
     logic [3:0]  opcode;
     logic [7:0]  address;
@@ -56,6 +56,12 @@
     logic [3:0]  reply_code;
     logic [27:0] reply_fields;
     logic        reply_clk;
+    logic        bad_opcode;
+    logic        bad_reserved;
+    logic        bad_address;
+    logic        bad_target;
+    logic        bad_delay;
+    logic [2:0]  cause;
 
     // command fields
     assign opcode  = cmd_data[31:28];
@@ -72,11 +78,30 @@
     assign band       = address[3:2];
     assign is_step    = address[0];
 
-    assign well_formed = (is_write || is_read)
-                      && cmd_data[27:24] == 4'd0
-                      && (hit_id || hit_bins || hit_status || hit_clear || hit_band)
-                      && !(is_write && (hit_id || hit_bins))
-                      && !(is_write && hit_band && !is_step && wdata[7:0] > DELAY_MAX);
+    assign bad_opcode   = !(is_write || is_read);
+    assign bad_reserved = cmd_data[27:24] != 4'd0;
+    assign bad_address  = !(hit_id || hit_bins || hit_status || hit_clear || hit_band);
+    assign bad_target   = is_write && (hit_id || hit_bins);
+    assign bad_delay    = is_write && hit_band && !is_step && wdata[7:0] > DELAY_MAX;
+
+    assign well_formed = !(bad_opcode || bad_reserved || bad_address || bad_target || bad_delay);
+
+    // first cause of an error reply
+    always_comb begin
+        if (bad_opcode) begin
+            cause = 3'd1;
+        end else if (bad_reserved) begin
+            cause = 3'd2;
+        end else if (bad_address) begin
+            cause = 3'd3;
+        end else if (bad_target) begin
+            cause = 3'd4;
+        end else if (bad_delay) begin
+            cause = 3'd5;
+        end else begin
+            cause = 3'd0;
+        end
+    end
 
     assign cmd_ready = !reply_valid && !band0_busy;
     assign accept    = cmd_valid && cmd_ready;
@@ -188,7 +213,7 @@
     );
 
     always_ff @(posedge reply_clk) begin
-        reply_fields <= {reply_code, address, well_formed ? value : 16'd0};
+        reply_fields <= {reply_code, address, well_formed ? value : {13'd0, cause}};
     end
 
     assign reply_data = {reply_fields[27:24], 4'd0, reply_fields[23:0]};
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

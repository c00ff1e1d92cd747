--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -71,7 +71,7 @@
   localparam logic [14:0] ADDR_CNT_LOW = 15'h0100;
   localparam logic [14:0] ADDR_CNT_HIGH = 15'h0140;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D13_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D13_0102;
   localparam logic [31:0] MASK0_RESET = 32'h007F_7F7F;
   localparam logic [31:0] MASK0_BITS = 32'h007F_7F7F;
   localparam logic [31:0] MASK1_BITS = 32'h001F_FFFF;
--- a/rtl/rx_demapper.sv
+++ b/rtl/rx_demapper.sv
@@ -282,7 +282,8 @@
   logic plm_seen;
 
   assign b3_diff = head_byte ^ ctx.b3;
-  assign plm_seen = head_byte != 8'h04;
+  // 01 hex (equipped, non-specific) matches any expected label
+  assign plm_seen = head_byte != 8'h04 && head_byte != 8'h01;
   assign count_up = (ctx.count == LOM_BYTES) ? LOM_BYTES : ctx.count + 11'd1;
 
   always_comb begin

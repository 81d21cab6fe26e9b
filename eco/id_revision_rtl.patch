--- a/rtl/top_global_regs.sv
+++ b/rtl/top_global_regs.sv
@@ -18,7 +18,7 @@
   output logic [31:0]           sync_id
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B54_0003;
+  localparam logic [31:0] BLOCK_ID = 32'h4B54_0004;
 
   logic [15:0]           time_high;
   logic [TIME_WIDTH-1:0] sync_time;

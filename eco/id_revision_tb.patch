--- a/tb/tea_tb_pkg.sv
+++ b/tb/tea_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam bit [15:0] REG_SYNC_ELAPSED = 16'h001C;
   localparam bit [15:0] REG_SYNC_STATUS = 16'h0020;
   localparam bit [15:0] REG_MERGE_COUNT = 16'h0024;
-  localparam bit [31:0] ID_VALUE = 32'h4B54_0003;
+  localparam bit [31:0] ID_VALUE = 32'h4B54_0004;
 
   // trigger registers
   localparam bit [15:0] REG_TRIG_BASE = 16'h0100;

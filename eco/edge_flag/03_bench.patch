--- a/tb/psm_tb.sv
+++ b/tb/psm_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0] ADDR_LAST_VECTORS = 8'h1C;
   localparam logic [31:0] ID_VALUE = 32'h5053_4D03;
   localparam logic [31:0] BAND_TILES_MASK = 32'h0000_03FF;
-  localparam logic [31:0] THRESHOLD_MASK = 32'h0000_FFFF;
+  localparam logic [31:0] THRESHOLD_MASK = 32'h0001_FFFF;  // EDGE_FLAG at bit 16
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;
   localparam logic [31:0] STATUS_SYNC_IDLE = 32'h0000_0003;
 

--- a/rtl/psm_regs.sv
+++ b/rtl/psm_regs.sv
@@ -21,7 +21,8 @@
 
   // CONTROLS
   output logic [9:0]  band_tiles,
-  output logic [15:0] sad_threshold
+  output logic [15:0] sad_threshold,
+  output logic        edge_flag
 );
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -37,6 +38,7 @@
 
   logic [9:0]  band_tiles_q;
   logic [15:0] sad_threshold_q;
+  logic        edge_flag_q;
   logic [31:0] tile_count_q;
   logic [31:0] flag_count_q;
   logic [15:0] discard_count_q;
@@ -51,6 +53,7 @@
     if (rst) begin
       band_tiles_q <= '0;
       sad_threshold_q <= 16'hFFFF;
+      edge_flag_q <= 1'b0;
       tile_count_q <= '0;
       flag_count_q <= '0;
       discard_count_q <= '0;
@@ -63,6 +66,7 @@
 
       if (write && access_addr == ADDR_SAD_THRESHOLD) begin
         sad_threshold_q <= access_wdata[15:0];
+        edge_flag_q <= access_wdata[16];
       end
 
       if (write && access_addr == ADDR_TILE_COUNT) begin
@@ -97,7 +101,7 @@
     case (access_addr)
       ADDR_ID:            access_rdata = ID_VALUE;
       ADDR_BAND_TILES:    access_rdata = {22'd0, band_tiles_q};
-      ADDR_SAD_THRESHOLD: access_rdata = {16'd0, sad_threshold_q};
+      ADDR_SAD_THRESHOLD: access_rdata = {15'd0, edge_flag_q, sad_threshold_q};
       ADDR_STATUS:        access_rdata = {30'd0, idle, input_sync};
       ADDR_TILE_COUNT:    access_rdata = tile_count_q;
       ADDR_FLAG_COUNT:    access_rdata = flag_count_q;
@@ -109,5 +113,6 @@
 
   assign band_tiles = band_tiles_q;
   assign sad_threshold = sad_threshold_q;
+  assign edge_flag = edge_flag_q;
 
 endmodule
--- a/rtl/psm_input.sv
+++ b/rtl/psm_input.sv
@@ -16,6 +16,7 @@
   // REGISTERS
   input  logic [9:0]            band_tiles,
   input  logic [15:0]           sad_threshold,
+  input  logic                  edge_flag,
   output logic                  input_sync,
   output logic                  discard,
 
@@ -41,7 +42,8 @@
   output logic [3:0]            slot_aborted,
   output logic [3:0]            slot_last,
   output logic [3:0]            slot_first,
-  output logic [3:0][15:0]      slot_threshold
+  output logic [3:0][15:0]      slot_threshold,
+  output logic [3:0]            slot_edge_flag
 );
 
   localparam logic [1:0] MODE_SYNC = 2'd0;
@@ -68,6 +70,7 @@
   logic         head_last_q;
   logic [9:0]   head_band_tiles_q;
   logic [15:0]  head_threshold_q;
+  logic         head_edge_flag_q;
   logic         skid_load;
   logic         skid_clk;
   logic         skid_valid_next;
@@ -78,6 +81,7 @@
   logic         skid_last_q;
   logic [9:0]   skid_band_tiles_q;
   logic [15:0]  skid_threshold_q;
+  logic         skid_edge_flag_q;
 
   assign head_load = take | ~head_valid_q;
   assign skid_load = ready_q & ~head_load;
@@ -98,6 +102,7 @@
       head_last_q <= skid_last_q;
       head_band_tiles_q <= skid_band_tiles_q;
       head_threshold_q <= skid_threshold_q;
+      head_edge_flag_q <= skid_edge_flag_q;
     end
     else begin
       head_data_q <= s_axis_tdata;
@@ -106,6 +111,7 @@
       head_last_q <= s_axis_tlast;
       head_band_tiles_q <= band_tiles;
       head_threshold_q <= sad_threshold;
+      head_edge_flag_q <= edge_flag;
     end
   end
 
@@ -123,6 +129,7 @@
     skid_last_q <= s_axis_tlast;
     skid_band_tiles_q <= band_tiles;
     skid_threshold_q <= sad_threshold;
+    skid_edge_flag_q <= edge_flag;
   end
 
   always_ff @(posedge clk) begin
@@ -145,6 +152,7 @@
   logic        fresh_q;                    // no beat taken since the core reset
   logic [9:0]  band_tiles_q;
   logic [15:0] threshold_q;
+  logic        edge_flag_q;
   logic [9:0]  block_q;
   logic [4:0]  row_q;
   logic [1:0]  shot_q;
@@ -227,6 +235,7 @@
       fresh_q <= 1'b1;
       band_tiles_q <= '0;
       threshold_q <= '0;
+      edge_flag_q <= 1'b0;
       block_q <= '0;
       row_q <= '0;
       shot_q <= 2'd1;
@@ -243,6 +252,7 @@
       if (head_step && start_band) begin
         band_tiles_q <= head_band_tiles_q;
         threshold_q <= head_threshold_q;
+        edge_flag_q <= head_edge_flag_q;
         block_q <= '0;
       end
 
@@ -287,6 +297,7 @@
   logic [3:0]       last_q;
   logic [3:0]       first_q;
   logic [3:0][15:0] threshold_tag_q;
+  logic [3:0]       edge_flag_tag_q;
   logic [3:0]       in_flight;
   logic [3:0]       alloc;
   logic [3:0]       row_done;
@@ -357,6 +368,7 @@
     for (int s = 0; s < SLOTS; s++) begin
       if (alloc[s]) begin
         threshold_tag_q[s] <= start_band ? head_threshold_q : threshold_q;
+        edge_flag_tag_q[s] <= start_band ? head_edge_flag_q : edge_flag_q;
       end
     end
   end
@@ -368,6 +380,7 @@
   assign slot_last = last_q;
   assign slot_first = first_q;
   assign slot_threshold = threshold_tag_q;
+  assign slot_edge_flag = edge_flag_tag_q;
 
   // RAW WRITE STAGING
   // Each shot buffer has its own beat register, written as two words while the
--- a/rtl/psm_search_ctrl.sv
+++ b/rtl/psm_search_ctrl.sv
@@ -13,6 +13,7 @@
   input  logic [SLOTS-1:0]                        slot_last,
   input  logic [SLOTS-1:0]                        slot_first,
   input  logic [SLOTS-1:0][SAD_BITS-1:0]          slot_threshold,
+  input  logic [SLOTS-1:0]                        slot_edge_flag,
   output logic                                    luma_release,
   output logic [1:0]                              luma_release_slot,
 
@@ -42,6 +43,7 @@
   output logic                                    column_valid,
   output logic [VECTOR_BITS-1:0]                  column_dx,
   output logic [SAD_BITS-1:0]                     threshold,
+  output logic                                    edge_flag,
   input  logic                                    shot_valid,
   input  logic [VECTOR_BITS-1:0]                  shot_dx,
   input  logic [VECTOR_BITS-1:0]                  shot_dy,
@@ -447,12 +449,15 @@
 
   // TILE THRESHOLD
   logic [SAD_BITS-1:0] threshold_q;
+  logic                edge_flag_q;
 
   always_ff @(posedge clk) begin
     threshold_q <= slot_threshold[result_block_q];
+    edge_flag_q <= slot_edge_flag[result_block_q];
   end
 
   assign threshold = threshold_q;
+  assign edge_flag = edge_flag_q;
 
   // SHOT RESULTS
   logic [1:0]                    result_shot_q;
--- a/rtl/psm_best.sv
+++ b/rtl/psm_best.sv
@@ -1,4 +1,4 @@
-// Least-SAD vector of a shot with its tie-break and threshold flag.
+// Least-SAD vector of a shot with its tie-break, flagged for a high SAD or a vector at the range edge.
 module psm_best
   import psm_pkg::*;
 (
@@ -8,6 +8,7 @@
   input  logic [VECTOR_BITS-1:0]           column_dx,    // dx + SEARCH_RANGE
   input  logic [LANES-1:0][SAD_BITS-1:0]   column_sad,
   input  logic [SAD_BITS-1:0]              threshold,
+  input  logic                             edge_flag,
   output logic                             shot_valid,
   output logic [VECTOR_BITS-1:0]           shot_dx,
   output logic [VECTOR_BITS-1:0]           shot_dy,
@@ -26,6 +27,10 @@
     return (index >= VECTOR_BITS'(SEARCH_RANGE)) ? index - VECTOR_BITS'(SEARCH_RANGE) : VECTOR_BITS'(SEARCH_RANGE) - index;
   endfunction
 
+  function automatic logic at_edge(input logic [VECTOR_BITS-1:0] index);
+    return index == '0 || index == VECTOR_BITS'(2 * SEARCH_RANGE);
+  endfunction
+
   function automatic column_key_t least(input column_key_t a, input column_key_t b);
     return (b < a) ? b : a;
   endfunction
@@ -116,15 +121,21 @@
   end
 
   // SHOT RESULT
-  logic [SAD_BITS-1:0] running_sad;
+  logic [SAD_BITS-1:0]    running_sad;
+  logic [VECTOR_BITS-1:0] running_dx;
+  logic [VECTOR_BITS-1:0] running_dy;
+  logic                   running_edge;
 
   assign running_sad = running_key_q[SHOT_KEY_BITS-1 -: SAD_BITS];
+  assign running_dx = running_key_q[VECTOR_BITS-1:0];
+  assign running_dy = running_key_q[2*VECTOR_BITS-1 -: VECTOR_BITS];
+  assign running_edge = edge_flag && (at_edge(running_dx) || at_edge(running_dy));
 
   always_ff @(posedge clk) begin
     if (running_last_q) begin
       shot_dx <= running_key_q[VECTOR_BITS-1:0] - VECTOR_BITS'(SEARCH_RANGE);
       shot_dy <= running_key_q[2*VECTOR_BITS-1 -: VECTOR_BITS] - VECTOR_BITS'(SEARCH_RANGE);
-      shot_flag <= running_sad > threshold;
+      shot_flag <= running_sad > threshold || running_edge;
     end
   end
 
--- a/rtl/psm_search.sv
+++ b/rtl/psm_search.sv
@@ -11,6 +11,7 @@
   input  logic [3:0]           slot_last,
   input  logic [3:0]           slot_first,
   input  logic [3:0][15:0]     slot_threshold,
+  input  logic [3:0]           slot_edge_flag,
   output logic                 luma_release,
   output logic [1:0]           luma_release_slot,
   output logic [1:0]           luma_read,
@@ -39,6 +40,7 @@
   logic                   column_valid;
   logic [VECTOR_BITS-1:0] column_dx;
   logic [SAD_BITS-1:0]    threshold;
+  logic                   edge_flag;
   logic                   shot_valid;
   logic [VECTOR_BITS-1:0] shot_dx;
   logic [VECTOR_BITS-1:0] shot_dy;
@@ -54,6 +56,7 @@
     .slot_last        (slot_last),
     .slot_first       (slot_first),
     .slot_threshold   (slot_threshold),
+    .slot_edge_flag   (slot_edge_flag),
     .luma_release     (luma_release),
     .luma_release_slot(luma_release_slot),
     .luma_read        (luma_read),
@@ -73,6 +76,7 @@
     .column_valid     (column_valid),
     .column_dx        (column_dx),
     .threshold        (threshold),
+    .edge_flag        (edge_flag),
     .shot_valid       (shot_valid),
     .shot_dx          (shot_dx),
     .shot_dy          (shot_dy),
@@ -111,6 +115,7 @@
     .column_dx   (column_dx),
     .column_sad  (lane_sad),
     .threshold   (threshold),
+    .edge_flag   (edge_flag),
     .shot_valid  (shot_valid),
     .shot_dx     (shot_dx),
     .shot_dy     (shot_dy),
--- a/rtl/crabapple_psm.sv
+++ b/rtl/crabapple_psm.sv
@@ -91,6 +91,7 @@
   // REGISTERS
   logic [9:0]  band_tiles;
   logic [15:0] sad_threshold;
+  logic        edge_flag;
   logic        input_sync;
   logic        discard;
   logic        tile_sent;
@@ -116,7 +117,8 @@
     .tile_sent    (tile_sent),
     .tile_vectors (tile_vectors),
     .band_tiles   (band_tiles),
-    .sad_threshold(sad_threshold)
+    .sad_threshold(sad_threshold),
+    .edge_flag    (edge_flag)
   );
 
   // INPUT
@@ -140,6 +142,7 @@
   logic [3:0]        slot_last;
   logic [3:0]        slot_first;
   logic [3:0][15:0]  slot_threshold;
+  logic [3:0]        slot_edge_flag;
 
   psm_input u_input (
     .clk              (clk),
@@ -152,6 +155,7 @@
     .s_axis_tlast     (s_axis_tlast),
     .band_tiles       (band_tiles),
     .sad_threshold    (sad_threshold),
+    .edge_flag        (edge_flag),
     .input_sync       (input_sync),
     .discard          (discard),
     .shot_read        (shot_read),
@@ -171,7 +175,8 @@
     .slot_aborted     (slot_aborted),
     .slot_last        (slot_last),
     .slot_first       (slot_first),
-    .slot_threshold   (slot_threshold)
+    .slot_threshold   (slot_threshold),
+    .slot_edge_flag   (slot_edge_flag)
   );
 
   // SEARCH
@@ -188,6 +193,7 @@
     .slot_last        (slot_last),
     .slot_first       (slot_first),
     .slot_threshold   (slot_threshold),
+    .slot_edge_flag   (slot_edge_flag),
     .luma_release     (luma_release),
     .luma_release_slot(luma_release_slot),
     .luma_read        (luma_read),

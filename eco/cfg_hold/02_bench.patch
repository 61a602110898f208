--- a/tb/psm_tb.sv
+++ b/tb/psm_tb.sv
@@ -25,6 +25,8 @@
   localparam int SWEEP_STEPS = 24;
   localparam real SWEEP_FIRST_NS = 7.0;
   localparam real SWEEP_STEP_NS = 0.35;
+  localparam int CUT_FALLS = 15;
+  localparam int CUT_TRIALS = 2 * CUT_FALLS;
 
   // REGISTER MAP
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -40,6 +42,9 @@
   localparam logic [31:0] THRESHOLD_MASK = 32'h0001_FFFF;  // EDGE_FLAG at bit 16
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;
   localparam logic [31:0] STATUS_SYNC_IDLE = 32'h0000_0003;
+  localparam logic [31:0] CUT_BAND_TILES = 32'd5;
+  localparam logic [31:0] CUT_THRESHOLD = 32'h0000_0400;
+  localparam logic [31:0] CUT_WRITE_DATA = 32'h0000_02A5;
 
   // counters of the register map
   localparam int TILES = 0;
@@ -1097,10 +1102,110 @@
       end
     join
     finish_traffic();
+    cfg_cut_sweep();
     cfg_reset_sweep();
     check_final_registers();
   endtask
 
+  // A read of ID is cut by a cfg_clk reset in its first cycle, and the host, reset with the port, lets go
+  // of it and drives a write. Edge 0 is the cfg_clk edge that first samples cfg_req high. The read may or
+  // may not be performed, but the write must never reach a register, and cfg_ack must stay low.
+  task automatic cfg_cut_sweep();
+    real falls [CUT_FALLS] = '{-4.2, -3.5, -2.8, -2.1, -1.4, -0.7, -0.025, 0.025, 0.7, 1.4, 2.1, 2.8, 3.5, 4.2, 4.975};
+    logic [7:0] other_addresses [4] = '{ADDR_SAD_THRESHOLD, ADDR_TILE_COUNT, ADDR_FLAG_COUNT, ADDR_DISCARD_COUNT};
+    string counter_names [3] = '{"TILE_COUNT", "FLAG_COUNT", "DISCARD_COUNT"};
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [31:0] last_vectors;
+    real fall_ns;
+    real low_ns;
+    string side;
+    string trial;
+    bit acknowledged;
+
+    // one beat without band start where a band is expected counts a discard, so a cleared DISCARD_COUNT shows
+    @(negedge clk);
+    drive_beats(1, 2, 0);
+    repeat (8) @(negedge clk);
+
+    cfg_acquire(OWNER_HOST);
+    cfg_read(ADDR_LAST_VECTORS, last_vectors);
+    for (int index = 0; index < CUT_TRIALS; index++) begin
+      address = index % 2 == 0 ? ADDR_BAND_TILES : other_addresses[(index / 2) % 4];
+      fall_ns = falls[index / 2];
+      low_ns = CFG_PERIOD_NS * (4.1 + 0.9 * (index % 3));
+      side = fall_ns < 0 ? "before" : "after";
+      trial = $sformatf("cut %0d (cfg_rst_n fell %0.3f ns %s edge 0 for %0.1f periods, then a write of %03h to %02h)",
+                        index, fall_ns < 0 ? -fall_ns : fall_ns, side, low_ns / CFG_PERIOD_NS, CUT_WRITE_DATA,
+                        address);
+      cfg_write(ADDR_BAND_TILES, CUT_BAND_TILES);
+      cfg_write(ADDR_SAD_THRESHOLD, CUT_THRESHOLD);
+
+      // the last of these is edge -1, with the returned acknowledge low by then
+      repeat (4) @(posedge cfg_clk);
+      acknowledged = 0;
+      fork
+        begin
+          #(CFG_PERIOD_NS + fall_ns);
+          cfg_rst_n = 1'b0;
+          #(low_ns);
+          cfg_rst_n = 1'b1;
+        end
+        begin
+          @(negedge cfg_clk);
+          cfg_addr = ADDR_ID;
+          cfg_we = 1'b0;
+          cfg_wdata = 32'h0;
+          cfg_req = 1'b1;
+          @(posedge cfg_clk);
+
+          // the host lets go at its first falling edge after edge 0 in reset
+          do @(negedge cfg_clk);
+          while (cfg_rst_n !== 1'b0);
+          cfg_req = 1'b0;
+          cfg_we = 1'b1;
+          cfg_addr = address;
+          cfg_wdata = CUT_WRITE_DATA;
+          while (cfg_rst_n !== 1'b1) begin
+            @(negedge cfg_clk);
+            if (cfg_ack !== 1'b0) acknowledged = 1;
+          end
+        end
+      join
+      repeat (2) begin
+        @(negedge cfg_clk);
+        if (cfg_ack !== 1'b0) acknowledged = 1;
+      end
+      if (acknowledged) fail({"cfg_ack rose in ", trial});
+
+      // every register
+      expect_read(ADDR_ID, ID_VALUE, {"ID after ", trial});
+      expect_read(ADDR_BAND_TILES, CUT_BAND_TILES, {"BAND_TILES after ", trial});
+      expect_read(ADDR_SAD_THRESHOLD, CUT_THRESHOLD, {"SAD_THRESHOLD after ", trial});
+      expect_read(ADDR_STATUS, STATUS_SYNC_IDLE, {"STATUS after ", trial});
+      for (int which = 0; which < 3; which++) begin
+        cfg_read(ADDR_TILE_COUNT + 8'(4 * which), data);
+        check_counter(which, data, {counter_names[which], " after ", trial});
+
+        // With the stream over, the model takes the count as read, to report a counter cleared by a cut once.
+        base_low[which] = counter_total[which] - (which == DISCARDS ? longint'(data[15:0]) : longint'(data));
+        base_high[which] = base_low[which];
+      end
+      expect_read(ADDR_LAST_VECTORS, last_vectors, {"LAST_VECTORS after ", trial});
+    end
+    cfg_release();
+    $display("cfg_clk cuts: %0d, cfg_rst_n falling from %0.3f ns before edge 0 to %0.3f ns after it", CUT_TRIALS,
+             -falls[0], falls[CUT_FALLS - 1]);
+  endtask
+
+  task automatic cfg_cut_test();
+    load_case("flags");
+    power_on();
+    drive_beats(0, in_count, 0);
+    finish_traffic();
+    cfg_cut_sweep();
+  endtask
+
   // A write waits through a core reset, and a cfg_clk reset clears the bridge just before the core's post-reset
   // wait ends. The core may then still see the request, and must find the address and data that came with it.
   task automatic cfg_reset_sweep();
@@ -1483,6 +1588,7 @@
       "workload", "ties", "flags", "extremes", "bands", "framing", "backpressure": stream_test(test_name);
       "core_reset": core_reset_test();
       "cfg_reset": cfg_reset_test();
+      "cfg_cut": cfg_cut_test();
       "reset_phase": reset_phase_test();
       "first_access": first_access_test();
       "reg_random": reg_random_test();

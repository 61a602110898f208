--- a/rtl/psm_cfg_bridge.sv
+++ b/rtl/psm_cfg_bridge.sv
@@ -31,6 +31,7 @@
   logic        ack_level_q;
   logic        ack_seen;
   logic        start;
+  logic        take;
   logic        done;
   logic        hold_clk;
   logic        read_clk;
@@ -74,10 +75,14 @@
     end
   end
 
-  // The pins are stable from the rise of cfg_req, so these port registers load once per access.
+  // The access fields are taken at the edge that takes the rise of cfg_req into request_q, and are
+  // held from there until the request level of that access has fallen. A host that lets go of its
+  // pins in the next cycle, as one reset with the port does, cannot change the access performed.
+  assign take = cfg_req & ~request_q & ~request_level_q;
+
   psm_clock_gate u_hold_gate (
     .clk        (cfg_clk),
-    .enable     (start),
+    .enable     (take),
     .test_enable(test_enable),
     .gated_clk  (hold_clk)
   );

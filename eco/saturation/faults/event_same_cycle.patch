deliberate test bug: The clip event is not registered, so a tone transferred in the cycle before the answer is counted by that read.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_egress.sv
+++ b/build/eco/saturation/src/rtl/pnt_egress.sv
@@ -112,17 +112,8 @@
   // clip events
   // A tone counts when it is transferred, with dm_ready at the port in the same cycle. The
   // event is registered here and added a cycle later, so no adder hangs on dm_ready.
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      clip_event <= '0;
-    end else begin
-      clip_event <= dm_valid & dm_clip & {LANES{dm_ready}};
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    clip_stream <= dm_stream;
-  end
+  assign clip_event = dm_valid & dm_clip & {LANES{dm_ready}};
+  assign clip_stream = dm_stream;
 
   assign busy = (|dm_valid) | (|skid_valid);
 

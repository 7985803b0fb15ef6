deliberate test bug: A tone that waited in the skid entry takes the flag of the tone that the lane presents now.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_egress.sv
+++ b/build/eco/saturation/src/rtl/pnt_egress.sv
@@ -88,7 +88,7 @@
         dm_weight[l] <= skid_weight[l];
         dm_stream[l] <= skid_stream[l];
         dm_bin[l]    <= skid_bin[l];
-        dm_clip[l]   <= skid_clip[l];
+        dm_clip[l]   <= lane_clip[l];
       end else if (open[l] && arrive[l]) begin
         dm_i[l]      <= lane_i[l];
         dm_q[l]      <= lane_q[l];

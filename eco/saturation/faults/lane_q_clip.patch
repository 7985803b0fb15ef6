deliberate test bug: The lane flags a tone only when its I was clipped.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_lane.sv
+++ b/build/eco/saturation/src/rtl/pnt_lane.sv
@@ -458,7 +458,7 @@
     out_bin    <= l4_bin;
     out_i      <= l4_zero ? 14'd0 : round_saturate(z_i);
     out_q      <= l4_zero ? 14'd0 : round_saturate(z_q);
-    out_clip   <= !l4_zero && (clips(z_i) || clips(z_q));
+    out_clip   <= !l4_zero && clips(z_i);
   end
 
   // valid bits

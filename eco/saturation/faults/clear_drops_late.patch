deliberate test bug: The read clears the count to 0, so the tones transferred in the cycle before the answer are lost.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_regs_core.sv
+++ b/build/eco/saturation/src/rtl/pnt_regs_core.sv
@@ -574,7 +574,7 @@
     end else begin
       for (int s = 0; s < STREAMS; s++) begin
         if (saturations_clear[s]) begin
-          saturations[s] <= 16'(clips[s]);
+          saturations[s] <= 16'd0;
         end else if (saturations_full[s]) begin
           saturations[s] <= 16'hFFFF;
         end else if (saturations_low[s][4]) begin

deliberate test bug: A count that passes 65,535 wraps instead of staying at 65,535.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_regs_core.sv
+++ b/build/eco/saturation/src/rtl/pnt_regs_core.sv
@@ -575,8 +575,6 @@
       for (int s = 0; s < STREAMS; s++) begin
         if (saturations_clear[s]) begin
           saturations[s] <= 16'(clips[s]);
-        end else if (saturations_full[s]) begin
-          saturations[s] <= 16'hFFFF;
         end else if (saturations_low[s][4]) begin
           saturations[s] <= {saturations_high[s], saturations_low[s][3:0]};
         end else begin

deliberate test bug: Setting ENABLE no longer clears the saturation counts.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_regs_core.sv
+++ b/build/eco/saturation/src/rtl/pnt_regs_core.sv
@@ -561,7 +561,7 @@
       for (int l = 0; l < LANES; l++) begin
         clips[s] = clips[s] + 3'(clip_event[l] && (clip_stream[l] == 3'(s)));
       end
-      saturations_clear[s] = cfg_init || (saturations_pending && request_sync && (command_word[5:3] == 3'(s)));
+      saturations_clear[s] = saturations_pending && request_sync && (command_word[5:3] == 3'(s));
       saturations_low[s] = {1'b0, saturations[s][3:0]} + 5'(clips[s]);
       saturations_high[s] = saturations[s][15:4] + 12'd1;
       saturations_full[s] = saturations_low[s][4] && (&saturations[s][15:4]);

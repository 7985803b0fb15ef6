deliberate test bug: The flush after an APB reset clears the count of the held SATURATIONS word like a read.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_regs_core.sv
+++ b/build/eco/saturation/src/rtl/pnt_regs_core.sv
@@ -553,7 +553,7 @@
     if (rst) begin
       saturations_pending <= 1'b0;
     end else begin
-      saturations_pending <= fetch && request_sync && !command_write && !command_flush
+      saturations_pending <= fetch && request_sync && !command_write
                           && (command_word[9:6] == PAGE_READBACK) && (command_word[2:0] == RB_SATURATIONS);
     end
   end

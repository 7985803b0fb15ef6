deliberate test bug: A read of SATURATIONS[s] returns the count of stream 6, the field number, for every s.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_regs_core.sv
+++ b/build/eco/saturation/src/rtl/pnt_regs_core.sv
@@ -251,7 +251,7 @@
     end else if (command_word[9:6] == PAGE_READBACK) begin
       mapped = (command_word[2:0] <= RB_SATURATIONS);
       if (saturations_pending) begin
-        read_value = {16'd0, saturations[command_word[5:3]]};
+        read_value = {16'd0, saturations[command_word[2:0]]};
       end else begin
         read_value = readback;
       end

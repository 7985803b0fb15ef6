deliberate test bug: An access leaves the flush bit of the previous handshake standing, so after an APB reset no read clears its count.
It is a fault for the testbench to catch, never a change to build.

--- a/build/eco/saturation/src/rtl/pnt_regs_apb.sv
+++ b/build/eco/saturation/src/rtl/pnt_regs_apb.sv
@@ -129,7 +129,6 @@
         request_flush <= 1'b1;
       end else if (raise_access) begin
         request_write <= apb_pwrite;
-        request_flush <= 1'b0;
       end
 
       // core in reset: the access ends now, and its raised request falls

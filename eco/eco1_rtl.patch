--- a/rtl/link_regs.sv
+++ b/rtl/link_regs.sv
@@ -50,8 +50,10 @@
     end else if (write) begin
       if (reg_addr == ADDR_SCRATCH)
         scratch <= reg_wdata;
+      // 1 to 15 is stored as 16, since every replay start restarts the timer and a shorter timeout
+      // starts the replay again before its first flit can be acknowledged
       if (reg_addr == ADDR_REPLAY_TIMEOUT)
-        replay_timeout <= reg_wdata;
+        replay_timeout <= (reg_wdata != 16'd0 && reg_wdata < 16'd16) ? 16'd16 : reg_wdata;
     end
   end
 

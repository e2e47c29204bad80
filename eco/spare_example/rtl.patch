--- a/rtl/icc_apb.sv
+++ b/rtl/icc_apb.sv
@@ -68,7 +68,7 @@
     if (capture) begin
       req_write <= apb_pwrite;
       req_addr <= apb_paddr;
-      req_wdata <= apb_pwdata;
+      req_wdata <= apb_pwdata ^ 32'd1;
     end
   end
 

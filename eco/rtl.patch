diff -ru a/rtl/cfr.v b/rtl/cfr.v
--- a/rtl/cfr.v
+++ b/rtl/cfr.v
@@ -314,12 +314,12 @@
     );
 
-    // composite output registers
+    // composite output registers, zero data in an invalid slot
     always @(posedge clk or negedge rst_n_sync) begin
         if (!rst_n_sync) begin
             cout_tdata <= 32'd0;
             cout_tvalid <= 1'b0;
         end else begin
-            cout_tdata <= result_data;
+            cout_tdata <= result_valid ? result_data : 32'd0;
             cout_tvalid <= result_valid;
         end
     end

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -255,7 +255,7 @@
         trigger_error_count <= trigger_error_count + {7'd0, count_trigger_error};
       end
 
-      if (clear_field[3]) begin
+      if (clear_errors) begin
         abort_count <= {7'd0, count_abort};
       end else begin
         abort_count <= abort_count + {7'd0, count_abort};

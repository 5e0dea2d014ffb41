--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -250,7 +250,7 @@
       end
 
       if (clear_field[2]) begin
-        trigger_error_count <= {7'd0, count_trigger_error};
+        trigger_error_count <= 8'd0;
       end else begin
         trigger_error_count <= trigger_error_count + {7'd0, count_trigger_error};
       end

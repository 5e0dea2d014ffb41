--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -256,7 +256,7 @@
       end
 
       if (clear_field[3]) begin
-        abort_count <= {7'd0, count_abort};
+        abort_count <= 8'd0;
       end else begin
         abort_count <= abort_count + {7'd0, count_abort};
       end

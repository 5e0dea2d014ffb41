--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -244,7 +244,7 @@
       end
 
       if (clear_field[1]) begin
-        refused_count <= {7'd0, count_refused};
+        refused_count <= 8'd0;
       end else begin
         refused_count <= refused_count + {7'd0, count_refused};
       end

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -243,13 +243,13 @@
         framing_count <= framing_count + {7'd0, count_framing};
       end
 
-      if (clear_field[1]) begin
+      if (clear_field[2]) begin
         refused_count <= {7'd0, count_refused};
       end else begin
         refused_count <= refused_count + {7'd0, count_refused};
       end
 
-      if (clear_field[2]) begin
+      if (clear_field[1]) begin
         trigger_error_count <= {7'd0, count_trigger_error};
       end else begin
         trigger_error_count <= trigger_error_count + {7'd0, count_trigger_error};

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -238,25 +238,25 @@
       end
 
       if (clear_field[0]) begin
-        framing_count <= {7'd0, count_framing};
+        framing_count <= 8'd0;
       end else begin
         framing_count <= framing_count + {7'd0, count_framing};
       end
 
       if (clear_field[1]) begin
-        refused_count <= {7'd0, count_refused};
+        refused_count <= 8'd0;
       end else begin
         refused_count <= refused_count + {7'd0, count_refused};
       end
 
       if (clear_field[2]) begin
-        trigger_error_count <= {7'd0, count_trigger_error};
+        trigger_error_count <= 8'd0;
       end else begin
         trigger_error_count <= trigger_error_count + {7'd0, count_trigger_error};
       end
 
       if (clear_field[3]) begin
-        abort_count <= {7'd0, count_abort};
+        abort_count <= 8'd0;
       end else begin
         abort_count <= abort_count + {7'd0, count_abort};
       end

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -238,7 +238,7 @@
       end
 
       if (clear_field[0]) begin
-        framing_count <= {7'd0, count_framing};
+        framing_count <= 8'd0;
       end else begin
         framing_count <= framing_count + {7'd0, count_framing};
       end

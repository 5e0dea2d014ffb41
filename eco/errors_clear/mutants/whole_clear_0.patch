--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -237,7 +237,7 @@
         ok_count <= ok_count + 16'd1;
       end
 
-      if (clear_field[0]) begin
+      if (clear_errors) begin
         framing_count <= {7'd0, count_framing};
       end else begin
         framing_count <= framing_count + {7'd0, count_framing};

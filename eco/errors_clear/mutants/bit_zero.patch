--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -211,7 +211,7 @@
 
   // a write to ERRORS clears each field whose byte of the write data is not zero
   for (genvar k = 0; k < 4; k++) begin : error_fields
-    assign clear_field[k] = clear_errors & (|wdata[8*k +: 8]);
+    assign clear_field[k] = clear_errors & wdata[8*k];
   end
 
   clock_gate counter_gate (

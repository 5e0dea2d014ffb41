--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -24,7 +24,7 @@
   output logic [255:0] ltf_sign
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4D55_4402;
+  localparam logic [31:0] IDENTITY = 32'h4D55_4401;
   localparam logic [31:0] CFG_RESET = 32'h1040_FF11;
   localparam logic [31:0] CFG_WRITABLE = 32'hFFF1_FF77;
 

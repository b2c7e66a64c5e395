diff --git a/rtl/pfu.sv b/rtl/pfu.sv
index aa5ad2c..25b201f 100644
--- a/rtl/pfu.sv
+++ b/rtl/pfu.sv
@@ -75,7 +75,7 @@ module pfu #(
   output logic [7:0]   scan_out
 );
 
-  localparam int REVISION = 0;
+  localparam int REVISION = 1;
 
   // resets
   logic reset;

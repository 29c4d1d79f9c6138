--- a/rtl/ibfb_regport.sv
+++ b/rtl/ibfb_regport.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] INFO_ADDRESS    = 8'h4F;
 
   // Metal revision of the tape-out database, read in INFO bits 10:8
-  localparam logic [2:0] REVISION        = 3'd1;
+  localparam logic [2:0] REVISION        = 3'd2;
 
   // PORT RESET DELAY
 
--- a/model/ibfb_model.sv
+++ b/model/ibfb_model.sv
@@ -175,7 +175,7 @@
 
   // INFO
 
-  localparam int REVISION = 1;   // metal revision of the database
+  localparam int REVISION = 2;   // metal revision of the database
 
   function automatic int info_word(int modes);
     return (REVISION << 8) | modes;

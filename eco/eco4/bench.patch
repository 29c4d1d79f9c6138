--- a/tb/ibfb_tb.sv
+++ b/tb/ibfb_tb.sv
@@ -765,7 +765,7 @@
     if (kicks[8] != 256 || kicks[24] != -256 || kicks[0] != 0)
       fail("model inverse sign");
 
-    if (info_word(3) != 'h103 || info_word(5) != 'h105)
+    if (info_word(3) != 'h203 || info_word(5) != 'h205)
       fail("model INFO word");
     note("model self-check");
   endtask

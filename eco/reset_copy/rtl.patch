--- a/rtl/ibfb.sv
+++ b/rtl/ibfb.sv
@@ -73,24 +73,27 @@
 
   // RESETS
   ibfb_reset_sync u_core_reset (
-    .clk       (clk),
-    .rst_in_n  (rst_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (core_rst_n)
+    .clk          (clk),
+    .rst_in_n     (rst_n),
+    .stage2_rst_n (rst_n),
+    .scan_mode    (scan_mode),
+    .rst_out_n    (core_rst_n)
   );
 
   ibfb_reset_sync u_port_reset (
-    .clk       (reg_clk),
-    .rst_in_n  (reg_rst_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (port_rst_n)
+    .clk          (reg_clk),
+    .rst_in_n     (reg_rst_n),
+    .stage2_rst_n (reg_rst_n),
+    .scan_mode    (scan_mode),
+    .rst_out_n    (port_rst_n)
   );
 
   ibfb_reset_sync u_core_reset_copy (
-    .clk       (reg_clk),
-    .rst_in_n  (rst_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (core_copy_rst_n)
+    .clk          (reg_clk),
+    .rst_in_n     (rst_n),
+    .stage2_rst_n (port_rst_n),
+    .scan_mode    (scan_mode),
+    .rst_out_n    (core_copy_rst_n)
   );
 
   // REGISTER PORT
--- a/rtl/ibfb_reset_sync.sv
+++ b/rtl/ibfb_reset_sync.sv
@@ -1,7 +1,12 @@
-// Reset synchronizer: asserts at once, releases after two clock edges.
+// Reset synchronizer: releases after two clock edges. The first stage
+// asserts at once. The second stage is cleared by stage2_rst_n: where that
+// is rst_in_n the output asserts at once, and where it is a reset of the
+// clock's own domain the second stage samples the first, so that the output
+// asserts at the first clock edge after rst_in_n falls.
 module ibfb_reset_sync (
   input  logic clk,
   input  logic rst_in_n,
+  input  logic stage2_rst_n,
   input  logic scan_mode,
   output logic rst_out_n
 );
@@ -12,9 +17,15 @@
   always_ff @(posedge clk or negedge rst_in_n) begin
     if (!rst_in_n) begin
       stage1 <= 1'b0;
-      stage2 <= 1'b0;
     end else begin
       stage1 <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge stage2_rst_n) begin
+    if (!stage2_rst_n) begin
+      stage2 <= 1'b0;
+    end else begin
       stage2 <= stage1;
     end
   end
--- a/rtl/ibfb_regport.sv
+++ b/rtl/ibfb_regport.sv
@@ -85,8 +85,10 @@
                          | reg_addr == STATUS_ADDRESS
                          | reg_addr == INFO_ADDRESS;
 
-  // The core reset copy asserts asynchronously, so it is sampled here only as
-  // a condition and never resets the port's own state.
+  // The core reset copy changes only on reg_clk edges: it asserts at the
+  // first edge after rst_n falls and releases at the second after rst_n
+  // rises. It holds off new accesses and acknowledges, and never resets the
+  // port's own state.
   assign accept = reg_req
                 & ~capture
                 & ~local_busy

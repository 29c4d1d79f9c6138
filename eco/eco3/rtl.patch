--- a/rtl/ibfb_inverse.sv
+++ b/rtl/ibfb_inverse.sv
@@ -193,7 +193,9 @@
   end
 
   // KICK REGISTER
-  // A masked bunch keeps its kick_valid window and gives zero slices
+  // A masked bunch gives zero slices with kick_valid low. The valid and the
+  // data load under the same condition, so a masked window holds no valid
+  // of its own, and the next window starts from kick_enable alone.
   assign shifted = tree_sum >>> kick_gain;
   assign kick_next = sum_valid & (kick_valid | kick_enable);
 
@@ -210,7 +212,7 @@
       kick_valid <= 1'b0;
       kick_data <= '0;
     end else begin
-      kick_valid <= kick_next;
+      kick_valid <= kick_next & ~kick_blocked;
       kick_data <= (kick_next & ~kick_blocked) ? saturated : '0;
     end
   end
--- a/rtl/ibfb_regport.sv
+++ b/rtl/ibfb_regport.sv
@@ -37,6 +37,9 @@
   localparam logic [7:0] STATUS_ADDRESS  = 8'h48;
   localparam logic [7:0] INFO_ADDRESS    = 8'h4F;
 
+  // Metal revision of the tape-out database, read in INFO bits 10:8
+  localparam logic [2:0] REVISION        = 3'd1;
+
   // PORT RESET DELAY
 
   // Only the first flop is reset. The shadow set must be cleared after a
@@ -238,7 +241,7 @@
       CONTROL_ADDRESS[3:0]: core_read_value = {10'd0, enable};
       PHASE_ADDRESS[3:0]:   core_read_value = phase;
       STATUS_ADDRESS[3:0]:  core_read_value = {4'd0, depth, locked, marker_missing, marker_error, running};
-      INFO_ADDRESS[3:0]:    core_read_value = {8'd0, 3'(MODES)};
+      INFO_ADDRESS[3:0]:    core_read_value = {REVISION, 5'd0, 3'(MODES)};
       default:              core_read_value = '0;
     endcase
   end

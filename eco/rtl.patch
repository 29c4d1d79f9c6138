--- a/rtl/ibfb.sv
+++ b/rtl/ibfb.sv
@@ -46,6 +46,7 @@
   logic                  marker_missing_event;
   logic [MODES*8*24-1:0] active_coefficients;
   logic [4:0]            active_gain;
+  logic [31:0]           active_block;
 
   logic [5:0]            slice_number;
   logic                  reframe;
@@ -58,6 +59,7 @@
   logic [2:0]            operation_tap;
   logic                  first_bunch;
   logic                  gain_load;
+  logic [4:0]            gain_bunch;
   logic                  inverse_start;
   logic                  kick_enable;
 
@@ -138,7 +140,8 @@
     .core_rst_n          (core_rst_n),
     .commit_copy         (commit_copy),
     .active_coefficients (active_coefficients),
-    .active_gain         (active_gain)
+    .active_gain         (active_gain),
+    .active_block        (active_block)
   );
 
   // SEQUENCER
@@ -163,6 +166,7 @@
     .first_bunch          (first_bunch),
     .depth                (depth),
     .gain_load            (gain_load),
+    .gain_bunch           (gain_bunch),
     .inverse_start        (inverse_start),
     .kick_enable          (kick_enable),
     .commit_window        (commit_window),
@@ -241,6 +245,8 @@
     .filtered_load (filtered_load),
     .gain          (active_gain),
     .gain_load     (gain_load),
+    .block         (active_block),
+    .bunch         (gain_bunch),
     .start         (inverse_start),
     .kick_enable   (kick_enable),
     .kick_data     (kick_data),
--- a/rtl/ibfb_coeffs.sv
+++ b/rtl/ibfb_coeffs.sv
@@ -13,11 +13,14 @@
   input  logic                  core_rst_n,
   input  logic                  commit_copy,
   output logic [MODES*8*24-1:0] active_coefficients,
-  output logic [4:0]            active_gain
+  output logic [4:0]            active_gain,
+  output logic [31:0]           active_block          // a bit per bunch slot, 1 gives zero kicks
 );
 
   localparam int         ENTRIES      = MODES * 8;
   localparam logic [7:0] GAIN_ADDRESS = 8'h42;
+  localparam logic [7:0] MASK_LOW_ADDRESS = 8'h44;
+  localparam logic [7:0] MASK_HIGH_ADDRESS = 8'h45;
 
   // SHADOW SET
 
@@ -62,10 +65,28 @@
     shadow_gain <= gain_data;
   end
 
+  // The kick mask is held inverted, as the set of blocked bunch slots, so
+  // that the shadow clear and the core reset give zeros as for the rest of
+  // the set. Its flops use an enable on reg_clk instead of a clock gate.
+  logic [31:0] shadow_block;
+  logic [23:0] block_data;
+
+  assign block_data = shadow_clear ? '0 : ~{shadow_write_data[27:16], shadow_write_data[11:0]};
+
+  always_ff @(posedge reg_clk) begin
+    if (shadow_clear | (shadow_write & (shadow_address == MASK_LOW_ADDRESS))) begin
+      shadow_block[23:0] <= block_data;
+    end
+    if (shadow_clear | (shadow_write & (shadow_address == MASK_HIGH_ADDRESS))) begin
+      shadow_block[31:24] <= block_data[7:0];
+    end
+  end
+
   // READBACK
 
   logic [23:0] entry_read;
   logic [4:0]  gain_read;
+  logic [23:0] mask_read;
 
   always_comb begin
     entry_read = '0;
@@ -76,7 +97,10 @@
   end
 
   assign gain_read        = shadow_gain & {5{shadow_address == GAIN_ADDRESS}};
-  assign shadow_read_data = {4'd0, entry_read[23:12], 4'd0, entry_read[11:0]} | {27'd0, gain_read};
+  assign mask_read        = (~shadow_block[23:0] & {24{shadow_address == MASK_LOW_ADDRESS}})
+                          | ({16'd0, ~shadow_block[31:24]} & {24{shadow_address == MASK_HIGH_ADDRESS}});
+  assign shadow_read_data = {4'd0, entry_read[23:12], 4'd0, entry_read[11:0]} | {27'd0, gain_read}
+                          | {4'd0, mask_read[23:12], 4'd0, mask_read[11:0]};
 
   // ACTIVE SET
 
@@ -126,4 +150,13 @@
     end
   end
 
+  // The mask is copied with the same strobe, on clk with an enable.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      active_block <= '0;
+    end else if (commit_copy) begin
+      active_block <= shadow_block;
+    end
+  end
+
 endmodule
--- a/rtl/ibfb_inverse.sv
+++ b/rtl/ibfb_inverse.sv
@@ -12,6 +12,8 @@
   input  logic [MODES-1:0]    filtered_load,
   input  logic [4:0]          gain,
   input  logic                gain_load,
+  input  logic [31:0]         block,
+  input  logic [4:0]          bunch,
   input  logic                start,
   input  logic                kick_enable,
   output logic [13:0]         kick_data,
@@ -25,6 +27,7 @@
   localparam int ROUND_WIDTH = SUM_WIDTH + 2;   // half an LSB at GAIN 31 fits
 
   logic [4:0]                   kick_gain;
+  logic                         kick_blocked;      // mask bit of the bunch, inverted
   logic [4:0]                   twiddle_index;     // kick slice whose twiddles load next
   logic                         advance;
   logic                         twiddle_valid;
@@ -53,6 +56,16 @@
     end
   end
 
+  // MASK BIT
+  // Taken with the gain, so a bunch has its taps, gain and mask from one set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kick_blocked <= 1'b0;
+    end else if (gain_load) begin
+      kick_blocked <= block[bunch];
+    end
+  end
+
   // SLICE COUNT
   // The index rests at zero, so the start needs no load of the count
   assign advance = start | (twiddle_index != '0);
@@ -180,6 +193,7 @@
   end
 
   // KICK REGISTER
+  // A masked bunch keeps its kick_valid window and gives zero slices
   assign shifted = tree_sum >>> kick_gain;
   assign kick_next = sum_valid & (kick_valid | kick_enable);
 
@@ -197,7 +211,7 @@
       kick_data <= '0;
     end else begin
       kick_valid <= kick_next;
-      kick_data <= kick_next ? saturated : '0;
+      kick_data <= (kick_next & ~kick_blocked) ? saturated : '0;
     end
   end
 
--- a/rtl/ibfb_sequencer.sv
+++ b/rtl/ibfb_sequencer.sv
@@ -24,6 +24,7 @@
   output logic [2:0]       depth,
 
   output logic             gain_load,
+  output logic [4:0]       gain_bunch,       // bunch slot at the gain load
   output logic             inverse_start,
   output logic             kick_enable,
 
@@ -287,6 +288,7 @@
   // 6 + MODES. The bunch is armed then and must still be in the run in the
   // cycle before its first kick slice loads.
   assign gain_load = (slice == EDGE_4);
+  assign gain_bunch = bunch;
   assign inverse_start = (slice == INVERSE_EDGE);
   assign kick_enable = kick_armed & run_continues;
 

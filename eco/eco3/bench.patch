--- a/model/ibfb_model.sv
+++ b/model/ibfb_model.sv
@@ -131,11 +131,24 @@
       kicks[n] = kick(inverse_sum(modes, amplitude_in, n), gain);
   endfunction
 
-  // A masked bunch keeps its kick window and gives zero in every slice.
+  // A masked bunch gives zero in every slice.
   function automatic int masked_kick(longint sum, int gain, bit enabled);
     return enabled ? kick(sum, gain) : 0;
   endfunction
 
+  // KICK REGISTER
+
+  // A blocked bunch loads neither the valid nor the data. Its window also
+  // loses the hold term when a run ends in it, which no output shows, as the
+  // window is low already.
+  function automatic bit kick_valid_next(bit kick_next, bit kick_blocked);
+    return kick_next & ~kick_blocked;
+  endfunction
+
+  function automatic int kick_data_next(bit kick_next, bit kick_blocked, int saturated);
+    return kick_valid_next(kick_next, kick_blocked) ? saturated : 0;
+  endfunction
+
   // BUNCH MASK
 
   localparam int MASK_RESET = 32'hFFFF_FFFF;
@@ -160,4 +173,12 @@
     return (mask & 'h00FF_FFFF) | ((data & 'hFF) << 24);
   endfunction
 
+  // INFO
+
+  localparam int REVISION = 1;   // metal revision of the database
+
+  function automatic int info_word(int modes);
+    return (REVISION << 8) | modes;
+  endfunction
+
 endpackage
--- a/tb/ibfb_tb.sv
+++ b/tb/ibfb_tb.sv
@@ -645,9 +645,12 @@
   task automatic read_modes();
     int data;
     read_reg(ADDR_INFO, data);
-    if (data < 3 || data > 5)
-      fail($sformatf("INFO reads %0d modes, outside 3 to 5", data));
-    modes = data;
+    if (data[2:0] < 3 || data[2:0] > 5)
+      fail($sformatf("INFO reads %0d modes, outside 3 to 5", data[2:0]));
+    modes = data[2:0];
+    if (data != info_word(modes))
+      fail($sformatf("INFO reads 0x%0h, expected 0x%0h (REVISION %0d, MODES %0d)", data, info_word(modes),
+           REVISION, modes));
     tracker = new(modes, REG_PERIOD);
     $display("INFO: MODES = %0d, clk period %0.3f ns", modes, 2 * clk_half);
   endtask
@@ -761,6 +764,9 @@
     bunch_kicks(2, amplitude_in, 10, kicks);
     if (kicks[8] != 256 || kicks[24] != -256 || kicks[0] != 0)
       fail("model inverse sign");
+
+    if (info_word(3) != 'h103 || info_word(5) != 'h105)
+      fail("model INFO word");
     note("model self-check");
   endtask
 
@@ -885,7 +891,7 @@
 
     for (int addr = 0; addr < 256; addr++) begin
       if (addr == ADDR_INFO)
-        expected = modes;
+        expected = info_word(modes);
       else if (addr == ADDR_MASK_LOW)
         expected = 'h0FFF_0FFF;
       else if (addr == ADDR_MASK_HIGH)
@@ -953,7 +959,7 @@
     note("COMMIT reads zero");
 
     write_reg(ADDR_INFO, 'hFFFF_FFFF);
-    expect_reg(ADDR_INFO, modes, "INFO after a write");
+    expect_reg(ADDR_INFO, info_word(modes), "INFO after a write");
     note("INFO");
 
     for (int addr = 0; addr < 256; addr++)
@@ -965,7 +971,7 @@
       else if (addr == ADDR_PHASE)
         expected = 1000;
       else if (addr == ADDR_INFO)
-        expected = modes;
+        expected = info_word(modes);
       else
         expected = 0;
       expect_reg(addr, expected, "after writes to unmapped addresses");
@@ -1376,8 +1382,9 @@
     reg_rst_n = 1;
     #0.25;
     access(0, ADDR_INFO, 0, data, completed, 0, 1);
-    expect_true(data >= 3 && data <= 5, "INFO after both resets");
-    modes = data;
+    modes = data[2:0];
+    expect_true(modes >= 3 && modes <= 5 && data == info_word(modes),
+                $sformatf("INFO reads 0x%0h after both resets", data));
     tracker = new(modes, REG_PERIOD);
     note("both resets from the start state");
     note("access after both resets");
@@ -1926,6 +1933,9 @@
       fail("model mask register writes");
     if (masked_kick(20000, 0, 1) != 8191 || masked_kick(20000, 0, 0) != 0 || masked_kick(-3, 1, 0) != 0)
       fail("model masked kick");
+    if (!kick_valid_next(1, 0) || kick_valid_next(1, 1) || kick_valid_next(0, 0) || kick_valid_next(0, 1)
+        || kick_data_next(1, 0, -5) != -5 || kick_data_next(1, 1, -5) != 0 || kick_data_next(0, 0, 9) != 0)
+      fail("model kick register of a masked bunch");
     note("mask model self-check");
   endtask
 
@@ -1954,13 +1964,60 @@
     wait_edge(edge0_of(turn, BUNCHES - 1) + 10 + modes + 2);
   endtask
 
+  // KICK WINDOWS AT THE PORT
+
+  int windows_kicked = 0;
+  int windows_masked = 0;
+
+  // Reads the 32 kick slices of one bunch back from the rings. A kicked bunch
+  // has kick_valid high in exactly those slices, and a masked one has
+  // kick_valid low and kick_data zero in all of them.
+  task automatic check_window(longint edge0, bit enabled, string what);
+    longint first;
+    int valid;
+    int nonzero;
+    first = edge0 + 10 + modes;
+    wait_edge(first + SLICES + 2);
+    if (edge_count - first > RING - 100)
+      fail($sformatf("%s: kick window at clk edge %0d is no longer in the rings", what, first));
+    valid = 0;
+    nonzero = 0;
+    for (longint e = first; e < first + SLICES; e++) begin
+      valid += valid_ring[int'(e % RING)];
+      nonzero += nonzero_ring[int'(e % RING)];
+    end
+    if (enabled) begin
+      if (valid != SLICES || valid_ring[int'((first - 1) % RING)] || valid_ring[int'((first + SLICES) % RING)])
+        fail($sformatf("%s: kick_valid high in %0d of the 32 slices of a kicked bunch, or around them", what, valid));
+      windows_kicked++;
+    end else begin
+      if (valid != 0 || nonzero != 0)
+        fail($sformatf("%s: masked bunch has kick_valid high in %0d slices and nonzero kick_data in %0d",
+             what, valid, nonzero));
+      windows_masked++;
+    end
+  endtask
+
+  // Counts the rises of kick_valid from one clk edge to another.
+  function automatic int count_windows(longint first, longint last);
+    int count;
+    count = 0;
+    for (longint e = first; e <= last; e++)
+      count += valid_ring[int'(e % RING)] && !valid_ring[int'((e - 1) % RING)];
+    return count;
+  endfunction
+
   // Every bunch of the turn must have taken its bit of the mask, and each
   // kicked bunch must have a nonzero kick, so that the kick check can tell a
-  // masked bunch from a kicked one.
+  // masked bunch from a kicked one. The port must show one kick window for
+  // each kicked bunch and none for a masked one.
   task automatic check_turn_mask(int run, longint turn, int mask, string what);
     kick_record_t record;
+    longint edge0[BUNCHES];
+    int count;
     for (int b = 0; b < BUNCHES; b++) begin
       record = find_kick(int'(turn), b, run);
+      edge0[b] = record.edge0;
       if (record.edge0 < 0)
         fail($sformatf("%s: no kick window for bunch %0d of turn %0d", what, b, turn));
       else if (record.enabled != mask[b])
@@ -1969,6 +2026,15 @@
       else if (record.enabled && record.nonzero == 0)
         fail($sformatf("%s: bunch %0d of turn %0d has no nonzero kick", what, b, turn));
     end
+    if (bench_failed)
+      return;
+
+    for (int b = 0; b < BUNCHES; b++)
+      check_window(edge0[b], mask[b], $sformatf("%s: bunch %0d of turn %0d", what, b, turn));
+    count = count_windows(edge0[0] + 10 + modes, edge0[BUNCHES - 1] + 10 + modes + SLICES);
+    if (count != $countones(mask))
+      fail($sformatf("%s: %0d kick windows in turn %0d, expected %0d kicked bunches", what, count, turn,
+           $countones(mask)));
   endtask
 
   // Counts kick_valid and nonzero kick_data over the kick windows of one turn.
@@ -2028,6 +2094,9 @@
   task automatic report_mask_counts();
     $display("INFO: %0d bunches kicked and %0d masked, %0d kick slices with a nonzero expected value",
              tracker.lead().bunches_enabled, tracker.lead().bunches_masked, tracker.lead().kicks_nonzero);
+    $display("INFO: %0d kick windows read back from the port, %0d masked windows with kick_valid low",
+             windows_kicked, windows_masked);
+    expect_true(windows_kicked > 0 && windows_masked > 0, "no kicked and masked windows were read back");
   endtask
 
   // SINGLE SLOTS MASKED
@@ -2083,7 +2152,7 @@
     commit_masks('{0}, "every slot masked", first_turn);
     count_turn_kicks(first_turn, valid, nonzero);
     $display("INFO: every slot masked: %0d kick slices with kick_valid high, %0d nonzero", valid, nonzero);
-    expect_true(valid == BUNCHES * SLICES && nonzero == 0, "kick windows with every slot masked");
+    expect_true(valid == 0 && nonzero == 0, "kick_valid or kick_data in a turn with every slot masked");
     note("kick windows with every slot masked");
 
     // Eight turns masked, so every history row read after it was written masked
@@ -2203,6 +2272,7 @@
       expect_true(first.edge0 >= 0 && first.enabled == new_mask[0] && first.gain == new_gain
                   && first.version == commit_version,
                   $sformatf("bunch 0 of turn %0d did not take the new mask bit and gain", copied_turn + 1));
+      check_window(first.edge0, new_mask[0], $sformatf("bunch 0 of turn %0d", copied_turn + 1));
       for (longint t = checked_turn < 0 ? copied_turn : checked_turn + 1; t <= copied_turn; t++)
         check_turn_mask(run, t, old_mask, "turns before the copy");
       checked_turn = copied_turn;
@@ -2395,6 +2465,8 @@
       else if (record.enabled != mask[b])
         fail($sformatf("%s: bunch %0d of turn %0d took mask bit %0d, expected %0d", what, b, turn,
              record.enabled, mask[b]));
+      else
+        check_window(record.edge0, mask[b], $sformatf("%s: bunch %0d of turn %0d", what, b, turn));
     end
     if (last == BUNCHES - 1)
       record = find_kick(int'(turn) + 1, 0, run);
@@ -2563,6 +2635,118 @@
     report_mask_counts();
   endtask
 
+  // INFO
+
+  task automatic expect_info(string what);
+    int data;
+    read_reg(ADDR_INFO, data);
+    if (data[10:8] != REVISION || data[2:0] != modes || (data & ~'h0707) != 0)
+      fail($sformatf("%s: INFO reads 0x%0h, REVISION %0d and MODES %0d, expected REVISION %0d and MODES %0d alone",
+           what, data, data[10:8], data[2:0], REVISION, modes));
+  endtask
+
+  task automatic test_info_revision();
+    int data;
+    int writes[4];
+    required = '{"model self-check", "INFO revision", "INFO write ignored", "INFO after rst_n",
+                 "INFO after reg_rst_n", "INFO during a run"};
+    bring_up();
+    read_reg(ADDR_INFO, data);
+    $display("INFO: INFO reads 0x%08h, REVISION %0d, MODES %0d", data, data[10:8], data[2:0]);
+    expect_info("INFO after bring-up");
+    note("INFO revision");
+
+    writes = '{'hFFFF_FFFF, 0, 'hFFFF_F8F8, info_word(modes) ^ 'h0707};
+    foreach (writes[i]) begin
+      write_reg(ADDR_INFO, writes[i]);
+      expect_info($sformatf("INFO after a write of 0x%0h", writes[i]));
+    end
+    note("INFO write ignored");
+
+    pulse_core_reset();
+    access_after_reset(ADDR_INFO, "INFO after rst_n");
+    expect_info("INFO after rst_n");
+
+    pulse_port_reset();
+    access_after_reset(ADDR_INFO, "INFO after reg_rst_n");
+    expect_info("INFO after reg_rst_n");
+
+    // Reads between the other core registers while the kicks are compared
+    slice_mode = SLICES_BEAM;
+    beam_scale = 900.0;
+    start_run(random_set(600, 12), rng.range(0, TURN - 1));
+    wait_edge(edge0_of(0, 8));
+    while (edge_count < edge0_of(1, 31)) begin
+      expect_info("INFO during a run");
+      read_reg(ADDR_STATUS, data);
+      expect_true(data[0] && data[3], $sformatf("STATUS 0x%0h shows no run between INFO reads", data));
+      read_reg(ADDR_CONTROL, data);
+    end
+    wait_edge(edge0_of(1, 31) + 10 + modes + SLICES + 2);
+    expect_true(kicked(lead_run(), 1, 31), "no kicks in the run with INFO reads");
+    note("INFO during a run");
+  endtask
+
+  // READ DATA ACROSS LOCAL ACCESSES
+
+  // The core's read register has no reset and loads only when a forwarded
+  // access starts, while a local access still moves the held address. Each
+  // round reads PHASE, makes one local access, and reads PHASE, INFO, CONTROL
+  // and PHASE again.
+  task automatic read_hold_round(int phase, int local_addr, bit local_write, string what);
+    string name;
+    name = $sformatf("%s, PHASE 0x%0h, local %s of 0x%02h", what, phase, local_write ? "write" : "read", local_addr);
+    write_reg(ADDR_PHASE, phase);
+    expect_reg(ADDR_PHASE, phase, {name, ": PHASE before"});
+    if (local_write)
+      write_reg(local_addr, int'(rng.next()));
+    else
+      expect_reg(local_addr, shadow_value(local_addr), {name, ": local read"});
+    expect_reg(ADDR_PHASE, phase, {name, ": PHASE after"});
+    expect_info({name, ": INFO after"});
+    expect_reg(ADDR_CONTROL, 0, {name, ": CONTROL after"});
+    expect_reg(ADDR_PHASE, phase, {name, ": PHASE after INFO"});
+  endtask
+
+  task automatic test_read_hold();
+    int phases[4];
+    int locals[$];
+    required = '{"model self-check", "EM-1 PHASE bit 8 clear", "EM-1 PHASE bit 8 set", "EM-1 local write",
+                 "EM-1 other addresses", "EM-1 after rst_n", "access after rst_n"};
+    bring_up();
+
+    // Coefficients with bit 8 set at two of the local addresses
+    write_reg('h0F, 'h0ABC_0D5A);
+    write_reg('h1F, 'h0123_0FFF);
+    write_reg(ADDR_GAIN, 'h1F);
+
+    phases = '{'h4FF, 'h0AA, 'h5FF, 'h100};
+    foreach (phases[i])
+      read_hold_round(phases[i], 'h0F, 0, "COEF");
+    note("EM-1 PHASE bit 8 clear");
+    note("EM-1 PHASE bit 8 set");
+
+    read_hold_round('h4FF, 'h0F, 1, "COEF");
+    read_hold_round('h5FF, 'h0F, 1, "COEF");
+    note("EM-1 local write");
+
+    locals = '{'h1F, 'h2F, 'hFF, 'h4E, ADDR_GAIN, ADDR_MASK_HIGH};
+    foreach (locals[i]) begin
+      read_hold_round('h4FF, locals[i], 0, "other address");
+      read_hold_round('h5FF, locals[i], 0, "other address");
+    end
+    note("EM-1 other addresses");
+
+    // After rst_n the first access is a local one at 0x0F
+    write_reg(ADDR_PHASE, 'h5FF);
+    pulse_core_reset();
+    access_after_reset('h0F, "access after rst_n");
+    expect_reg(ADDR_PHASE, 0, "PHASE after rst_n and a local read");
+    expect_info("INFO after rst_n and a local read");
+    read_hold_round('h4FF, 'h0F, 0, "after rst_n");
+    note("EM-1 after rst_n");
+  endtask
+
   // MAIN
 
   initial begin
@@ -2594,6 +2778,8 @@
       "mask_resets": test_mask_resets();
       "mask_port_reset_sweep": test_mask_port_reset_sweep();
       "mask_relock": test_mask_relock();
+      "info_revision": test_info_revision();
+      "read_hold": test_read_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/ibfb_tb_pkg.sv
+++ b/tb/ibfb_tb_pkg.sv
@@ -484,7 +484,7 @@
           ADDR_CONTROL: read_value = enable;
           ADDR_PHASE: read_value = phase;
           ADDR_STATUS: read_value = status;
-          ADDR_INFO: read_value = modes;
+          ADDR_INFO: read_value = info_word(modes);
           default: read_value = 0;
         endcase
         finish(n);
@@ -723,8 +723,8 @@
           note_coverage(jobs[i]);
         end
         if (n >= jobs[i].edge0 + latency && n < jobs[i].edge0 + latency + SLICES) begin
-          kick_valid = 1;
-          kick_data = jobs[i].kicks[n - jobs[i].edge0 - latency];
+          kick_valid = kick_valid_next(1, !jobs[i].enabled);
+          kick_data = kick_data_next(1, !jobs[i].enabled, jobs[i].kicks[n - jobs[i].edge0 - latency]);
         end
         if (n < jobs[i].edge0 + latency + SLICES - 1)
           keep.push_back(jobs[i]);

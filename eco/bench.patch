--- a/model/ibfb_model.sv
+++ b/model/ibfb_model.sv
@@ -131,4 +131,33 @@
       kicks[n] = kick(inverse_sum(modes, amplitude_in, n), gain);
   endfunction
 
+  // A masked bunch keeps its kick window and gives zero in every slice.
+  function automatic int masked_kick(longint sum, int gain, bit enabled);
+    return enabled ? kick(sum, gain) : 0;
+  endfunction
+
+  // BUNCH MASK
+
+  localparam int MASK_RESET = 32'hFFFF_FFFF;
+
+  function automatic bit mask_bit(int mask, int bunch);
+    return mask[bunch];
+  endfunction
+
+  function automatic int mask_low_word(int mask);
+    return ((mask & 'hFFF000) << 4) | (mask & 'hFFF);
+  endfunction
+
+  function automatic int mask_high_word(int mask);
+    return (mask >> 24) & 'hFF;
+  endfunction
+
+  function automatic int mask_from_low(int mask, int data);
+    return (mask & 'hFF00_0000) | ((data >> 4) & 'hFFF000) | (data & 'hFFF);
+  endfunction
+
+  function automatic int mask_from_high(int mask, int data);
+    return (mask & 'h00FF_FFFF) | ((data & 'hFF) << 24);
+  endfunction
+
 endpackage
--- a/tb/ibfb_tb.sv
+++ b/tb/ibfb_tb.sv
@@ -205,6 +205,7 @@
   bit rst_low_seen = 0;
   int release_edges = 0;
   bit valid_ring[RING];
+  bit nonzero_ring[RING];
   longint valid_rise[$];
   bit checking = 0;
   longint compared = 0;
@@ -217,6 +218,7 @@
     for (int i = 0; i < RING; i++) begin
       marker_sent[i] = 0;
       valid_ring[i] = 0;
+      nonzero_ring[i] = 0;
     end
     shadow = zero_set();
   end
@@ -252,6 +254,7 @@
       seen_valid = kick_valid;
       seen_data = int'($signed(kick_data));
       valid_ring[int'(n % RING)] = seen_valid;
+      nonzero_ring[int'(n % RING)] = seen_data != 0;
       if (seen_valid && !valid_ring[int'((n + RING - 1) % RING)])
         valid_rise.push_back(n);
       in_reset = rst_low_seen || rst_n !== 1'b1 || release_edges < 2;
@@ -288,6 +291,10 @@
     int tap;
     if (addr == ADDR_GAIN)
       return shadow.gain;
+    if (addr == ADDR_MASK_LOW)
+      return mask_low_word(shadow.mask);
+    if (addr == ADDR_MASK_HIGH)
+      return mask_high_word(shadow.mask);
     if (addr < 8 * modes) begin
       mode = addr / 8;
       tap = addr % 8;
@@ -301,6 +308,10 @@
     int tap;
     if (addr == ADDR_GAIN)
       shadow.gain = data & 'h1F;
+    else if (addr == ADDR_MASK_LOW)
+      shadow.mask = mask_from_low(shadow.mask, data);
+    else if (addr == ADDR_MASK_HIGH)
+      shadow.mask = mask_from_high(shadow.mask, data);
     else if (addr < 8 * modes) begin
       mode = addr / 8;
       tap = addr % 8;
@@ -869,12 +880,22 @@
     int phase_in[10];
     int phase_out[10];
     required = '{"reset values", "readback", "unmapped", "PHASE range", "STATUS write 1 to clear", "INFO",
-                 "COMMIT reads zero", "acknowledge bounds"};
+                 "COMMIT reads zero", "acknowledge bounds", "mask reset values", "mask readback"};
     bring_up();
 
-    for (int addr = 0; addr < 256; addr++)
-      expect_reg(addr, addr == ADDR_INFO ? modes : 0, "reset value");
+    for (int addr = 0; addr < 256; addr++) begin
+      if (addr == ADDR_INFO)
+        expected = modes;
+      else if (addr == ADDR_MASK_LOW)
+        expected = 'h0FFF_0FFF;
+      else if (addr == ADDR_MASK_HIGH)
+        expected = 'hFF;
+      else
+        expected = 0;
+      expect_reg(addr, expected, "reset value");
+    end
     note("reset values");
+    note("mask reset values");
 
     for (int addr = 0; addr < 8 * modes; addr++) begin
       value = int'(rng.next());
@@ -885,6 +906,28 @@
     expect_reg(ADDR_GAIN, 6, "GAIN readback");
     write_reg(ADDR_GAIN, 31);
     expect_reg(ADDR_GAIN, 31, "GAIN readback");
+
+    // Mask halves, with the unused bits set
+    write_reg(ADDR_MASK_LOW, 'hF000_F000);
+    expect_reg(ADDR_MASK_LOW, 0, "MASK_LOW readback");
+    expect_reg(ADDR_MASK_HIGH, 'hFF, "MASK_HIGH after a MASK_LOW write");
+    write_reg(ADDR_MASK_HIGH, 'hFFFF_FF00);
+    expect_reg(ADDR_MASK_HIGH, 0, "MASK_HIGH readback");
+    write_reg(ADDR_MASK_LOW, 'hFFFF_FFFF);
+    expect_reg(ADDR_MASK_LOW, 'h0FFF_0FFF, "MASK_LOW readback");
+    expect_reg(ADDR_MASK_HIGH, 0, "MASK_HIGH after a MASK_LOW write");
+    write_reg(ADDR_MASK_HIGH, 'hFFFF_FFFF);
+    expect_reg(ADDR_MASK_HIGH, 'hFF, "MASK_HIGH readback");
+    expect_reg(ADDR_MASK_LOW, 'h0FFF_0FFF, "MASK_LOW after a MASK_HIGH write");
+    for (int i = 0; i < 8; i++) begin
+      value = int'(rng.next());
+      write_reg(ADDR_MASK_LOW, value);
+      expect_reg(ADDR_MASK_LOW, value & 'h0FFF_0FFF, "MASK_LOW readback");
+      value = int'(rng.next());
+      write_reg(ADDR_MASK_HIGH, value);
+      expect_reg(ADDR_MASK_HIGH, value & 'hFF, "MASK_HIGH readback");
+    end
+    note("mask readback");
     write_reg(ADDR_CONTROL, 'hFFFF_FFFE);
     expect_reg(ADDR_CONTROL, 0, "CONTROL readback");
     write_reg(ADDR_CONTROL, 'hFFFF_FFFF);
@@ -914,10 +957,10 @@
     note("INFO");
 
     for (int addr = 0; addr < 256; addr++)
-      if (!(addr < 8 * modes || addr == ADDR_GAIN || is_core_address(addr)))
+      if (!(addr < 8 * modes || addr == ADDR_GAIN || is_mask_address(addr) || is_core_address(addr)))
         write_reg(addr, 'hFFFF_FFFF);
     for (int addr = 0; addr < 256; addr++) begin
-      if (addr < 8 * modes || addr == ADDR_GAIN)
+      if (addr < 8 * modes || addr == ADDR_GAIN || is_mask_address(addr))
         expected = shadow_value(addr);
       else if (addr == ADDR_PHASE)
         expected = 1000;
@@ -1870,6 +1913,656 @@
     note("DR-5");
   endtask
 
+  // BUNCH MASK
+
+  task automatic mask_self_check();
+    if (mask_low_word(MASK_RESET) != 'h0FFF_0FFF || mask_high_word(MASK_RESET) != 'hFF)
+      fail("model mask reset words");
+    if (mask_low_word('h0000_1000) != 'h0001_0000 || mask_low_word('h0080_0800) != 'h0800_0800
+        || mask_high_word('h0100_0000) != 'h01 || mask_high_word('h8000_0000) != 'h80)
+      fail("model mask slot positions");
+    if (mask_from_low(0, 'hFFFF_FFFF) != 'h00FF_FFFF || mask_from_high(0, 'hFFFF_FFFF) != 'hFF00_0000
+        || mask_from_low(MASK_RESET, 0) != 'hFF00_0000 || mask_from_high(MASK_RESET, 0) != 'h00FF_FFFF)
+      fail("model mask register writes");
+    if (masked_kick(20000, 0, 1) != 8191 || masked_kick(20000, 0, 0) != 0 || masked_kick(-3, 1, 0) != 0)
+      fail("model masked kick");
+    note("mask model self-check");
+  endtask
+
+  // Random mask with at least four slots of each value.
+  function automatic int random_mask();
+    int mask;
+    do
+      mask = int'(rng.next());
+    while ($countones(mask) < 4 || $countones(mask) > 28);
+    return mask;
+  endfunction
+
+  // Bits 15:12 and 31:28 of MASK_LOW and 31:8 of MASK_HIGH are set on request
+  // to show that a write ignores them.
+  task automatic load_mask(int mask, bit unused_bits = 0);
+    write_reg(ADDR_MASK_LOW, mask_low_word(mask) | (unused_bits ? 'hF000_F000 : 0));
+    write_reg(ADDR_MASK_HIGH, mask_high_word(mask) | (unused_bits ? 'hFFFF_FF00 : 0));
+  endtask
+
+  task automatic expect_mask(int mask, string what);
+    expect_reg(ADDR_MASK_LOW, mask_low_word(mask), what);
+    expect_reg(ADDR_MASK_HIGH, mask_high_word(mask), what);
+  endtask
+
+  task automatic wait_turn_kicked(longint turn);
+    wait_edge(edge0_of(turn, BUNCHES - 1) + 10 + modes + 2);
+  endtask
+
+  // Every bunch of the turn must have taken its bit of the mask, and each
+  // kicked bunch must have a nonzero kick, so that the kick check can tell a
+  // masked bunch from a kicked one.
+  task automatic check_turn_mask(int run, longint turn, int mask, string what);
+    kick_record_t record;
+    for (int b = 0; b < BUNCHES; b++) begin
+      record = find_kick(int'(turn), b, run);
+      if (record.edge0 < 0)
+        fail($sformatf("%s: no kick window for bunch %0d of turn %0d", what, b, turn));
+      else if (record.enabled != mask[b])
+        fail($sformatf("%s: bunch %0d of turn %0d took mask bit %0d, expected %0d", what, b, turn,
+             record.enabled, mask[b]));
+      else if (record.enabled && record.nonzero == 0)
+        fail($sformatf("%s: bunch %0d of turn %0d has no nonzero kick", what, b, turn));
+    end
+  endtask
+
+  // Counts kick_valid and nonzero kick_data over the kick windows of one turn.
+  task automatic count_turn_kicks(longint turn, output int valid, output int nonzero);
+    longint first;
+    first = edge0_of(turn, 0) + 10 + modes;
+    wait_edge(first + TURN + 2);
+    valid = 0;
+    nonzero = 0;
+    for (longint e = first; e < first + TURN; e++) begin
+      valid += valid_ring[int'(e % RING)];
+      nonzero += nonzero_ring[int'(e % RING)];
+    end
+  endtask
+
+  // Commits one mask per turn during a run, each read back first, and checks
+  // every bunch of the turn that took it.
+  task automatic commit_masks(int masks[$], string what, output longint first_turn);
+    longint turns[$];
+    int pending[$];
+    longint turn;
+    int run;
+    run = lead_run();
+    first_turn = -1;
+    foreach (masks[i]) begin
+      load_mask(masks[i], i % 2);
+      expect_mask(masks[i], $sformatf("%s readback", what));
+      commit();
+      expect_true(all_candidates_copied(COPY_BOUNDARY, commit_version),
+                  $sformatf("%s: COMMIT was not copied at a turn boundary", what));
+      turn = turn_number(tracker.lead().copy_edge) + 1;
+      if (first_turn < 0)
+        first_turn = turn;
+      if (turns.size() > 0 && turn != turns[$] + 1)
+        fail($sformatf("%s: mask %0d took effect in turn %0d, not the turn after its predecessor", what, i, turn));
+      turns.push_back(turn);
+      pending.push_back(masks[i]);
+      if (turns.size() > 1) begin
+        wait_turn_kicked(turns[0]);
+        check_turn_mask(run, turns.pop_front(), pending.pop_front(), what);
+      end
+    end
+    wait_turn_kicked(turns[0]);
+    check_turn_mask(run, turns.pop_front(), pending.pop_front(), what);
+  endtask
+
+  task automatic start_mask_run(int mask, int scale, int gain);
+    bring_up();
+    mask_self_check();
+    slice_mode = SLICES_BEAM;
+    beam_scale = 900.0;
+    load_mask(mask);
+    start_run(random_set(scale, gain), rng.range(0, TURN - 1));
+    wait_edge(edge0_of(0, 4));
+  endtask
+
+  task automatic report_mask_counts();
+    $display("INFO: %0d bunches kicked and %0d masked, %0d kick slices with a nonzero expected value",
+             tracker.lead().bunches_enabled, tracker.lead().bunches_masked, tracker.lead().kicks_nonzero);
+  endtask
+
+  // SINGLE SLOTS MASKED
+
+  task automatic test_mask_single();
+    int base;
+    int masks[$];
+    longint first_turn;
+    longint unmasked_turn;
+    kick_record_t record;
+    int slots[2] = '{0, 31};
+    int run;
+    required = '{"mask model self-check", "slot 0 masked", "slot 31 masked", "single slots masked",
+                 "history of masked bunches"};
+    start_mask_run(MASK_RESET, 600, 12);
+    run = lead_run();
+
+    // Slots 0 and 31 stay masked for nine turns while other slots come and go
+    base = ~32'h8000_0001;
+    masks = '{base, base & ~(1 << 12), base & ~(1 << 11), base & ~(1 << 23), base & ~(1 << 24),
+              base & ~((1 << 7) | (1 << 19) | (1 << 28)), base & ~(1 << 16), base, base, MASK_RESET};
+    commit_masks(masks, "single slots", first_turn);
+
+    // The first kicks after nine masked turns read history written while masked
+    unmasked_turn = first_turn + 9;
+    foreach (slots[i]) begin
+      record = find_kick(int'(unmasked_turn), slots[i], run);
+      expect_true(record.edge0 >= 0 && record.enabled && record.depth == 7 && record.nonzero > 0,
+                  $sformatf("unmasked slot %0d did not kick at full depth in turn %0d", slots[i], unmasked_turn));
+    end
+    note("history of masked bunches");
+
+    commit_masks('{~(1 << 31), ~1, ~((1 << 31) | 1), MASK_RESET}, "slot 0 or 31 alone", first_turn);
+    note("slot 0 masked");
+    note("slot 31 masked");
+    note("single slots masked");
+    report_mask_counts();
+  endtask
+
+  // ALL SLOTS MASKED
+
+  task automatic test_mask_clear();
+    int valid;
+    int nonzero;
+    longint first_turn;
+    longint turn;
+    int run;
+    required = '{"mask model self-check", "every slot masked", "kick windows with every slot masked",
+                 "kicks after every slot was masked"};
+    start_mask_run(MASK_RESET, 600, 12);
+    run = lead_run();
+
+    commit_masks('{0}, "every slot masked", first_turn);
+    count_turn_kicks(first_turn, valid, nonzero);
+    $display("INFO: every slot masked: %0d kick slices with kick_valid high, %0d nonzero", valid, nonzero);
+    expect_true(valid == BUNCHES * SLICES && nonzero == 0, "kick windows with every slot masked");
+    note("kick windows with every slot masked");
+
+    // Eight turns masked, so every history row read after it was written masked
+    for (longint t = first_turn + 1; t <= first_turn + 7; t++) begin
+      wait_turn_kicked(t);
+      check_turn_mask(run, t, 0, "every slot masked");
+    end
+    note("every slot masked");
+
+    commit_masks('{MASK_RESET}, "mask set again", turn);
+    expect_true(turn >= first_turn + 8, "mask was set again too early");
+    count_turn_kicks(turn, valid, nonzero);
+    $display("INFO: mask set again: %0d kick slices with kick_valid high, %0d nonzero", valid, nonzero);
+    expect_true(valid == BUNCHES * SLICES && nonzero > 0, "kick windows after the mask was set again");
+    note("kicks after every slot was masked");
+    report_mask_counts();
+  endtask
+
+  // ALTERNATING SLOTS
+
+  task automatic test_mask_alternate();
+    longint first_turn;
+    required = '{"mask model self-check", "alternating slots"};
+    start_mask_run(MASK_RESET, 600, 12);
+    commit_masks('{32'h5555_5555, 32'hAAAA_AAAA, 32'hAA55_5555, 32'h55AA_AAAA, 32'h5555_5555},
+                 "alternating slots", first_turn);
+    note("alternating slots");
+    report_mask_counts();
+  endtask
+
+  // WALKING ONE AND WALKING ZERO
+
+  // Each mask is in force for one turn, so a walk over 32 slots takes 32 turns.
+  task automatic test_mask_walk(bit walk_zero);
+    int masks[$];
+    longint first_turn;
+    string name;
+    name = walk_zero ? "walking zero" : "walking one";
+    required = '{"mask model self-check", name};
+    start_mask_run(MASK_RESET, 600, 12);
+    for (int b = 0; b < BUNCHES; b++)
+      masks.push_back(walk_zero ? ~(1 << b) : 1 << b);
+    commit_masks(masks, name, first_turn);
+    note(name);
+    report_mask_counts();
+  endtask
+
+  // COMMIT IN THE LAST BUNCH OF A TURN
+
+  task automatic test_mask_commit_last();
+    int offsets[15];
+    core_model lead;
+    int old_mask;
+    int old_gain;
+    int old_version;
+    int new_mask;
+    int new_gain;
+    longint turn;
+    longint copy_edge;
+    longint landed;
+    longint copied_turn;
+    kick_record_t last;
+    kick_record_t first;
+    int data;
+    bit completed;
+    int run;
+    int in_bunch;
+    int after_copy;
+    longint checked_turn;
+    required = '{"mask model self-check", "COMMIT in bunch 31", "COMMIT after the copy edge",
+                 "mask at the turn boundary"};
+    start_mask_run(MASK_RESET, 600, 12);
+    run = lead_run();
+    offsets = '{-56, -44, -34, -26, -20, -15, -12, -10, -8, -7, -6, -5, -4, -3, -1};
+    in_bunch = 0;
+    after_copy = 0;
+    checked_turn = -1;
+    foreach (offsets[i]) begin
+      lead = tracker.lead();
+      old_mask = lead.active.mask;
+      old_gain = lead.active.gain;
+      old_version = lead.active.version;
+      new_mask = random_mask();
+      new_mask[0] = !old_mask[0];
+      new_mask[31] = !old_mask[31];
+      new_gain = old_gain == 12 ? 11 : 12;
+      turn = turn_number(edge_count);
+      if (edge_count > edge0_of(turn, 16))
+        turn++;
+      copy_edge = edge0_of(turn, BUNCHES - 1) + 3 + modes;
+      load_mask(new_mask);
+      write_reg(ADDR_GAIN, new_gain);
+
+      access_at(edge_at(copy_edge + offsets[i]), 1, ADDR_COMMIT, 1, data, completed);
+      lead = tracker.lead();
+      landed = lead.seen_first;
+      copied_turn = turn_number(lead.copy_edge);
+      expect_true(lead.active.version == commit_version && lead.copy_kind == COPY_BOUNDARY,
+                  "COMMIT near the end of a turn was not copied at a turn boundary");
+      if (landed <= copy_edge) begin
+        expect_true(copied_turn == turn, $sformatf("COMMIT that reached the core at edge %0d of bunch 31 was not copied in that turn",
+                    landed - edge0_of(turn, BUNCHES - 1)));
+        if (landed > edge0_of(turn, BUNCHES - 1) - SLICES)
+          in_bunch++;
+      end else begin
+        expect_true(copied_turn == turn + 1, $sformatf("COMMIT that reached the core at edge %0d of bunch 31 did not wait a turn",
+                    landed - edge0_of(turn, BUNCHES - 1)));
+        after_copy++;
+      end
+
+      wait_edge(edge0_of(copied_turn + 1, 0) + 10 + modes + 2);
+      expect_true(tracker.candidates.size() == 1, "COMMIT near the end of a turn left the active set undecided");
+      last = find_kick(int'(copied_turn), BUNCHES - 1, run);
+      first = find_kick(int'(copied_turn + 1), 0, run);
+      expect_true(last.edge0 >= 0 && last.enabled == old_mask[31] && last.gain == old_gain && last.version == old_version,
+                  $sformatf("bunch 31 of turn %0d did not keep the old mask bit and gain", copied_turn));
+      expect_true(first.edge0 >= 0 && first.enabled == new_mask[0] && first.gain == new_gain
+                  && first.version == commit_version,
+                  $sformatf("bunch 0 of turn %0d did not take the new mask bit and gain", copied_turn + 1));
+      for (longint t = checked_turn < 0 ? copied_turn : checked_turn + 1; t <= copied_turn; t++)
+        check_turn_mask(run, t, old_mask, "turns before the copy");
+      checked_turn = copied_turn;
+      $display("INFO: COMMIT reached the core at edge %0d of bunch 31, copied at the end of turn %0d",
+               landed - edge0_of(turn, BUNCHES - 1), copied_turn);
+    end
+    wait_turn_kicked(checked_turn + 1);
+    check_turn_mask(run, checked_turn + 1, new_mask, "turn after the last copy");
+    $display("INFO: %0d COMMITs reached the core in bunch 31 before the copy edge, %0d after it", in_bunch, after_copy);
+    expect_true(in_bunch > 0, "no COMMIT reached the core in bunch 31 before the copy edge");
+    note("COMMIT in bunch 31");
+    expect_true(after_copy > 0, "no COMMIT reached the core after the copy edge");
+    note("COMMIT after the copy edge");
+    note("mask at the turn boundary");
+    report_mask_counts();
+  endtask
+
+  // EACH RESET ALONE
+
+  task automatic test_mask_resets();
+    int first_mask;
+    int second_mask;
+    int third_mask;
+    int phase;
+    longint turn;
+    int valid;
+    int nonzero;
+    int run;
+    required = '{"mask model self-check", "reg_rst_n alone mid-traffic", "access after reg_rst_n",
+                 "shadow mask after reg_rst_n", "active mask kept by reg_rst_n", "reset mask committed",
+                 "rst_n alone mid-traffic", "access after rst_n", "shadow mask kept by rst_n",
+                 "kick windows after rst_n", "mask committed after rst_n"};
+    first_mask = random_mask();
+    start_mask_run(first_mask, 600, 12);
+    run = lead_run();
+
+    wait_turn_kicked(1);
+    check_turn_mask(run, 1, first_mask, "mask before reg_rst_n");
+
+    // reg_rst_n in bunch 9's kick window
+    wait_edge(edge0_of(2, 9) + 10 + modes + 12);
+    pulse_port_reset();
+    access_after_reset(ADDR_MASK_LOW, "access after reg_rst_n");
+    note("reg_rst_n alone mid-traffic");
+    expect_mask(MASK_RESET, "shadow mask after reg_rst_n");
+    expect_reg(ADDR_GAIN, 0, "GAIN after reg_rst_n");
+    expect_reg(0, 0, "coefficient after reg_rst_n");
+    note("shadow mask after reg_rst_n");
+    for (longint t = 2; t <= 4; t++) begin
+      wait_turn_kicked(t);
+      check_turn_mask(run, t, first_mask, "active mask after reg_rst_n");
+    end
+    note("active mask kept by reg_rst_n");
+
+    // Taps and gain again, with the mask left at its reset value
+    load_set(random_set(600, 12));
+    commit();
+    turn = turn_number(tracker.lead().copy_edge) + 1;
+    wait_turn_kicked(turn);
+    check_turn_mask(run, turn, MASK_RESET, "reset mask committed after reg_rst_n");
+    note("reset mask committed");
+
+    // rst_n with a committed mask and another one waiting in the shadow set
+    second_mask = random_mask();
+    load_mask(second_mask);
+    commit();
+    turn = turn_number(tracker.lead().copy_edge) + 1;
+    third_mask = random_mask();
+    load_mask(third_mask);
+    wait_turn_kicked(turn);
+    check_turn_mask(run, turn, second_mask, "mask before rst_n");
+    wait_edge(edge0_of(turn + 1, 20) + 10 + modes + 12);
+    stop_markers();
+    pulse_core_reset();
+    access_after_reset(ADDR_MASK_LOW, "access after rst_n");
+    note("rst_n alone mid-traffic");
+    expect_mask(third_mask, "shadow mask after rst_n");
+    note("shadow mask kept by rst_n");
+
+    // The active taps are zero after rst_n, so every kick window gives zeros
+    // whatever the active mask holds.
+    phase = rng.range(0, TURN - 1);
+    write_reg(ADDR_PHASE, phase);
+    write_reg(ADDR_CONTROL, 1);
+    marker_auto = 1;
+    marker_next = edge_count + 200;
+    frame_first = marker_next + phase;
+    run = run + 1;
+    count_turn_kicks(0, valid, nonzero);
+    $display("INFO: first turn after rst_n: %0d kick slices with kick_valid high, %0d nonzero", valid, nonzero);
+    expect_true(lead_run() == run && valid == BUNCHES * SLICES && nonzero == 0, "kick windows after rst_n");
+    note("kick windows after rst_n");
+
+    load_set(random_set(600, 12));
+    commit();
+    turn = turn_number(tracker.lead().copy_edge) + 1;
+    wait_turn_kicked(turn);
+    check_turn_mask(run, turn, third_mask, "mask committed after rst_n");
+    note("mask committed after rst_n");
+    report_mask_counts();
+  endtask
+
+  // PORT RESET BEFORE A MASK COPY
+
+  task automatic test_mask_port_reset_sweep();
+    coef_set_t set;
+    core_model lead;
+    int new_mask;
+    int old_mask;
+    int old_gain;
+    int old_version;
+    longint turn;
+    longint copy_edge;
+    real offset;
+    kick_record_t record;
+    int run;
+    int copied;
+    int kept;
+    required = '{"mask model self-check", "reg_rst_n before a mask copy", "access after reg_rst_n",
+                 "all old or all new"};
+    start_mask_run(random_mask(), 500, 12);
+    run = lead_run();
+    copied = 0;
+    kept = 0;
+
+    // reg_rst_n asserted from four clk cycles before the copy edge to half a
+    // cycle after it, in half-cycle steps
+    for (int step = 0; step < 10; step++) begin
+      offset = -4.0 + 0.5 * step;
+      lead = tracker.lead();
+      old_mask = lead.active.mask;
+      old_gain = lead.active.gain;
+      old_version = lead.active.version;
+      turn = turn_number(edge_count) + 1;
+      set = random_set(500, old_gain == 12 ? 11 : 12);
+      do
+        new_mask = random_mask();
+      while ((new_mask & ~old_mask) == 0 || (old_mask & ~new_mask) == 0);
+      load_set(set);
+      load_mask(new_mask);
+      copy_edge = edge0_of(turn, BUNCHES - 1) + 3 + modes;
+      wait_edge(edge0_of(turn, 6));
+      fork
+        commit();
+        begin
+          port_reset_at(edge_at(copy_edge) + offset * 2 * clk_half - 0.4 * clk_half);
+          access_after_reset(ADDR_MASK_LOW, "access after reg_rst_n");
+        end
+      join
+
+      wait_turn_kicked(turn + 1);
+      expect_true(tracker.candidates.size() == 1, "reg_rst_n before a mask copy left the active set undecided");
+      lead = tracker.lead();
+      record = find_kick(int'(turn + 1), 0, run);
+      if (lead.active.version == old_version) begin
+        kept++;
+        check_turn_mask(run, turn + 1, old_mask, "old set kept");
+        expect_true(record.gain == old_gain && record.version == old_version, "old set kept");
+      end else begin
+        copied++;
+        check_turn_mask(run, turn + 1, new_mask, "new set copied");
+        expect_true(record.gain == set.gain && record.version == lead.active.version, "new set copied");
+      end
+      $display("INFO: reg_rst_n %0.1f clk cycles from the copy edge: %s set", offset,
+               lead.active.version == old_version ? "old" : "new");
+    end
+    $display("INFO: reg_rst_n before a mask copy: %0d copies made, %0d dropped", copied, kept);
+    expect_true(lead_run() == run, "sweep did not stay in one run");
+    expect_true(copied > 0 && kept > 0, "reg_rst_n sweep did not reach both outcomes");
+    note("reg_rst_n before a mask copy");
+    note("all old or all new");
+    report_mask_counts();
+  endtask
+
+  // MASK ACROSS A RELOCK
+
+  // Bunches up to the last one before an end edge keep their mask bit, and
+  // the bunch after it has no kick window. The end edge must fall inside the
+  // last bunch's kick window or the gap after it, where both hold.
+  task automatic check_cut_turn(int run, longint turn, int last, longint last_edge0, int mask, string what);
+    kick_record_t record;
+    longint end_edge;
+    end_edge = tracker.lead().run_end_edge;
+    if (end_edge < last_edge0 + 10 + modes || end_edge >= last_edge0 + SLOT + 10 + modes)
+      fail($sformatf("%s: run ended at clk edge %0d, outside bunch %0d's kick window and gap", what, end_edge, last));
+    for (int b = 0; b <= last; b++) begin
+      record = find_kick(int'(turn), b, run);
+      if (record.edge0 < 0)
+        fail($sformatf("%s: no kick window for bunch %0d of turn %0d", what, b, turn));
+      else if (record.enabled != mask[b])
+        fail($sformatf("%s: bunch %0d of turn %0d took mask bit %0d, expected %0d", what, b, turn,
+             record.enabled, mask[b]));
+    end
+    if (last == BUNCHES - 1)
+      record = find_kick(int'(turn) + 1, 0, run);
+    else
+      record = find_kick(int'(turn), last + 1, run);
+    if (record.edge0 >= 0)
+      fail($sformatf("%s: the bunch after bunch %0d of turn %0d was kicked after the end edge", what, last, turn));
+  endtask
+
+  task automatic expect_marker_error(string what);
+    int data;
+    read_reg(ADDR_STATUS, data);
+    expect_true(data[1] && data[0], $sformatf("%s: STATUS 0x%0h shows no relock", what, data));
+    write_reg(ADDR_STATUS, 'h6);
+  endtask
+
+  task automatic test_mask_relock();
+    int mask;
+    int new_mask;
+    int late_mask;
+    int phase;
+    int run;
+    int old_version;
+    int last;
+    longint relock;
+    longint last_edge0;
+    longint target;
+    longint next_marker;
+    longint first_turn;
+    longint turn;
+    kick_record_t record;
+    int data;
+    bit completed;
+    required = '{"mask model self-check", "slots 0 and 31 masked across a relock", "mask across a relock",
+                 "COMMIT pending at a relock", "old set in the last kick windows", "new set after the relock",
+                 "ENABLE cleared with a mask", "mask in the run after ENABLE", "PHASE written with a mask",
+                 "mask in the run after PHASE"};
+    mask = random_mask();
+    mask[0] = 0;
+    mask[31] = 0;
+    start_mask_run(mask, 600, 12);
+    run = lead_run();
+    phase = tracker.lead().phase;
+    wait_turn_kicked(1);
+    check_turn_mask(run, 1, mask, "mask before the relock");
+
+    // Relock in bunch 31's kick window, which is masked and must finish
+    relock = edge0_of(2, BUNCHES - 1) + 10 + modes + 20;
+    last_edge0 = edge0_of(2, BUNCHES - 1);
+    wait_edge(relock - 400);
+    marker_next = relock;
+    wait_edge(relock);
+    frame_first = relock + phase;
+    expect_marker_error("relock in bunch 31");
+    wait_turn_kicked(0);
+    check_cut_turn(run, 2, BUNCHES - 1, last_edge0, mask, "old run at the relock");
+    expect_true(lead_run() == run + 1, "marker error did not start a new run");
+    run++;
+    check_turn_mask(run, 0, mask, "first turn after the relock");
+    note("slots 0 and 31 masked across a relock");
+    wait_turn_kicked(1);
+    check_turn_mask(run, 1, mask, "second turn after the relock");
+    note("mask across a relock");
+
+    // COMMIT of a new mask and gain waiting in mid-turn when the run relocks.
+    // Bunch 12 finishes on the old set, so its mask bit is made to differ.
+    new_mask = random_mask();
+    new_mask[0] = 1;
+    new_mask[31] = 1;
+    new_mask[12] = !mask[12];
+    old_version = tracker.lead().active.version;
+    load_set(random_set(600, 11));
+    load_mask(new_mask);
+    expect_mask(new_mask, "mask readback before the relock");
+    turn = turn_number(edge_count);
+    if (edge0_of(turn, 12) - 450 < edge_count)
+      turn++;
+    relock = edge0_of(turn, 12) + 10 + modes + 20;
+    last_edge0 = edge0_of(turn, 12);
+    wait_edge(relock - 400);
+    marker_next = relock;
+    fork
+      commit();
+      begin
+        wait_edge(relock);
+        frame_first = relock + phase;
+      end
+    join
+    expect_true(tracker.lead().seen_first < relock - 300 && tracker.lead().copy_edge == relock
+                && all_candidates_copied(COPY_EARLY_RUN, commit_version),
+                $sformatf("COMMIT that reached the core at clk edge %0d was not copied at the relock at edge %0d",
+                          tracker.lead().seen_first, relock));
+    expect_marker_error("relock with a COMMIT pending");
+    note("COMMIT pending at a relock");
+
+    wait_turn_kicked(0);
+    check_cut_turn(run, turn, 12, last_edge0, mask, "old run at the relock");
+    for (int b = 0; b <= 12; b++) begin
+      record = find_kick(int'(turn), b, run);
+      expect_true(record.gain == 12 && record.version == old_version,
+                  $sformatf("bunch %0d before the relock did not keep the old gain and set", b));
+    end
+    note("old set in the last kick windows");
+    run++;
+    expect_true(lead_run() == run, "relock with a COMMIT pending did not start a new run");
+    check_turn_mask(run, 0, new_mask, "first turn after the copy at the relock");
+    for (int b = 0; b < BUNCHES; b++) begin
+      record = find_kick(0, b, run);
+      expect_true(record.gain == 11 && record.version == commit_version,
+                  $sformatf("bunch %0d after the relock did not take the new gain and set", b));
+    end
+    wait_turn_kicked(1);
+    check_turn_mask(run, 1, new_mask, "second turn after the copy at the relock");
+    note("new set after the relock");
+
+    // ENABLE cleared in bunch 31's kick window, slot 31 masked again
+    late_mask = random_mask();
+    late_mask[0] = 0;
+    late_mask[31] = 0;
+    commit_masks('{late_mask}, "mask before ENABLE cleared", first_turn);
+    last_edge0 = edge0_of(first_turn + 1, BUNCHES - 1);
+    target = last_edge0 + 10 + modes + 20;
+    access_at(edge_at(target) - 45.0, 1, ADDR_CONTROL, 0, data, completed);
+    wait_edge(last_edge0 + SLOT + 10 + modes + 40);
+    check_cut_turn(run, first_turn + 1, BUNCHES - 1, last_edge0, late_mask, "ENABLE cleared");
+    note("ENABLE cleared with a mask");
+
+    // A marker close ahead could land with the ENABLE write, so it is let pass first.
+    if (marker_next - edge_count < 200)
+      wait_edge(marker_next + 10);
+    write_reg(ADDR_CONTROL, 1);
+    next_marker = marker_next;
+    frame_first = next_marker + phase;
+    wait_turn_kicked(0);
+    expect_true(lead_run() == run + 1 && tracker.lead().run_first == frame_first, "ENABLE set again did not start a run");
+    run++;
+    check_turn_mask(run, 0, late_mask, "first turn after ENABLE set again");
+    note("mask in the run after ENABLE");
+
+    // PHASE written in the kick window of a kicked bunch of turn 1, away from
+    // the markers
+    last = -1;
+    for (int b = 2; b < BUNCHES - 2 && last < 0; b++) begin
+      target = edge0_of(1, b) + 10 + modes + 20;
+      if (late_mask[b] && turn_position(target + phase) > 300 && turn_position(target + phase) < TURN - 300)
+        last = b;
+    end
+    expect_true(last >= 0, "no kicked bunch away from the markers for the PHASE write");
+    last_edge0 = edge0_of(1, last);
+    target = last_edge0 + 10 + modes + 20;
+    phase = (phase + 611) % TURN;
+    access_at(edge_at(target) - 45.0, 1, ADDR_PHASE, phase, data, completed);
+    wait_edge(last_edge0 + SLOT + 10 + modes + 40);
+    check_cut_turn(run, 1, last, last_edge0, late_mask, "PHASE written");
+    record = find_kick(1, last, run);
+    expect_true(record.nonzero > 0, $sformatf("bunch %0d cut by the PHASE write has no nonzero kick", last));
+    note("PHASE written with a mask");
+
+    next_marker = marker_next;
+    frame_first = next_marker + phase;
+    wait_turn_kicked(0);
+    expect_true(lead_run() == run + 1 && tracker.lead().run_first == frame_first, "PHASE write did not restart the run");
+    run++;
+    check_turn_mask(run, 0, late_mask, "first turn after the PHASE write");
+    note("mask in the run after PHASE");
+    report_mask_counts();
+  endtask
+
   // MAIN
 
   initial begin
@@ -1892,6 +2585,15 @@
       "commit": test_commit();
       "saturation": test_saturation();
       "status": test_status();
+      "mask_single": test_mask_single();
+      "mask_clear": test_mask_clear();
+      "mask_alternate": test_mask_alternate();
+      "mask_walk_one": test_mask_walk(0);
+      "mask_walk_zero": test_mask_walk(1);
+      "mask_commit_last": test_mask_commit_last();
+      "mask_resets": test_mask_resets();
+      "mask_port_reset_sweep": test_mask_port_reset_sweep();
+      "mask_relock": test_mask_relock();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/ibfb_tb_pkg.sv
+++ b/tb/ibfb_tb_pkg.sv
@@ -12,6 +12,8 @@
   localparam int ADDR_PHASE = 'h41;
   localparam int ADDR_GAIN = 'h42;
   localparam int ADDR_COMMIT = 'h43;
+  localparam int ADDR_MASK_LOW = 'h44;
+  localparam int ADDR_MASK_HIGH = 'h45;
   localparam int ADDR_STATUS = 'h48;
   localparam int ADDR_INFO = 'h4F;
 
@@ -32,6 +34,7 @@
     int re[MAX_MODES][TAPS];
     int im[MAX_MODES][TAPS];
     int gain;
+    int mask;
     int version;
   } coef_set_t;
 
@@ -43,6 +46,8 @@
     int depth;
     int gain;
     int version;
+    bit enabled;
+    int nonzero;
   } kick_record_t;
 
   function automatic bit is_core_address(int addr);
@@ -50,6 +55,11 @@
         || addr == ADDR_STATUS || addr == ADDR_INFO;
   endfunction
 
+  function automatic bit is_mask_address(int addr);
+    return addr == ADDR_MASK_LOW || addr == ADDR_MASK_HIGH;
+  endfunction
+
+  // The reset set has zero taps and gain, and every bunch slot unmasked.
   function automatic coef_set_t zero_set();
     coef_set_t set;
     for (int m = 0; m < MAX_MODES; m++)
@@ -58,12 +68,13 @@
         set.im[m][k] = 0;
       end
     set.gain = 0;
+    set.mask = MASK_RESET;
     set.version = 0;
     return set;
   endfunction
 
   function automatic bit same_set(coef_set_t a, coef_set_t b);
-    if (a.gain != b.gain || a.version != b.version)
+    if (a.gain != b.gain || a.mask != b.mask || a.version != b.version)
       return 0;
     for (int m = 0; m < MAX_MODES; m++)
       for (int k = 0; k < TAPS; k++)
@@ -133,6 +144,7 @@
     cplx_t amp[MAX_MODES];
     cplx_t coef[MAX_MODES][TAPS];
     int gain;
+    bit enabled;
     int version_low;
     int version_high;
     bit ready;
@@ -151,6 +163,7 @@
       other.amp = amp;
       other.coef = coef;
       other.gain = gain;
+      other.enabled = enabled;
       other.version_low = version_low;
       other.version_high = version_high;
       other.ready = ready;
@@ -163,6 +176,8 @@
     function bit same(bunch_job other);
       if (edge0 != other.edge0 || depth != other.depth || gain != other.gain || ready != other.ready)
         return 0;
+      if (enabled != other.enabled)
+        return 0;
       if (version_low != other.version_low || version_high != other.version_high)
         return 0;
       for (int m = 0; m < MAX_MODES; m++) begin
@@ -237,6 +252,9 @@
     int run_end_count;
     longint run_end_edge;
     int max_depth_seen;
+    int bunches_enabled;
+    int bunches_masked;
+    int kicks_nonzero;
     int cover_zero[32];
     int cover_negative[32];
     int cover_saturated[32];
@@ -321,6 +339,9 @@
       other.run_end_count = run_end_count;
       other.run_end_edge = run_end_edge;
       other.max_depth_seen = max_depth_seen;
+      other.bunches_enabled = bunches_enabled;
+      other.bunches_masked = bunches_masked;
+      other.kicks_nonzero = kicks_nonzero;
       other.cover_zero = cover_zero;
       other.cover_negative = cover_negative;
       other.cover_saturated = cover_saturated;
@@ -544,7 +565,7 @@
         filtered_amp[m] = '0;
       for (int n = 0; n < SLICES; n++) begin
         job.sums[n] = inverse_sum(modes, filtered_amp, n);
-        job.kicks[n] = kick(job.sums[n], job.gain);
+        job.kicks[n] = masked_kick(job.sums[n], job.gain, job.enabled);
       end
       job.ready = 1;
       if (job.version_low != job.version_high)
@@ -554,6 +575,11 @@
     // Full scale for a sum is 2^24, the largest sum of a single mode.
     function void note_coverage(bunch_job job);
       longint limit;
+      if (!job.enabled) begin
+        bunches_masked++;
+        return;
+      end
+      bunches_enabled++;
       limit = longint'(1 << (KICK_WIDTH - 1)) << job.gain;
       if (job.filtered_saturated)
         cover_filtered++;
@@ -564,6 +590,7 @@
           cover_amplitude_positive++;
       end
       for (int n = 0; n < SLICES; n++) begin
+        kicks_nonzero += job.kicks[n] != 0;
         if (job.sums[n] == 0)
           cover_zero[job.gain]++;
         if (job.sums[n] < 0 && job.sums[n] >= -4)
@@ -586,6 +613,7 @@
       bunch_job job;
       bunch_job keep[$];
       window_t x;
+      int nonzero;
 
       // OPERAND READS
       if (running && n - run_first >= 31) begin
@@ -596,8 +624,10 @@
           job.coef[q - 4][0].re = active.re[q - 4][0];
           job.coef[q - 4][0].im = active.im[q - 4][0];
           job.note_version(active.version);
-          if (q == 4)
+          if (q == 4) begin
             job.gain = active.gain;
+            job.enabled = mask_bit(active.mask, job.bunch);
+          end
           if (q == 3 + modes)
             compute(job);
         end
@@ -683,8 +713,11 @@
       kick_data = 0;
       foreach (jobs[i]) begin
         if (n == jobs[i].edge0 + latency) begin
+          nonzero = 0;
+          foreach (jobs[i].kicks[s])
+            nonzero += jobs[i].kicks[s] != 0;
           kicked.push_back('{jobs[i].edge0, jobs[i].run, jobs[i].turn, jobs[i].bunch,
-                             jobs[i].depth, jobs[i].gain, jobs[i].version_low});
+                             jobs[i].depth, jobs[i].gain, jobs[i].version_low, jobs[i].enabled, nonzero});
           if (kicked.size() > 96)
             void'(kicked.pop_front());
           note_coverage(jobs[i]);

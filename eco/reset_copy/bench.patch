--- a/tb/ibfb_tb.sv
+++ b/tb/ibfb_tb.sv
@@ -345,6 +345,9 @@
   int core_port_edges = 1000;
   int regport_edges = 1000;
   int acks_after_core_reset = 0;
+  int reset_copy_edge = 0;    // reg_clk edge at which the port's copy of rst_n asserts
+  bit reset_copy_open = 0;    // the access in progress may be acknowledged at it
+  int reset_copy_acks = 0;
   int slowest_shadow_ack = 0;
   int slowest_core_ack = 0;
   int slowest_release = 0;
@@ -354,7 +357,12 @@
       tracker.forward_from($realtime, 2, 14);
   end
 
+  // The port's copy of rst_n asserts at the next reg_clk edge, where an
+  // access sampled before rst_n fell may still be acknowledged. Scan mode
+  // bypasses the copy.
   always @(negedge rst_n) begin
+    reset_copy_edge = reg_edge + 1;
+    reset_copy_open = host_active && host_sampled && !host_acked && scan_mode !== 1'b1;
     if (checking && host_active && host_forwarded && tracker != null)
       tracker.core_reset(host_acked);
     else if (checking && tracker != null)
@@ -408,6 +416,7 @@
     int rdata_now;
     int bound;
     int expected;
+    bit at_reset_copy_edge;
 
     if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
       fail($sformatf("register port output unknown at reg_clk edge %0d", reg_edge));
@@ -427,9 +436,10 @@
     end
 
     if (ack_now && !ack_prev) begin
+      at_reset_copy_edge = reset_copy_open && reg_edge == reset_copy_edge;
       if (!host_active || !req_at_edge || host_acked)
         fail($sformatf("reg_ack rose without a request at reg_clk edge %0d", reg_edge));
-      if (!port_ready() || !host_sampled)
+      if ((!port_ready() || !host_sampled) && !at_reset_copy_edge)
         fail($sformatf("reg_ack rose at reg_clk edge %0d while the port or the core is in reset", reg_edge));
       bound = host_forwarded ? 12 : 4;
       if (host_addr != ADDR_COMMIT && reg_edge - host_r0 > bound)
@@ -445,10 +455,13 @@
         slowest_core_ack = last_ack_cycles;
       host_acked = 1;
       host_rdata = rdata_now;
-      if (core_port_edges < 20)
+      if (core_port_edges < 20 && !at_reset_copy_edge)
         acks_after_core_reset++;
+      reset_copy_acks += at_reset_copy_edge;
       if (host_forwarded) begin
-        if (tracker != null)
+        if (tracker != null && at_reset_copy_edge)
+          tracker.acknowledge_finished(reg_edge_time, rdata_now, host_r0_time);
+        else if (tracker != null)
           tracker.acknowledge(reg_edge_time, rdata_now, host_r0_time);
       end else if (host_we)
         shadow_write(host_addr, host_data);
@@ -1044,9 +1057,16 @@
     int functional_edges;
     int scan_edges;
     longint marker_edge;
+    int acks_before;
+    int control_edge_acks;
+    int phase_edge_acks;
+    int read_edge_acks;
+    int shadow_edge_acks;
+    int commit_edge_acks;
     required = '{"rst_n mid-traffic", "DR-6", "access after rst_n", "rst_n across a CONTROL write",
                  "rst_n across a COMMIT", "RC-6", "DR-4 core", "run at once after rst_n",
-                 "rst_n across a PHASE write", "scan bypass of the core reset copy", "access after scan"};
+                 "rst_n across a PHASE write", "rst_n across a PHASE read", "rst_n across a shadow access",
+                 "scan bypass of the core reset copy", "access after scan"};
     bring_up();
     first_set = random_set(600, 12);
     slice_mode = SLICES_BEAM;
@@ -1105,6 +1125,7 @@
     // rst_n swept over every clk cycle of a forwarded CONTROL write.
     repeated = 0;
     dropped = 0;
+    acks_before = reset_copy_acks;
     for (int i = -2; i <= span; i++) begin
       @(negedge reg_clk);
       #2;
@@ -1123,6 +1144,7 @@
       end else
         dropped++;
     end
+    control_edge_acks = reset_copy_acks - acks_before;
     $display("INFO: rst_n across CONTROL writes: %0d forwarded again, %0d acknowledged before the reset",
              repeated, dropped);
     expect_true(repeated > 0 && dropped > 0, "CONTROL sweep did not reach both outcomes");
@@ -1130,19 +1152,22 @@
     note("DR-4 core");
 
     // rst_n swept in quarter clk cycles over a forwarded PHASE write, from its
-    // request to past its acknowledge. A write acknowledged before the reset
-    // is undone by it, and any other is carried out on the reset core.
+    // request to past its acknowledge. A write acknowledged before the reset,
+    // or as the port's copy of rst_n asserts, is undone by it, and any other
+    // is carried out on the reset core.
     start = $realtime;
     write_reg(ADDR_PHASE, 0);
     span = $rtoi(($realtime - start) / (2 * clk_half)) + 2;
     repeated = 0;
     dropped = 0;
+    phase_edge_acks = 0;
     for (int i = 0; i <= 4 * span; i++) begin
       value = 1 + (i * 13) % 1500;
       @(negedge reg_clk);
       #2;
       start = $realtime;
       acknowledged = 0;
+      acks_before = reset_copy_acks;
       fork
         access(1, ADDR_PHASE, value, data, completed, 0, 1);
         begin
@@ -1153,6 +1178,10 @@
           rst_n = 1;
         end
       join
+      if (reset_copy_acks > acks_before) begin
+        acknowledged = 1;
+        phase_edge_acks++;
+      end
       expected = acknowledged ? 0 : value;
       read_reg(ADDR_PHASE, data);
       if (data != expected)
@@ -1168,6 +1197,71 @@
     expect_true(repeated > 0 && dropped > 0, "PHASE sweep did not reach both outcomes");
     note("rst_n across a PHASE write");
 
+    // The same sweep over a PHASE read. A read acknowledged before the reset,
+    // or as the port's copy of rst_n asserts, returns the value from before
+    // it, and any other reads the reset core.
+    repeated = 0;
+    dropped = 0;
+    read_edge_acks = 0;
+    for (int i = 0; i <= 4 * span; i++) begin
+      value = 1 + (i * 13) % 1500;
+      write_reg(ADDR_PHASE, value);
+      @(negedge reg_clk);
+      #2;
+      start = $realtime;
+      acknowledged = 0;
+      acks_before = reset_copy_acks;
+      fork
+        access(0, ADDR_PHASE, 0, data, completed, 0, 1);
+        begin
+          wait_until(safe_time(start + i * clk_half / 2));
+          acknowledged = host_acked;
+          rst_n = 0;
+          #100;
+          rst_n = 1;
+        end
+      join
+      if (reset_copy_acks > acks_before) begin
+        acknowledged = 1;
+        read_edge_acks++;
+      end
+      expected = acknowledged ? value : 0;
+      if (data != expected)
+        fail($sformatf("PHASE read returned %0d with rst_n at %0.3f ns into it, expected %0d",
+             data, i * clk_half / 2, expected));
+      if (acknowledged)
+        dropped++;
+      else
+        repeated++;
+    end
+    $display("INFO: rst_n across PHASE reads: %0d served after the reset, %0d acknowledged before it",
+             repeated, dropped);
+    expect_true(repeated > 0 && dropped > 0, "PHASE read sweep did not reach both outcomes");
+    note("rst_n across a PHASE read");
+
+    // rst_n swept in quarter reg_clk cycles over GAIN writes and reads, from
+    // their request to past their acknowledge.
+    shadow_edge_acks = 0;
+    for (int i = 0; i < 26; i++) begin
+      value = (i / 2 * 7 + 3) % 32;
+      @(negedge reg_clk);
+      #2;
+      start = $realtime;
+      acks_before = reset_copy_acks;
+      fork
+        access(i % 2 == 0, ADDR_GAIN, value, data, completed, 0, 1);
+        begin
+          wait_until(safe_time(start + (i / 2) * REG_PERIOD / 4));
+          rst_n = 0;
+          #100;
+          rst_n = 1;
+        end
+      join
+      shadow_edge_acks += reset_copy_acks - acks_before;
+      expect_reg(ADDR_GAIN, value, "GAIN after an access across rst_n");
+    end
+    note("rst_n across a shadow access");
+
     // rst_n swept over every clk cycle of a COMMIT, checked through the first
     // bunch of a fresh run.
     stop_markers();
@@ -1175,6 +1269,7 @@
     load_set(second_set);
     repeated = 0;
     dropped = 0;
+    acks_before = reset_copy_acks;
     for (int i = -2; i <= span; i++) begin
       @(negedge reg_clk);
       #2;
@@ -1198,10 +1293,13 @@
       expect_true(kicked(lead_run(), 0, 0), "first bunch after a COMMIT sweep step gave no kick");
       write_reg(ADDR_CONTROL, 0);
     end
+    commit_edge_acks = reset_copy_acks - acks_before;
     $display("INFO: rst_n across COMMITs: %0d copied after the reset, %0d acknowledged before it",
              repeated, dropped);
     expect_true(repeated > 0 && dropped > 0, "COMMIT sweep did not reach both outcomes");
     note("rst_n across a COMMIT");
+    $display("INFO: acknowledged as the copy of rst_n asserts: %0d CONTROL, %0d PHASE, %0d COMMIT writes, %0d PHASE reads, %0d GAIN",
+             control_edge_acks, phase_edge_acks, commit_edge_acks, read_edge_acks, shadow_edge_acks);
 
     // RC-6: the host holds reg_req high after the acknowledge.
     fork
--- a/tb/ibfb_tb_pkg.sv
+++ b/tb/ibfb_tb_pkg.sv
@@ -741,6 +741,7 @@
     int modes;
     realtime reg_period;
     core_model candidates[$];
+    core_model finished[$];   // histories that had finished the access when rst_n fell
     slice_store slices;
     realtime edge_time[RING];
     int largest_set;
@@ -870,9 +871,14 @@
     endfunction
 
     // An access acknowledged before rst_n is not repeated. Any other is
-    // forwarded again once the core leaves reset.
+    // forwarded again once the core leaves reset, unless the port still
+    // acknowledges it at the edge at which its copy of rst_n asserts.
     function void core_reset(bit acknowledged);
       core_model first;
+      finished.delete();
+      foreach (candidates[i])
+        if (access_open && !acknowledged && candidates[i].pend == PEND_DONE)
+          finished.push_back(candidates[i].clone());
       first = candidates[0];
       first.reset();
       candidates.delete();
@@ -887,6 +893,30 @@
       end
     endfunction
 
+    // An acknowledge at the edge at which the port's copy of rst_n asserts
+    // must fit a history that finished the access before rst_n, early enough
+    // for the core acknowledge to have crossed two reg_clk flops by then
+    // (give or take one clk edge). The access is then closed, not repeated.
+    function void acknowledge_finished(realtime t_ack, int rdata, realtime t_request);
+      core_model current[$];
+      core_model early[$];
+      foreach (finished[i])
+        if (time_of(finished[i].done_first - 1) < t_ack - 2 * reg_period)
+          early.push_back(finished[i]);
+      if (early.size() == 0) begin
+        fail($sformatf("access 0x%02h acknowledged at %0.3f ns as the port's copy of rst_n asserts, unfinished at rst_n",
+             access_addr, t_ack));
+        return;
+      end
+      current = candidates;
+      candidates = early;
+      access_open = 1;
+      acknowledge(t_ack, rdata, t_request);
+      candidates = current;
+      finished.delete();
+      close_access();
+    endfunction
+
     function void close_access();
       foreach (candidates[i])
         candidates[i].pend = PEND_NONE;

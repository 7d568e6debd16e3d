--- a/rtl/vru_resync_sequencer.sv
+++ b/rtl/vru_resync_sequencer.sv
@@ -272,6 +272,42 @@
     end
   end
 
+  // Core b, the majority core after a in rotation, holds R only when its
+  // open interval holds as many records as a's. Each open interval holds
+  // zero to four records at a decision, so the low two bits of the counts
+  // decide for every pair but zero against four, which only a core that
+  // missed all four cycles of an I/O close can show. A core without R keeps
+  // its newest record and takes no undo.
+  logic [1:0]        core_b;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [PTR_W-1:0]  b_count;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic              b_count_differs;
+  logic [2:0]        keep_newest;
+  logic [2:0]        may_drop;
+
+  assign core_b  = (core_a == 2'd2) ? 2'd0 : ((core_a == 2'd1) ? 2'd2 : 2'd1);
+  assign b_count = pick_pointer(count, core_b);
+
+  // The compare is registered for the undo and once more, with core b's
+  // decode, for the drops, because it is too slow to sit ahead of the port
+  // gates and the log state loads. Its inputs hold from the cycle after the
+  // decision to the end of the recovery, so the registers are current from
+  // the first and the second issue cycle on, and the undo reads them first
+  // in the first. They need no reset.
+  always_ff @(posedge clk) begin
+    b_count_differs <= b_count[1:0] != a_count[1:0];
+    for (int k = 0; k < 3; k++) begin
+      may_drop[k] <= !keep_newest[k];
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      keep_newest[k] = b_count_differs && (core_b == 2'(k));
+    end
+  end
+
   // The dropped register record is undone on the majority ports in the first
   // issue cycle, from a flag registered here, so that the choice of the
   // reference core stays off the shadow register and restore port inputs.
@@ -574,8 +610,8 @@
         end
       endcase
 
-      // Undo of the dropped record on both majority cores
-      if (undo_newest && core_m != 2'(p)) begin
+      // Undo of R on each majority core that holds it
+      if (undo_newest && core_m != 2'(p) && !keep_newest[p]) begin
         shadow_write_en[p]   = 1'b1;
         shadow_write_addr[p] = last_rd[p];
         shadow_write_data[p] = last_old[p];
@@ -621,7 +657,7 @@
       direct[p]      = output_free[p] && (queue_count[p] == '0) && command_valid[p];
       push[p]        = command_valid[p] && !direct[p];
 
-      undo_last_load[p] = undo_newest && (core_m != 2'(p));
+      undo_last_load[p] = undo_newest && (core_m != 2'(p)) && !keep_newest[p];
 
       single[p].op   = undo_last_load[p] ? OP_REGISTER : OP_SET_PC;
       single[p].addr = undo_last_load[p] ? {27'd0, last_rd[p]} : restart_pc;
@@ -706,7 +742,7 @@
   // ==========================================================================
 
   // After a resync the minority takes the reference majority's state and
-  // both majority cores drop their newest record if it is re-executed.
+  // each majority core that holds R drops it when it is re-executed.
   // After a rollback every log is empty at its checkpoint.
   always_comb begin
     for (int k = 0; k < 3; k++) begin
@@ -715,11 +751,13 @@
       logic [PTR_W-1:0] source_close_index;
       logic [PTR_W-1:0] source_count;
       logic [PTR_W-1:0] new_head;
+      logic             drop_own;
       from_reference     = mode_minority && core_m == 2'(k);
       source_head        = from_reference ? a_head : head[k];
       source_close_index = from_reference ? a_close_index : close_index[k];
       source_count       = from_reference ? a_count : count[k];
-      new_head           = source_head - PTR_W'(drop_last);
+      drop_own           = drop_last && may_drop[k];
+      new_head           = source_head - PTR_W'(drop_own);
 
       load_en[k]           = finished;
       load_start_closed[k] = from_reference ? a_start_closed : start_closed[k];
@@ -744,7 +782,7 @@
         load_head[k]        = new_head;
         load_close_index[k] = source_close_index;
         load_checkpoint[k]  = source_close_index;
-        load_count[k]       = source_count - PTR_W'(drop_last);
+        load_count[k]       = source_count - PTR_W'(drop_own);
       end
     end
   end
--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -334,6 +334,11 @@
   // Escalated-rollback flag of respin (b), checked by its own monitor
   bit           respin_b        = 0;
 
+  // With respin (c) a dropped record leaves a majority lane only when that
+  // lane's open interval is as long as the reference majority's
+  bit           respin_c        = 0;
+  bit           drops_newest [3];
+
   function automatic void model_reset();
     reference.reset();
     history.delete();
@@ -786,9 +791,11 @@
 
     newest         = lanes[majority].newest();
     resync_dropped = lanes[majority].size() != 0 && record_dropped(newest);
+    for (int k = 0; k < 3; k++)
+      drops_newest[k] = resync_dropped && (k == minority || !respin_c || counts[k] == counts[majority]);
     if (resync_dropped && record_type(newest) == 1)
       for (int k = 0; k < 3; k++)
-        if (k != minority)
+        if (k != minority && drops_newest[k])
           lanes[k].expect_command(1, {27'h0, lanes[k].last.rd}, lanes[k].last.old);
     lanes[minority].expect_undo(lanes[minority]);
     lanes[minority].expect_redo(lanes[majority], resync_dropped);
@@ -828,13 +835,13 @@
     in_closed = lanes[majority].size() == lanes[majority].closed;
     if (resync_dropped && record_type(lanes[majority].last) == 1)
       for (int k = 0; k < 3; k++)
-        if (k != minority)
+        if (k != minority && drops_newest[k])
           lanes[k].undo_last();
     lanes[minority].copy_from(lanes[majority]);
     for (int k = 0; k < 3; k++) begin
-      if (resync_dropped)
+      if (drops_newest[k])
         lanes[k].drop_newest();
-      if (resync_dropped && in_closed)
+      if (drops_newest[k] && in_closed)
         lanes[k].closed = lanes[k].size();
       lanes[k].advance();
     end
@@ -853,7 +860,7 @@
       lanes[minority].shadow_known = 0;
       if (resync_dropped && record_type(lanes[majority].last) == 1)
         for (int k = 0; k < 3; k++)
-          if (k != minority)
+          if (k != minority && drops_newest[k])
             lanes[k].undo_last();
     end
     note($sformatf("recovery started at cycle %0d ran past its bound", decision_cycle));
@@ -973,6 +980,12 @@
             taken.op   = op;
             taken.addr = address;
             taken.data = data;
+            if (respin_c && recovery_kind == KIND_MINORITY && resync_dropped && k != minority && !drops_newest[k]
+                && op != 4'd3)
+              fail($sformatf("port %0d took %0d %08x %08x in a resync that drops core %0d's newest record, %s",
+                             k, op, address, data, majority,
+                             $sformatf("with core %0d's open interval at %0d records against %0d", k, counts[k],
+                                       counts[majority])));
             problem    = lanes[k].take(taken);
             if (problem != "")
               fail($sformatf("port %0d %s", k, problem));
@@ -1151,15 +1164,19 @@
     if (recovery_kind == KIND_MINORITY) begin
       if (dropped && in_closed) begin
         open_start = position;
-        set_counts(0);
-        for (int k = 0; k < 3; k++)
+        for (int k = 0; k < 3; k++) begin
+          if (!respin_c || drops_newest[k])
+            counts[k] = 0;
           crc[k] = CRC_INIT;
+        end
+        count = (counts[0] > counts[1]) ? counts[0] : counts[1];
+        count = (counts[2] > count) ? counts[2] : count;
       end else begin
         // Every lane takes the reference majority's running signature. The
         // minority takes its count too, and a majority lane keeps its own.
         counts[minority] = counts[majority];
         for (int k = 0; k < 3; k++)
-          counts[k] = dropped ? counts[k] - 1 : counts[k];
+          counts[k] = (dropped && (!respin_c || drops_newest[k])) ? counts[k] - 1 : counts[k];
         count = (counts[0] > counts[1]) ? counts[0] : counts[1];
         count = (counts[2] > count) ? counts[2] : count;
         signature[0] = dropped ? crc_prev[majority] : crc[majority];
--- a/tb/vru_tb_respin.svh
+++ b/tb/vru_tb_respin.svh
@@ -30,6 +30,7 @@
 bit     status_value   = 0;
 
 initial respin_b = $test$plusargs("respin_b");
+initial respin_c = $test$plusargs("respin_c");
 
 // Rollback starts, from the bench's own count
 always @(negedge clk) begin
@@ -179,6 +180,9 @@
     "held_positions": test_held_positions();
     "flag_table":     test_flag_table();
     "flag_resets":    test_flag_resets();
+    "lag_records":    test_lag_records();
+    "lag_empty":      test_lag_empty();
+    "idle_majority":  test_idle_majority();
     default:          fail($sformatf("unknown respin test %s", name));
   endcase
   if (respin_b)
@@ -503,3 +507,225 @@
   end
   checkpoint("clear-on-read flag across resets");
 endtask
+
+// ============================================================================
+// Dropped record with a majority core behind the reference (respin (c))
+// ============================================================================
+
+// A core behind the reference majority has not presented the dropped record,
+// so it takes no restore command before its set-PC and keeps its own count
+task automatic expect_kept_lane(input int b, input string label);
+  if (port_commands[b] != 0)
+    fail($sformatf("%s: core %0d, behind the reference, took %0d restore commands before its set-PC, expected none",
+                   label, b, port_commands[b]));
+  hold_valid(1);
+  tick(4);
+  expect_registers(label);
+  expect_lane_occupancy(label);
+endtask
+
+// The records presented next, without a branch: the record that closes the
+// interval and the records after it each write their own register, and the
+// last is a call
+task automatic patch_open_records(input int records, input int first_register);
+  for (int tries = 0; tries < 8; tries++) begin
+    if (code_index(reference.pc) + records + 1 < CODE_WORDS - 1) begin
+      for (int i = 0; i < records; i++) begin
+        patch[reference.pc + 4 * i]       = KIND_ALU;
+        write_patch[reference.pc + 4 * i] = 5'(first_register + i);
+      end
+      patch[reference.pc + 4 * records] = KIND_CALL;
+      return;
+    end
+    tick();
+  end
+endtask
+
+// Minority resync of core m after a count close. Cores a and m accept the
+// given number of records in cycles 1 to 3, the last of them a call, and
+// core b misses the cycle numbered gap, so it lacks the call when the vote
+// resolves. The closing record and the records ahead of the call each write
+// a register.
+task automatic behind_at_drop(input int m, input int records, input int gap, input string label);
+  int          b;
+  logic [31:0] call_pc;
+  b = (m + 2) % 3;
+  wait_count(6);
+  inject(m, FIELD_RESULT, 5 + m);
+  wait_count(length_open - 1);
+  controls[b].lagging = 1;
+  controls[b].mark_diverged();
+  patch_open_records(records, 19 + 3 * m);
+  call_pc = reference.pc + 4 * records;
+  tick();
+  for (int cycle_index = 1; cycle_index <= 3; cycle_index++) begin
+    for (int k = 0; k < 3; k++)
+      controls[k].hold_valid_low = cycle_index > records || (k == b && cycle_index == gap);
+    tick();
+  end
+  hold_valid(1);
+  if (counts[b] != records - 1 || counts[(m + 1) % 3] != records)
+    fail($sformatf("%s: open intervals of %0d and %0d records, expected %0d and %0d", label, counts[b],
+                   counts[(m + 1) % 3], records - 1, records));
+  wait_recovery();
+  if (setpc_address != call_pc)
+    fail($sformatf("%s: restart at %08x, expected the dropped call at %08x", label, setpc_address, call_pc));
+  expect_kept_lane(b, label);
+endtask
+
+// Core b alone presents the record at the interval length, so the close
+// comes from its own count, and the second strike gives a full rollback
+// whose walk on port b covers every record that b kept
+task automatic close_alone(input int b, input string label);
+  hold_valid(0);
+  wait_count(length_open - 1);
+  step_alone(b, KIND_ALU);
+
+  // A failed vote stalls every core from cycle 4 of its close
+  repeat (3) @(posedge clk);
+  @(negedge clk);
+  if (ret_stall !== 3'b111)
+    fail($sformatf("%s: core %0d alone at the interval length closed nothing (stalls %b in cycle 4)", label, b,
+                   ret_stall));
+  wait_recovery();
+  tick(4);
+  hold_valid(0);
+  expect_unanimous(label);
+endtask
+
+task automatic test_lag_records();
+  respin_c      = 1;
+  io_store_rate = 0;
+  set_latencies(0, 2, 1);
+  set_interval(32);
+  tick(40);
+
+  for (int m = 0; m < 3; m++) begin
+    string label;
+    label = $sformatf("core %0d one record behind at a dropped call, minority %0d", (m + 2) % 3, m);
+    behind_at_drop(m, 3 - m % 2, 1 + m, label);
+    close_alone((m + 2) % 3, label);
+  end
+  expect_totals(3, 3, "cores behind at a dropped call");
+  checkpoint("cores behind at a dropped call");
+endtask
+
+// A core behind the reference with an empty open interval. In variant 0 it
+// restarts with the others, and in variant 1 it stays idle until the vote
+// after the resync finds it.
+task automatic test_lag_empty();
+  int    b;
+  int    votes;
+  int    aborts;
+  string label;
+
+  respin_c      = 1;
+  io_store_rate = 0;
+  set_latencies(1, 0, 2);
+  set_interval(32);
+  tick(40);
+
+  for (int variant = 0; variant < 2; variant++) begin
+    b     = (variant + 2) % 3;
+    label = $sformatf("core %0d without records at a dropped call, variant %0d", b, variant);
+    behind_at_drop(variant, 1, 1, label);
+
+    if (variant == 0) begin
+      votes = votes_model;
+      release_one();
+      tick(8);
+      expect_occupancy(1, $sformatf("%s, one record after the restart", label));
+      apb_expect(REG_VOTES, votes, 32'hFFFF_FFFF, $sformatf("VOTES %s, one record after the restart", label));
+      close_alone(b, label);
+    end else begin
+      aborts = aborts_model;
+      controls[b].lagging = 1;
+      controls[b].mark_diverged();
+      for (int k = 0; k < 3; k++)
+        controls[k].hold_valid_low = k == b;
+      wait_recovery_start();
+      hold_valid(1);
+      wait_recovery();
+      if (aborts_model != aborts || reset_expected)
+        fail($sformatf("%s: the full rollback that found core %0d ran past its bound", label, b));
+      if (reset_expected) begin
+        tick(20);
+        pulse_rst_n(8);
+        continue;
+      end
+      hold_valid(0);
+      expect_unanimous(label);
+      expect_totals(2, 2, label);
+    end
+  end
+  checkpoint("cores without records at a dropped call");
+endtask
+
+// DR-16: core 1 takes core 2's newest record at its own resync and then
+// idles. Core 2 alone closes the copied open interval with a record that
+// shows io high (a unanimous vote) and runs the next interval alone. Core 0
+// presents a call after that close, so core 1 sits in the majority, behind
+// core 0, when the call is dropped.
+task automatic test_idle_majority();
+  logic [4:0]  targets [3];
+  logic [31:0] call_pc;
+  int          votes;
+  string       label;
+
+  respin_c      = 1;
+  io_store_rate = 0;
+  set_latencies(0, 1, 2);
+  set_interval(32);
+  tick(40);
+
+  // Resync of core 1, whose reference ends on a kept register write
+  wait_count(6);
+  inject(1, FIELD_RESULT, 9);
+  wait_count(length_open - 1);
+  tick(2);
+  targets = '{5'd22, 5'd0, 5'd0};
+  patch_writes(targets, 1);
+  call_pc        = reference.pc + 4;
+  patch[call_pc] = KIND_CALL;
+  tick();
+  hold_valid(1);
+  wait_recovery();
+  if (setpc_address != call_pc)
+    fail($sformatf("resync of core 1 restarted at %08x, expected %08x after its kept newest record", setpc_address,
+                   call_pc));
+
+  // Core 2 alone closes the copied interval. Respin (a) holds its record
+  // until that vote, so the vote may already be over when it is accepted.
+  for (int k = 1; k < 3; k++) begin
+    controls[k].lagging = 1;
+    controls[k].mark_diverged();
+  end
+  votes = votes_model;
+  controls[2].hold_valid_low = 0;
+  inject(2, FIELD_IO, 0);
+  if (votes_model == votes)
+    wait_vote();
+  if (votes_model != votes + 1 || strikes != 0)
+    fail("the vote on the copied interval, closed by core 2 alone, was not unanimous");
+
+  // Core 2 runs a whole interval alone, and core 0 presents the call after its close
+  wait_count(length_open - 1);
+  tick();
+  controls[2].hold_valid_low = 1;
+  controls[0].hold_valid_low = 0;
+  tick();
+  controls[0].hold_valid_low = 1;
+  if (counts[0] != 1 || counts[1] != 0)
+    fail($sformatf("open intervals of cores 0 and 1 hold %0d and %0d records, expected 1 and 0", counts[0],
+                   counts[1]));
+  label = "core 1 idle in the majority at a dropped call";
+  wait_recovery();
+  if (setpc_address != call_pc)
+    fail($sformatf("%s: restart at %08x, expected the call at %08x", label, setpc_address, call_pc));
+  expect_kept_lane(1, label);
+  hold_valid(0);
+  expect_unanimous(label);
+  expect_totals(2, 0, label);
+  tick(100);
+  checkpoint(label);
+endtask

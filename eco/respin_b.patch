--- a/rtl/vru_apb_regs.sv
+++ b/rtl/vru_apb_regs.sv
@@ -166,7 +166,6 @@
             apb_pready   <= 1'b1;
             apb_pslverr  <= held_error;
             apb_prdata   <= held_rdata;
-            done         <= 1'b1;
             bridge_state <= RELEASE;
           end else if (!core_running) begin
             apb_pready   <= 1'b1;
@@ -176,7 +175,12 @@
         end
 
         // RELEASE
+        // done rises at the edge at which the master takes apb_pready, so a
+        // presetn before that edge leaves no completion behind.
         default: begin
+          if (apb_pready) begin
+            done <= 1'b1;
+          end
           if (!acknowledge_seen) begin
             done         <= 1'b0;
             bridge_state <= IDLE;
@@ -361,11 +365,39 @@
     end
   end
 
+  // Escalated-rollback flag
+  // A completion clears the flag only while the second flop records that the
+  // last access performed was a STATUS read that returned the flag as 1, so
+  // an event after that read's sample survives it. Both flops reset
+  // synchronously, because the spare flops that build them have no reset pin.
+  logic status_read;
+  logic rollback_flag;
+  logic flag_reported;
+
+  assign status_read = ~held_write & (held_address == ADDR_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rollback_flag <= 1'b0;
+      flag_reported <= 1'b0;
+    end else if (ev_rollback_start) begin
+      rollback_flag <= 1'b1;
+      flag_reported <= 1'b0;
+    end else begin
+      if (read_complete && flag_reported) begin
+        rollback_flag <= 1'b0;
+      end
+      if (access) begin
+        flag_reported <= status_read & rollback_flag;
+      end
+    end
+  end
+
   // Read data
   assign status = {
     22'd0,
     st_aborted,
-    1'b0,
+    rollback_flag,
     st_last_minority,
     st_strikes,
     st_reset_req,
--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -316,6 +316,9 @@
   longint       io_accept_cycle = -1;
   logic [31:0]  io_pc           = 32'h0;
 
+  // Escalated-rollback flag of respin (b), checked by its own monitor
+  bit           respin_b        = 0;
+
   function automatic void model_reset();
     reference.reset();
     history.delete();
@@ -1302,6 +1305,8 @@
 
   task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
+    if (respin_b && address[11:2] == REG_STATUS[11:2])
+      mask[8] = 1'b0;
     apb_do(0, address, 32'h0);
     if (apb_done && apb_error)
       fail($sformatf("APB read of %03x answered pslverr", address));
@@ -1558,6 +1563,7 @@
   // ==========================================================================
 
   `include "vru_tb_tests.svh"
+  `include "vru_tb_respin.svh"
 
   typedef enum int {
     PART_NONE,
@@ -1703,6 +1709,7 @@
       running = part_of(parts[i]);
       wait (running == PART_NONE);
     end
+    respin_tests();
     finish_run();
   end
 
--- a/tb/vru_tb_tests.svh
+++ b/tb/vru_tb_tests.svh
@@ -371,7 +371,7 @@
   set_interval(32);
   wait_count(60);
   patch_next(KIND_IO_STORE);
-  tick(2);
+  tick(respin_a ? 6 : 2);
   wait_count(length_open - 1);
   tick(2);
   patch_next(KIND_IO_STORE);
@@ -414,7 +414,12 @@
   inject(1, FIELD_RESULT, 8);
   wait_recovery();
   expect_unanimous("escalation after an I/O store");
-  expect_totals(1, 2, "escalation after an I/O store");
+  // A held store closes its own interval behind the resync, whose
+  // unanimous vote clears the strike
+  if (respin_a)
+    expect_totals(2, 1, "second disagreement after a held I/O store");
+  else
+    expect_totals(1, 2, "escalation after an I/O store");
   checkpoint("escalation of an I/O-opened interval");
 endtask
 
@@ -547,7 +552,8 @@
   for (int variant = 0; variant < 4; variant++) begin
     minority_core = (variant + 1) % 3;
     wait_count(variant == 3 ? length_open - 1 : 30 + 10 * variant);
-    if (variant == 2)
+    // A held I/O store waits for the core behind, so respin (a) leaves no lag
+    if (variant == 2 && !respin_a)
       patch_next(KIND_IO_STORE);
     controls[minority_core].lagging = 1;
     controls[minority_core].mark_diverged();

--- a/rtl/vru_stall_control.sv
+++ b/rtl/vru_stall_control.sv
@@ -53,6 +53,9 @@
   // reads its own flag flops, which keeps synthesis from merging the two.
   logic stall_accept;
   logic go;
+  logic [2:0] io_guard;
+
+  assign io_guard = not_empty | {3{pending}};
 
   vru_stall_gate u_pin_gate (
     .ret_valid    (ret_valid),
@@ -61,6 +64,7 @@
     .restart_wait (pin_restart_wait),
     .limit_armed  (pin_limit_armed),
     .store_armed  (pin_store_armed),
+    .io_guard     (io_guard),
     .stall        (stall)
   );
 
@@ -71,6 +75,7 @@
     .restart_wait (restart_wait),
     .limit_armed  (limit_armed),
     .store_armed  (store_armed),
+    .io_guard     (io_guard),
     .stall        (stall_accept)
   );
 
--- a/rtl/vru_stall_gate.sv
+++ b/rtl/vru_stall_gate.sv
@@ -10,6 +10,7 @@
   input  logic       restart_wait,
   input  logic [2:0] limit_armed,
   input  logic [2:0] store_armed,
+  input  logic [2:0] io_guard,
   output logic       stall
 );
 
@@ -26,6 +27,11 @@
   // Restart until all three cores present a record
   assign restart_held = restart_wait & ~(ret_valid[0] & ret_valid[1] & ret_valid[2]);
 
-  assign stall = hold | restart_held | (|closing_held);
+  // I/O store held until the records ahead of it are agreed
+  logic [2:0] io_held;
+
+  assign io_held = ret_valid & ret_io & io_guard;
+
+  assign stall = hold | restart_held | (|closing_held) | (|io_held);
 
 endmodule

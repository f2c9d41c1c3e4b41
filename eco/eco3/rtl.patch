diff -ru a/rtl/fde_registers.sv b/rtl/fde_registers.sv
--- a/rtl/fde_registers.sv
+++ b/rtl/fde_registers.sv
@@ -139,17 +139,19 @@
   assign status_received = status_request_sync & ~status_ack;
   assign refresh_received = status_received & status_hold[19];
 
-  always_ff @(posedge clk_reg) begin
-    if (reset_reg) begin
-      status_ack <= 1'b0;
+  // The acknowledge is held high through the reset and until the restarted
+  // request synchronizer has sampled the far side twice, and then follows the
+  // request. A transfer left open across the reset is thus acknowledged and
+  // dropped, since its data may predate the reset, and the compute side starts
+  // the next one only once it has seen the acknowledge fall.
+  always_ff @(posedge clk_reg)
+    status_ack <= reset_reg | ~settled[1] | status_request_sync;
+
+  always_ff @(posedge clk_reg)
+    if (reset_reg)
       status <= 24'd0;
-    end else if (status_received) begin
-      status_ack <= 1'b1;
+    else if (status_received)
       status <= {status_hold[24:20], status_hold[18:0]};
-    end else if (~status_request_sync) begin
-      status_ack <= 1'b0;
-    end
-  end
 
   // compute side of the crossing
   fde_register_crossing u_crossing (

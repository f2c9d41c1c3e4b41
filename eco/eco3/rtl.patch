diff -ru a/rtl/fde_registers.sv b/rtl/fde_registers.sv
--- a/rtl/fde_registers.sv
+++ b/rtl/fde_registers.sv
@@ -139,9 +139,12 @@
   assign status_received = status_request_sync & ~status_ack;
   assign refresh_received = status_received & status_hold[19];
 
+  // The register reset raises the acknowledge, so that the compute side drops
+  // a transfer left open across the reset instead of having its data, which may
+  // predate the reset, taken once the reset ends.
   always_ff @(posedge clk_reg) begin
     if (reset_reg) begin
-      status_ack <= 1'b0;
+      status_ack <= 1'b1;
       status <= 24'd0;
     end else if (status_received) begin
       status_ack <= 1'b1;

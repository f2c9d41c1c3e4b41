diff -ru a/rtl/fde.sv b/rtl/fde.sv
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -73,6 +73,9 @@
   logic        swap_pending;
   logic [15:0] solve_count;
   logic [3:0]  solve_order;
+  logic        decoder_stall;
+
+  assign decoder_stall = dec_valid & ~dec_ready;
 
   fde_registers u_registers (
     .clk             (clk),
@@ -93,7 +96,8 @@
     .solve_running   (solve_running),
     .swap_pending    (swap_pending),
     .solve_count     (solve_count),
-    .solve_order     (solve_order)
+    .solve_order     (solve_order),
+    .decoder_stall   (decoder_stall)
   );
 
   // feedforward path
diff -ru a/rtl/fde_register_crossing.sv b/rtl/fde_register_crossing.sv
--- a/rtl/fde_register_crossing.sv
+++ b/rtl/fde_register_crossing.sv
@@ -2,10 +2,10 @@
   input  logic        clk,
   input  logic        reset,
   input  logic        settings_request,
-  input  logic [33:0] settings_hold,
+  input  logic [34:0] settings_hold,
   output logic        settings_ack,
   output logic        status_request,
-  output logic [23:0] status_hold,
+  output logic [24:0] status_hold,
   input  logic        status_ack,
   output logic        settings_valid,
   output logic        modulation,
@@ -15,7 +15,8 @@
   input  logic        solve_running,
   input  logic        swap_pending,
   input  logic [15:0] solve_count,
-  input  logic [3:0]  solve_order
+  input  logic [3:0]  solve_order,
+  input  logic        decoder_stall
 );
 
   logic settings_request_sync;
@@ -58,6 +59,17 @@
     end
   end
 
+  // stall flag
+  // A stall in the cycle that the clear arrives is kept, since it comes after
+  // the clear.
+  logic decoder_stalled;
+
+  always_ff @(posedge clk)
+    if (reset)
+      decoder_stalled <= 1'b0;
+    else
+      decoder_stalled <= (decoder_stalled & ~(settings_received & settings_hold[34])) | decoder_stall;
+
   // status sender
   // No request is raised until the restarted acknowledge synchronizer has
   // sampled the far side twice. An acknowledge left over from a handshake cut
@@ -71,7 +83,8 @@
 
   assign status_now = {solve_count, swap_pending, solve_running, active_tag};
   assign launch = ~status_request & ~status_ack_sync & settled[1]
-                & (refresh_due | status_due | (status_now != status_hold[18:0]) | (solve_order != status_hold[23:20]));
+                & (refresh_due | status_due | (status_now != status_hold[18:0]) | (solve_order != status_hold[23:20])
+                   | (decoder_stalled != status_hold[24]));
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -92,6 +105,6 @@
 
   always_ff @(posedge clk)
     if (launch)
-      status_hold <= {solve_order, refresh_due, status_now};
+      status_hold <= {decoder_stalled, solve_order, refresh_due, status_now};
 
 endmodule
diff -ru a/rtl/fde_registers.sv b/rtl/fde_registers.sv
--- a/rtl/fde_registers.sv
+++ b/rtl/fde_registers.sv
@@ -17,7 +17,8 @@
   input  logic        solve_running,
   input  logic        swap_pending,
   input  logic [15:0] solve_count,
-  input  logic [3:0]  solve_order
+  input  logic [3:0]  solve_order,
+  input  logic        decoder_stall
 );
 
   localparam logic [3:0] CONTROL = 4'h0;
@@ -25,10 +26,10 @@
   localparam logic [3:0] STATUS = 4'h2;
 
   logic        settings_request;
-  logic [33:0] settings_hold;
+  logic [34:0] settings_hold;
   logic        settings_ack;
   logic        status_request;
-  logic [23:0] status_hold;
+  logic [24:0] status_hold;
   logic        status_ack;
 
   // register file
@@ -39,7 +40,7 @@
   logic [1:0]  control_next;
   logic [31:0] noise;
   logic [31:0] noise_next;
-  logic [22:0] status;
+  logic [23:0] status;
   logic [31:0] read_value;
 
   assign access = reg_req & ~reg_ack;
@@ -52,7 +53,7 @@
     case (reg_addr)
       CONTROL:        read_value = {30'd0, control_next};
       NOISE_VARIANCE: read_value = noise_next;
-      STATUS:         read_value = {status[18:3], 8'd0, status[22:19], 1'b0, status[2:0]};
+      STATUS:         read_value = {status[18:3], 8'd0, status[22:19], status[23], status[2:0]};
       default:        read_value = 32'd0;
     endcase
   end
@@ -109,9 +110,20 @@
     end
   end
 
+  // The clear of the stall flag is a request that only a launch takes, so
+  // that merged writes never lose it. The register reset raises it as well,
+  // because the compute side keeps the flag through that reset.
+  logic stall_clear_request;
+
+  always_ff @(posedge clk_reg)
+    if (reset_reg)
+      stall_clear_request <= 1'b1;
+    else
+      stall_clear_request <= (stall_clear_request & ~launch) | (control_write & reg_wdata[2]);
+
   always_ff @(posedge clk_reg)
     if (launch)
-      settings_hold <= {noise, control};
+      settings_hold <= {stall_clear_request, noise, control};
 
   // status receiver
   logic status_request_sync;
@@ -130,10 +142,10 @@
   always_ff @(posedge clk_reg) begin
     if (reset_reg) begin
       status_ack <= 1'b0;
-      status <= 23'd0;
+      status <= 24'd0;
     end else if (status_received) begin
       status_ack <= 1'b1;
-      status <= {status_hold[23:20], status_hold[18:0]};
+      status <= {status_hold[24:20], status_hold[18:0]};
     end else if (~status_request_sync) begin
       status_ack <= 1'b0;
     end
@@ -157,7 +169,8 @@
     .solve_running    (solve_running),
     .swap_pending     (swap_pending),
     .solve_count      (solve_count),
-    .solve_order      (solve_order)
+    .solve_order      (solve_order),
+    .decoder_stall    (decoder_stall)
   );
 
 endmodule

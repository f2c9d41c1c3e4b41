--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -72,6 +72,7 @@
   logic        solve_running;
   logic        swap_pending;
   logic [15:0] solve_count;
+  logic [3:0]  solve_order;
 
   fde_registers u_registers (
     .clk             (clk),
@@ -91,7 +92,8 @@
     .active_tag      (active_tag),
     .solve_running   (solve_running),
     .swap_pending    (swap_pending),
-    .solve_count     (solve_count)
+    .solve_count     (solve_count),
+    .solve_order     (solve_order)
   );
 
   // feedforward path
@@ -267,7 +269,8 @@
     .tapset_scale       (solver_tapset_scale),
     .tapset_modulation  (solver_tapset_modulation),
     .solve_running      (solve_running),
-    .solve_count        (solve_count)
+    .solve_count        (solve_count),
+    .solve_order        (solve_order)
   );
 
 endmodule
--- a/rtl/fde_levinson.sv
+++ b/rtl/fde_levinson.sv
@@ -20,6 +20,7 @@
   input  logic [5:0]         recip_exponent,
 
   output logic               done,
+  output logic [3:0]         reached,
   output logic [255:0]       taps,
   output logic [255:0]       share,
   output logic [15:0]        scale,
@@ -697,6 +698,9 @@
   end
 
   assign mirror = order - index;
+  // the last order whose taps were updated: the recursion stops at order > limit, at a reflection coefficient of
+  // one or at the prediction-error floor, each before it updates the taps of the order that it stands at
+  assign reached = order - 4'd1;
   assign llr_amount = 8'(error_exponent) + 8'(exponent) + 8'(lag_shift) - 8'(smallest) - 8'sd52;
 
   for (genvar lag = 1; lag <= 8; lag++) begin : g_feedback
--- a/rtl/fde_register_crossing.sv
+++ b/rtl/fde_register_crossing.sv
@@ -5,7 +5,7 @@
   input  logic [33:0] settings_hold,
   output logic        settings_ack,
   output logic        status_request,
-  output logic [19:0] status_hold,
+  output logic [23:0] status_hold,
   input  logic        status_ack,
   output logic        settings_valid,
   output logic        modulation,
@@ -14,7 +14,8 @@
   input  logic        active_tag,
   input  logic        solve_running,
   input  logic        swap_pending,
-  input  logic [15:0] solve_count
+  input  logic [15:0] solve_count,
+  input  logic [3:0]  solve_order
 );
 
   logic settings_request_sync;
@@ -60,7 +61,8 @@
   // status sender
   // No request is raised until the restarted acknowledge synchronizer has
   // sampled the far side twice. An acknowledge left over from a handshake cut
-  // short by the reset is then seen and waited out.
+  // short by the reset is then seen and waited out. The order of the last solve
+  // crosses in bits 23:20, beside the refresh flag in bit 19.
   logic [18:0] status_now;
   logic [1:0]  settled;
   logic        refresh_due;
@@ -69,7 +71,7 @@
 
   assign status_now = {solve_count, swap_pending, solve_running, active_tag};
   assign launch = ~status_request & ~status_ack_sync & settled[1]
-                & (refresh_due | status_due | (status_now != status_hold[18:0]));
+                & (refresh_due | status_due | (status_now != status_hold[18:0]) | (solve_order != status_hold[23:20]));
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -90,6 +92,6 @@
 
   always_ff @(posedge clk)
     if (launch)
-      status_hold <= {refresh_due, status_now};
+      status_hold <= {solve_order, refresh_due, status_now};
 
 endmodule
--- a/rtl/fde_registers.sv
+++ b/rtl/fde_registers.sv
@@ -16,7 +16,8 @@
   input  logic        active_tag,
   input  logic        solve_running,
   input  logic        swap_pending,
-  input  logic [15:0] solve_count
+  input  logic [15:0] solve_count,
+  input  logic [3:0]  solve_order
 );
 
   localparam logic [3:0] CONTROL = 4'h0;
@@ -27,7 +28,7 @@
   logic [33:0] settings_hold;
   logic        settings_ack;
   logic        status_request;
-  logic [19:0] status_hold;
+  logic [23:0] status_hold;
   logic        status_ack;
 
   // register file
@@ -38,7 +39,7 @@
   logic [1:0]  control_next;
   logic [31:0] noise;
   logic [31:0] noise_next;
-  logic [18:0] status;
+  logic [22:0] status;
   logic [31:0] read_value;
 
   assign access = reg_req & ~reg_ack;
@@ -51,7 +52,7 @@
     case (reg_addr)
       CONTROL:        read_value = {30'd0, control_next};
       NOISE_VARIANCE: read_value = noise_next;
-      STATUS:         read_value = {status[18:3], 13'd0, status[2:0]};
+      STATUS:         read_value = {status[18:3], 8'd0, status[22:19], 1'b0, status[2:0]};
       default:        read_value = 32'd0;
     endcase
   end
@@ -129,10 +130,10 @@
   always_ff @(posedge clk_reg) begin
     if (reset_reg) begin
       status_ack <= 1'b0;
-      status <= 19'd0;
+      status <= 23'd0;
     end else if (status_received) begin
       status_ack <= 1'b1;
-      status <= status_hold[18:0];
+      status <= {status_hold[23:20], status_hold[18:0]};
     end else if (~status_request_sync) begin
       status_ack <= 1'b0;
     end
@@ -155,7 +156,8 @@
     .active_tag       (active_tag),
     .solve_running    (solve_running),
     .swap_pending     (swap_pending),
-    .solve_count      (solve_count)
+    .solve_count      (solve_count),
+    .solve_order      (solve_order)
   );
 
 endmodule
--- a/rtl/fde_solver.sv
+++ b/rtl/fde_solver.sv
@@ -33,7 +33,8 @@
   output logic         tapset_modulation,
 
   output logic         solve_running,
-  output logic [15:0]  solve_count
+  output logic [15:0]  solve_count,
+  output logic [3:0]   solve_order
 );
 
   localparam int SWEEPS = (8 + LANES - 1) / LANES;
@@ -173,6 +174,7 @@
   logic                levinson_recip_start;
   logic [47:0]         levinson_recip_value;
   logic                recursion_done;
+  logic [3:0]          recursion_reached;
   logic [287:0]        feedback;
 
   // coefficient pass
@@ -287,6 +289,7 @@
       tapset_valid    <= 1'b0;
       solve_running   <= 1'b0;
       solve_count     <= 16'd0;
+      solve_order     <= 4'd0;
       recursion_start <= 1'b0;
       lag_write       <= 1'b0;
     end else begin
@@ -431,6 +434,7 @@
           est_ready     <= 1'b1;
           solve_running <= 1'b0;
           solve_count   <= solve_count + 16'd1;
+          solve_order   <= recursion_reached;
           state         <= LOAD;
         end
 
@@ -771,6 +775,7 @@
     .recip_quotient (unit_quotient),
     .recip_exponent (unit_exponent),
     .done           (recursion_done),
+    .reached        (recursion_reached),
     .taps           (tapset_taps),
     .share          (tapset_share),
     .scale          (tapset_scale),

--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -5,9 +5,9 @@
   localparam int POOL = 4;
   localparam int RANDOM_BLOCKS = 3;
   localparam int BOUNDARY_BLOCK = 3;
-  localparam int SETS = 10;
-  localparam int CASES = 9;
-  localparam int CHANNELS = 6;
+  localparam int SETS = 11;
+  localparam int CASES = 10;
+  localparam int CHANNELS = 7;
   localparam int PAIRS = 256;
   localparam int LLR_PAIRS = 224;
   localparam int DATA_SYMBOLS = 448;
@@ -29,6 +29,7 @@
   localparam int SOLVE_LIMIT = 18000;
   localparam real LINE_RATE_LIMIT = 1760.0;
   localparam real WATCHDOG_NS = 250000.0;
+  localparam int WATCH_READS = 3000;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -48,6 +49,7 @@
   localparam int CASE_RESET_VALUES = 6;
   localparam int CASE_SWEEP = 7;
   localparam int CASE_ECHO = 8;
+  localparam int CASE_NOTCH = 9;
 
   logic clk;
   logic clk_reg;
@@ -128,6 +130,7 @@
   logic [31:0] llr_words [0:SETS*POOL*LLR_PAIRS-1];
 
   string test_name;
+  string cases_folder;
   int errors;
   int cycle;
   real period_ns;
@@ -172,6 +175,12 @@
   int solve_cycles_max;
   int active_tag;
 
+  // orders of the solves before the last compute reset, which STATUS may still show
+  int previous_order [MAX_SOLVES];
+  int previous_ended;
+  longint compute_reset_end_ps;
+  int orders_checked;
+
   // engine bin side
   logic bin_active;
   int bin_pair;
@@ -346,16 +355,63 @@
     return llr_words[(solve_set[position] * POOL + pool) * LLR_PAIRS + word];
   endfunction
 
+  function automatic int expected_order(input int position);
+    if (position == 0 || solve_set[position] < 1)
+      return 0;
+    return int'(solve_words[solve_set[position] - 1][43:40]);
+  endfunction
+
   function automatic logic [31:0] expected_status();
     logic [31:0] status;
     status = 32'h0;
     status[0] = active_tag[0];
     status[1] = solves_started > solves_ended;
     status[2] = last_position < solves_ended;
+    status[7:4] = expected_order(solves_ended);
     status[31:16] = solves_ended[15:0];
     return status;
   endfunction
 
+  task automatic save_previous_orders();
+    int position;
+    previous_ended = solves_ended;
+    for (position = 0; position < MAX_SOLVES; position++)
+      previous_order[position] = position <= solves_ended ? expected_order(position) : -1;
+  endtask
+
+  // Every STATUS read pairs a solve count with the order of that same solve.
+  // The count and order of the solves before a compute reset are accepted
+  // until the zero status must have crossed after it. A swap is learned only
+  // when its block's products end, so past the bound the whole status is held
+  // to the current one only while no swap is pending.
+  task automatic check_status_read(input logic [31:0] value);
+    int count;
+    int order;
+    logic matched;
+    logic settled;
+    count = int'(value[31:16]);
+    order = int'(value[7:4]);
+    if (value[15:8] !== 8'h0 || value[3] !== 1'b0)
+      fail($sformatf("STATUS read %08h with bits 15 to 8 or bit 3 set", value));
+    matched = count < MAX_SOLVES && count <= solves_ended && order == expected_order(count);
+    settled = reset_cycles == 0 && release_cycles >= RESET_EDGES &&
+              request_edge_ps >= compute_reset_end_ps + STATUS_LIMIT * REG_PERIOD_PS;
+    if (!matched && !settled)
+      matched = count < MAX_SOLVES && count <= previous_ended && order == previous_order[count];
+    if (!matched)
+      fail($sformatf("STATUS read %08h: solve_order %0d with solve_count %0d, %0d solves ended since the compute reset",
+                     value, order, count, solves_ended));
+    else if (settled && request_edge_ps >= status_bound_ps()) begin
+      if (count != solves_ended || order != expected_order(solves_ended))
+        fail($sformatf("STATUS read %08h at the bound: solve_count %0d and solve_order %0d expected",
+                       value, solves_ended, expected_order(solves_ended)));
+      else if (last_position == solves_ended && value !== expected_status())
+        fail($sformatf("STATUS read %08h at the bound, expected %08h", value, expected_status()));
+      else if (count > 0)
+        orders_checked |= 1 << order;
+    end
+  endtask
+
   task automatic clear_compute_state();
     int position;
     if (bin_pair != 0) begin
@@ -709,13 +765,17 @@
       held_dec = 1'b0;
       if (reset_cycles >= 5)
         check_compute_idle();
+      if (reset_cycles == 1)
+        save_previous_orders();
       clear_compute_state();
     end else begin
       reset_cycles = 0;
       reset_reported = 1'b0;
       release_cycles++;
-      if (release_cycles == RESET_EDGES)
+      if (release_cycles == RESET_EDGES) begin
         note_status_change(now_ps());
+        compute_reset_end_ps = now_ps();
+      end
       if (release_cycles == 5)
         check_compute_ready();
       if (release_cycles >= 5)
@@ -893,6 +953,8 @@
     reg_wdata = data;
     reg_req = 1'b1;
     complete_access(ACK_LIMIT, result);
+    if (address == STATUS)
+      check_status_read(result);
   endtask
 
   task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
@@ -957,6 +1019,26 @@
     end
   endtask
 
+  // STATUS read back to back until solve position has ended and a read has passed the bound
+  task automatic watch_status(input int position);
+    logic [31:0] result;
+    int reads;
+    reads = 0;
+    while (solves_ended < position || request_edge_ps < status_bound_ps()) begin
+      register_access(1'b0, STATUS, 32'h0, result);
+      reads++;
+      if (reads >= WATCH_READS)
+        abort($sformatf("solve %0d did not end within %0d STATUS reads", position, reads));
+    end
+  endtask
+
+  // the first read is requested in the first clk_reg cycle after the compute domain leaves reset
+  task automatic watch_status_after_reset(input int position);
+    while (rst_n !== 1'b1 || release_cycles < RESET_EDGES)
+      @(posedge clk);
+    watch_status(position);
+  endtask
+
   // sequencing helpers, on the falling edge of clk
   task automatic wait_cycles(input int count);
     repeat (count) @(negedge clk);
@@ -1083,10 +1165,13 @@
     wait_decoded(3);
     send_estimate(CASE_BPSK);
     wait_solves_ended(1);
+    wait_position_produced(1);
+    poll_status();
     configure(CASE_QPSK);
     send_estimate(CASE_QPSK);
     wait_solves_ended(2);
     wait_position_decoded(2, 4);
+    poll_status();
     drain();
     if (decoded_at_position[1] == 0)
       fail("no block used the set of the first solve");
@@ -1130,6 +1215,7 @@
     send_estimate(CASE_QPSK);
     wait_solves_ended(1);
     wait_position_decoded(1, 3);
+    poll_status();
     drain();
   endtask
 
@@ -1146,6 +1232,7 @@
     send_estimate(CASE_QPSK);
     wait_solves_ended(1);
     wait_position_decoded(1, 1);
+    poll_status();
     send_estimate(CASE_QPSK);
     wait_solves_started(2);
     wait_cycles(1500);
@@ -1154,10 +1241,15 @@
     send_estimate(CASE_QPSK);
     stale_time_pending = 1'b1;
     release_compute_reset();
-    poll_status();
-    check_stale_drop();
+
+    // STATUS from the first cycle after the reset to the end of the first solve
+    fork
+      watch_status_after_reset(1);
+      check_stale_drop();
+    join
     wait_solves_ended(1);
     wait_position_decoded(1, 2);
+    poll_status();
     check_settings(CASE_QPSK);
 
     // five writes, then a reset in plain traffic
@@ -1188,6 +1280,7 @@
       send_estimate(CASE_BPSK);
       wait_solves_ended(1);
       wait_position_decoded(1, 1);
+      poll_status();
     end
     check_settings(CASE_BPSK);
     drain();
@@ -1227,16 +1320,28 @@
       reg_req = 1'b1;
     end
     complete_access(ACK_LIMIT + 4, result);
-    if (result !== first_value)
+    if (first_address == STATUS) begin
+      // the reset value until the current status arrives
+      if (result !== 32'h0 && result !== expected_status())
+        fail($sformatf("first STATUS read after rst_reg_n returned %08h, expected 0 or %08h",
+                       result, expected_status()));
+      while (result !== expected_status() && request_edge_ps < status_bound_ps()) begin
+        register_access(1'b0, STATUS, 32'h0, result);
+        if (result !== 32'h0 && result !== expected_status())
+          fail($sformatf("STATUS read %08h after rst_reg_n, expected 0 or %08h", result, expected_status()));
+      end
+    end else if (result !== first_value) begin
       fail($sformatf("first access after rst_reg_n returned %08h from address %0d, expected %08h",
                      result, first_address, first_value));
+    end
     poll_status();
     check_settings(next_case);
 
     // the next solve runs on the settings read back
     position = solves_ended + 1;
     send_estimate(next_case);
-    wait_solves_ended(position);
+    wait_solves_started(position);
+    watch_status(position);
     wait_position_decoded(position, 2);
   endtask
 
@@ -1249,6 +1354,7 @@
     send_estimate(CASE_NO_FEEDBACK);
     wait_solves_ended(1);
     wait_position_decoded(1, 1);
+    poll_status();
     register_reset_episode(1'b0, CONTROL, 32'h0000_0002, CASE_RESET_VALUES);
 
     // three writes before the second reset
@@ -1257,6 +1363,9 @@
     write_register(CONTROL, 32'h0000_0001, 32'h0000_0001);
     wait_cycles(500);
     register_reset_episode(1'b1, CONTROL, 32'h0000_0003, CASE_DEEP_NULL);
+
+    // a STATUS read held across the reset, after a solve of order 8
+    register_reset_episode(1'b0, STATUS, 32'h0, CASE_RESET_VALUES);
     drain();
   endtask
 
@@ -1308,6 +1417,7 @@
     wait_cycles(20);
     dec_hold = 1'b0;
     wait_position_decoded(2, 3);
+    poll_status();
     drain();
   endtask
 
@@ -1323,18 +1433,22 @@
     send_estimate(CASE_DEEP_NULL);
     wait_solves_ended(1);
     wait_position_decoded(1, 2);
+    poll_status();
     configure(CASE_ZERO_CHANNEL);
     send_estimate(CASE_ZERO_CHANNEL);
     wait_solves_ended(2);
     wait_position_decoded(2, 2);
+    poll_status();
     configure(CASE_NOISE_MAX);
     send_estimate(CASE_NOISE_MAX);
     wait_solves_ended(3);
     wait_position_decoded(3, 2);
+    poll_status();
     configure(CASE_SWEEP);
     send_estimate(CASE_SWEEP);
     wait_solves_ended(4);
     wait_position_decoded(4, 2);
+    poll_status();
 
     // The echo channel's error after the first order lies on a rounding tie of the reciprocal,
     // which shows in the LLR scale. The boundary block puts each even symbol's decision next to
@@ -1352,6 +1466,14 @@
     if (boundary_blocks != 2)
       fail($sformatf("%0d boundary blocks decoded with the echo set, 2 expected", boundary_blocks));
     wait_position_decoded(5, 5);
+    poll_status();
+
+    // the notch channel's first reflection coefficient is 0.9945
+    configure(CASE_NOTCH);
+    send_estimate(CASE_NOTCH);
+    wait_solves_ended(6);
+    wait_position_decoded(6, 2);
+    poll_status();
     drain();
   endtask
 
@@ -1379,10 +1501,13 @@
     if (!est_active || solves_ended != 0)
       fail("the second estimate was not offered during the first solve");
     wait_solves_ended(1);
+    wait_position_produced(1);
+    poll_status();
     wait_solves_ended(2);
     if (est_last_first_cycle < solve_end_cycle[1])
       fail("the second estimate started before the first solve ended");
     wait_position_decoded(2, 2);
+    poll_status();
 
     // after the last word of an estimate, a whole estimate without est_first is dropped
     estimate_queue.push_back(estimate_entry(CASE_BPSK, PAIRS, 1'b0));
@@ -1395,6 +1520,7 @@
     send_estimate(CASE_QPSK);
     wait_solves_ended(3);
     wait_position_decoded(3, 1);
+    poll_status();
 
     // A write acknowledged exactly at the bound before word 255 is used by that
     // solve. CONTROL is written again unchanged first, so that the noise
@@ -1415,6 +1541,7 @@
       fail($sformatf("word 255 came %0d ps after the acknowledge, not at the first clk edge from the bound", gap_ps));
     wait_solves_ended(position);
     wait_position_decoded(position, 1);
+    poll_status();
 
     // a write acknowledged just over a cycle after word 255 waits for the next solve
     position = solves_ended + 1;
@@ -1436,9 +1563,11 @@
       fail($sformatf("the write was acknowledged %0d ps after word 255, not more than a cycle", gap_ps));
     wait_solves_ended(position);
     wait_position_decoded(position, 1);
+    poll_status();
     send_estimate(CASE_QPSK);
     wait_solves_ended(position + 1);
     wait_position_decoded(position + 1, 1);
+    poll_status();
     drain();
   endtask
 
@@ -1449,16 +1578,21 @@
     send_estimate(CASE_QPSK);
     wait_solves_ended(1);
     measured = solve_cycles_last;
+    poll_status();
+
+    // the order falls to 0 and rises to 8 again with the solve count
     configure(CASE_NO_FEEDBACK);
     send_estimate(CASE_NO_FEEDBACK);
-    wait_solves_ended(2);
+    wait_solves_started(2);
+    watch_status(2);
     bins_remaining = 3;
     wait_decoded(3);
 
     // solve 3 ends in a gap, solve 4 follows before any first bin
     configure(CASE_BPSK);
     send_estimate(CASE_BPSK);
-    wait_solves_ended(3);
+    wait_solves_started(3);
+    watch_status(3);
     configure(CASE_QPSK);
     send_estimate(CASE_QPSK);
     wait_solves_started(4);
@@ -1470,6 +1604,7 @@
       fail($sformatf("first bin came %0d cycles before the end of solve 4, not during its write", end_offset));
     wait_decoded(7);
     drain();
+    poll_status();
     if (block_position[3] != 2 || block_position[4] != 4 || decoded_at_position[3] != 0)
       fail($sformatf("set positions %0d, %0d around the second solve, expected 2, 4",
                      block_position[3], block_position[4]));
@@ -1484,6 +1619,7 @@
     send_estimate(CASE_QPSK);
     wait_solves_ended(1);
     wait_position_decoded(1, 2);
+    poll_status();
     drain();
   endtask
 
@@ -1497,6 +1633,7 @@
     send_estimate(CASE_BPSK);
     wait_solves_ended(1);
     wait_position_decoded(1, 2);
+    poll_status();
 
     // stall both outputs, then reset while the next solve writes its bank
     configure(CASE_QPSK);
@@ -1516,9 +1653,10 @@
     release_compute_reset();
     prod_hold = 1'b0;
     dec_hold = 1'b0;
+    watch_status_after_reset(1);
     wait_decoded(1);
-    wait_solves_ended(1);
     wait_position_decoded(1, 3);
+    poll_status();
     drain();
   endtask
 
@@ -1642,12 +1780,17 @@
     prod_random = 32'h9e37_79b9 ^ seed;
     dec_random = 32'h85eb_ca6b ^ (seed * 7919);
 
-    $readmemh("tests/cases/bins.hex", bin_words);
-    $readmemh("tests/cases/times.hex", time_words);
-    $readmemh("tests/cases/channels.hex", channel_words);
-    $readmemh("tests/cases/solves.hex", solve_words);
-    $readmemh("tests/cases/products.hex", product_words);
-    $readmemh("tests/cases/llrs.hex", llr_words);
+    cases_folder = "tests/cases";
+    void'($value$plusargs("cases=%s", cases_folder));
+    $readmemh({cases_folder, "/bins.hex"}, bin_words);
+    $readmemh({cases_folder, "/times.hex"}, time_words);
+    $readmemh({cases_folder, "/channels.hex"}, channel_words);
+    $readmemh({cases_folder, "/solves.hex"}, solve_words);
+    $readmemh({cases_folder, "/products.hex"}, product_words);
+    $readmemh({cases_folder, "/llrs.hex"}, llr_words);
+    // the last solve word is never zero, so a zero or unknown one shows vectors of release 1.0 or none
+    if ($isunknown(solve_words[CASES - 1]) || solve_words[CASES - 1] == 64'h0)
+      abort($sformatf("no solve word %0d in %s", CASES - 1, cases_folder));
 
     bins_remaining = 0;
     bin_start_cycle = 0;
@@ -1714,7 +1857,10 @@
     ack_rise_ps = 0;
     solve_start_ps = 0;
     est_release_ps = 0;
+    compute_reset_end_ps = 0;
+    orders_checked = 0;
     clear_compute_state();
+    save_previous_orders();
     bin_valid_q = 1'b0;
     bin_first_q = 1'b0;
     bin_data_q = '0;
@@ -1771,6 +1917,7 @@
 
     if (latency_max > LATENCY_LIMIT)
       fail($sformatf("bin to product took %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
+    $display("solve_order read back after a solve: %s%s", orders_checked[0] ? "0 " : "", orders_checked[8] ? "8" : "");
     finish_run();
   end
 

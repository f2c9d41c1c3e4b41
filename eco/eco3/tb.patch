diff -ru a/tb/fde_tb.sv b/tb/fde_tb.sv
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -286,6 +286,16 @@
   int flag_clear_reads;
   int flag_high_reads;
 
+  // statuses the bench has expected, each from the time it was first expected,
+  // and the register reset that STATUS reads are checked against
+  logic [31:0] status_history [$];
+  longint status_history_ps [$];
+  logic status_tracking;
+  longint reset_entry_ps;
+  longint reset_rise_ps;
+  logic status_arrived;
+  int unsigned episode_random;
+
   assign eng_bin_valid = bin_valid_q & rst_n;
   assign eng_bin_first = bin_first_q;
   assign eng_bin_data = bin_data_q;
@@ -1001,9 +1011,16 @@
     forever #(REG_PERIOD_PS / 2000.0) clk_reg = ~clk_reg;
   end
 
+  // watchdog, restarted by each test of a chained run
+  longint test_start_ps;
+
   initial begin
-    #(WATCHDOG_NS);
-    abort("watchdog");
+    test_start_ps = 0;
+    forever begin
+      @(posedge clk_reg);
+      if (now_ps() - test_start_ps > longint'(WATCHDOG_NS * 1000.0))
+        abort("watchdog");
+    end
   end
 
   // register port master
@@ -1352,7 +1369,7 @@
   // the estimator waits. Words 254 and 255 then go back to back, and word 255
   // transfers at the first clk edge at or after est_release_ps.
   task automatic hold_estimate(input int solve_case);
-    est_release_ps = longint'(WATCHDOG_NS * 1000.0);
+    est_release_ps = now_ps() + longint'(WATCHDOG_NS * 1000.0);
     send_estimate(solve_case);
     while (!(est_active && est_word == PAIRS - 2))
       @(negedge clk);
@@ -2270,6 +2287,363 @@
     drain();
   endtask
 
+  // expected STATUS sampled every clk cycle
+  task automatic track_status();
+    status_history.delete();
+    status_history_ps.delete();
+    while (status_tracking) begin
+      if (status_history.size() == 0 || expected_status() !== status_history[$]) begin
+        status_history.push_back(expected_status());
+        status_history_ps.push_back(now_ps());
+      end
+      while (status_history.size() > 2 && status_history_ps[1] + 4 * STATUS_LIMIT * REG_PERIOD_PS < now_ps()) begin
+        void'(status_history.pop_front());
+        void'(status_history_ps.pop_front());
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // The bench learns a swap only when its block's products end, so a block
+  // whose first bin came after the last solve ended may already show it.
+  function automatic logic swap_possible();
+    if (last_position >= solves_ended)
+      return 1'b0;
+    for (int block = blocks_produced; block < blocks_started; block++)
+      if (block_bin_cycle[block % MAX_BLOCKS] >= solve_end_cycle[solves_ended] - END_WINDOW)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic logic status_seen_since(input logic [31:0] value, input longint since_ps);
+    logic [31:0] swapped;
+    for (int index = 0; index < status_history.size(); index++) begin
+      if (index + 1 < status_history.size() && status_history_ps[index + 1] < since_ps)
+        continue;
+      swapped = (status_history[index] ^ 32'h1) & ~32'h4;
+      if (value === status_history[index] || (status_history[index][2] && swap_possible() && value === swapped))
+        return 1'b1;
+    end
+
+    // the history is sampled on the falling edge and may lag by half a cycle
+    swapped = (expected_status() ^ 32'h1) & ~32'h4;
+    return value === expected_status() || (expected_status()[2] && swap_possible() && value === swapped);
+  endfunction
+
+  // After a register reset STATUS reads 0 until a status sent after the reset
+  // arrives, then a status held since the reset and in the last STATUS_LIMIT
+  // clk_reg cycles. The window opens one clk_reg cycle early, because the bench
+  // counts a solve as running up to START_LIMIT clk cycles before solve_running
+  // rises.
+  task automatic check_reset_status(input logic [31:0] value);
+    longint since_ps;
+    since_ps = request_edge_ps - STATUS_LIMIT * REG_PERIOD_PS;
+    if (since_ps < reset_entry_ps)
+      since_ps = reset_entry_ps;
+    if (without_flag(value) === 32'h0 && !status_arrived)
+      return;
+    if (status_seen_since(without_flag(value), since_ps - REG_PERIOD_PS))
+      status_arrived = 1'b1;
+    else if (status_arrived)
+      fail($sformatf("STATUS read %08h first seen %0d clk_reg cycles after rst_reg_n rose, expected %08h",
+                     value, (request_edge_ps - reset_rise_ps) / REG_PERIOD_PS, expected_status()));
+    else
+      fail($sformatf("STATUS read %08h first seen %0d clk_reg cycles after rst_reg_n rose, expected 0 or %08h",
+                     value, (request_edge_ps - reset_rise_ps) / REG_PERIOD_PS, expected_status()));
+  endtask
+
+  task automatic read_status_checked();
+    logic [31:0] result;
+    register_access(1'b0, STATUS, 32'h0, result);
+    check_reset_status(result);
+  endtask
+
+  // rst_reg_n falls offset clk_reg cycles after the reg_ack of a CONTROL write
+  // of the current value, or with no write, and stays low for length cycles.
+  // The first STATUS read is first seen at clk_reg edge first_edge after
+  // rst_reg_n rises, or is held across the reset for edge 0, and the rest
+  // follow back to back until one is first seen at the bound.
+  task automatic status_reset(input logic with_write, input logic [31:0] control, input int offset,
+                              input int length, input int first_edge, output logic ended_in_reset);
+    logic [31:0] result;
+    int fall_cycle;
+    int entry_cycle;
+    int rise_cycle;
+    int ended_before;
+    int reads;
+    string cause;
+    string outcome;
+
+    ended_before = solves_ended;
+    fork
+      if (with_write)
+        write_register(CONTROL, control, control);
+      begin
+        if (with_write)
+          @(posedge reg_ack);
+        repeat (offset) @(posedge clk_reg);
+        #1.1;
+        rst_reg_n = 1'b0;
+        fall_cycle = cycle;
+        for (int edge_index = 1; edge_index <= length; edge_index++) begin
+          @(posedge clk_reg);
+          if (edge_index == 3) begin
+            reset_entry_ps = now_ps();
+            entry_cycle = cycle;
+          end
+          if (edge_index == 5 && first_edge == 0) begin
+            #0.5;
+            reg_write = 1'b0;
+            reg_addr = STATUS;
+            reg_req = 1'b1;
+          end
+        end
+        #1.1;
+        rst_reg_n = 1'b1;
+        reset_rise_ps = now_ps();
+        rise_cycle = cycle;
+      end
+    join
+
+    if (first_edge > 0) begin
+      repeat (first_edge - 1) @(posedge clk_reg);
+      #0.5;
+      reg_write = 1'b0;
+      reg_addr = STATUS;
+      reg_req = 1'b1;
+    end
+    status_arrived = 1'b0;
+    complete_access(ACK_LIMIT + 4, result);
+    check_flag_read(result);
+    check_reset_status(result);
+    reads = 1;
+    while (request_edge_ps < status_bound_ps()) begin
+      request_access(1'b0, STATUS, 32'h0, result);
+      check_reset_status(result);
+      reads++;
+    end
+
+    ended_in_reset = solves_ended > ended_before && solve_end_cycle[solves_ended] > entry_cycle &&
+                     solve_end_cycle[solves_ended] <= rise_cycle;
+    cause = with_write ? "a write's reg_ack" : "the last access";
+    if (solves_ended == ended_before)
+      outcome = "no solve ended";
+    else
+      outcome = $sformatf("solve %0d ended %0d clk cycles after rst_reg_n fell", solves_ended,
+                          solve_end_cycle[solves_ended] - fall_cycle);
+    $display("rst_reg_n low for %0d clk_reg cycles from %0d after %s, %0d STATUS reads from edge %0d, %s",
+             length, offset, cause, reads, first_edge, outcome);
+  endtask
+
+  task automatic wait_before_end(input int solve_cycles, input int lead);
+    int end_cycle;
+    end_cycle = solve_start_cycle[solves_started] + solve_cycles - int'(lead * REG_PERIOD_PS / period_ps);
+    while (cycle < end_cycle)
+      @(negedge clk);
+  endtask
+
+  // A CONTROL write shortly before a solve ends makes the compute side answer
+  // with a status that the register reset then cuts off, and the solve ends
+  // during the reset.
+  task automatic test_register_reset_status();
+    logic [31:0] control;
+    int position;
+    int measured;
+    int solves_in_reset;
+    logic ended;
+    control = {30'h0, solve_words[CASE_QPSK][33:32]};
+    dec_mode = READY_RANDOM;
+    dec_low_percent = 15;
+    configure(CASE_QPSK);
+    bins_remaining = 100000;
+    wait_decoded(1);
+    send_estimate(CASE_QPSK);
+    wait_solves_ended(1);
+    measured = solve_cycles_last;
+    wait_position_decoded(1, 1);
+    poll_status();
+    status_tracking = 1'b1;
+    fork
+      track_status();
+    join_none
+
+    // reset one clk_reg cycle after the write's reg_ack
+    send_estimate(CASE_QPSK);
+    wait_solves_started(2);
+    wait_before_end(measured, 12);
+    status_reset(1'b1, control, 1, 30, 1, ended);
+    check_settings(CASE_RESET_VALUES);
+    wait_solves_ended(2);
+
+    // the next solve runs on the reset values
+    send_estimate(CASE_RESET_VALUES);
+    wait_solves_started(3);
+    wait_position_decoded(2, 1);
+    watch_status(3);
+    measured = solve_cycles_last;
+
+    // resets 0 to 4 cycles after the write's reg_ack, with the first read held
+    // across the reset or first seen at the first edge after it
+    control = {30'h0, solve_words[CASE_RESET_VALUES][33:32]};
+    solves_in_reset = 0;
+    for (int episode = 0; episode < 10; episode++) begin
+      position = solves_ended + 1;
+      send_estimate(CASE_RESET_VALUES);
+      wait_solves_started(position);
+      wait_position_decoded(position - 1, 1);
+      wait_before_end(measured, 12);
+      status_reset(1'b1, control, episode % 5, 30, episode / 5, ended);
+      if (ended)
+        solves_in_reset++;
+      check_settings(CASE_RESET_VALUES);
+      wait_solves_ended(position);
+      measured = solve_cycles_last;
+    end
+
+    position = solves_ended + 1;
+    send_estimate(CASE_RESET_VALUES);
+    wait_solves_started(position);
+    watch_status(position);
+    wait_position_decoded(position, 2);
+    status_tracking = 1'b0;
+    $display("%0d of 10 swept solves ended with the register domain in reset", solves_in_reset);
+    if (solves_in_reset < 8)
+      fail($sformatf("only %0d of 10 swept solves ended during the register reset", solves_in_reset));
+    drain();
+  endtask
+
+  function automatic int random_below(input int limit);
+    episode_random = shuffle(episode_random);
+    return int'(episode_random % limit);
+  endfunction
+
+  // accesses that keep the settings, and STATUS reads, until the given clk cycle
+  task automatic random_accesses(input int until_cycle, input logic [31:0] control, input logic [31:0] noise);
+    int choice;
+    while (cycle + int'(16 * REG_PERIOD_PS / period_ps) < until_cycle) begin
+      choice = random_below(8);
+      if (choice < 3)
+        read_status_checked();
+      else if (choice == 3)
+        write_register(CONTROL, control, control);
+      else if (choice == 4)
+        write_register(NOISE_VARIANCE, noise, noise);
+      else
+        repeat (random_below(8) + 1) @(posedge clk_reg);
+    end
+    while (cycle < until_cycle)
+      @(negedge clk);
+  endtask
+
+  // A reset near the end of the running solve falls so that the solve ends
+  // between four clk_reg cycles before rst_reg_n falls and four after it rises.
+  // Elsewhere it falls at a random moment of the solve.
+  task automatic random_status_reset(input int solve_cycles, input logic near_end, input logic [31:0] control,
+                                     input logic [31:0] noise, output logic ended_in_reset);
+    logic with_write;
+    int offset;
+    int length;
+    int first_edge;
+    int lead;
+    with_write = random_below(4) != 0;
+    offset = random_below(near_end ? 5 : 7);
+    length = 4 + random_below(37);
+    first_edge = random_below(4);
+    if (first_edge == 0 && length < 6)
+      first_edge = 1;
+    if (near_end) begin
+      lead = offset + random_below(length + 9) - 4 + (with_write ? 2 : 0);
+      random_accesses(solve_start_cycle[solves_started] + solve_cycles - int'(lead * REG_PERIOD_PS / period_ps),
+                      control, noise);
+    end else begin
+      random_accesses(solve_start_cycle[solves_started] + 200 + random_below(solve_cycles - 2500), control, noise);
+    end
+    status_reset(with_write, control, offset, length, first_edge, ended_in_reset);
+    check_settings(CASE_RESET_VALUES);
+  endtask
+
+  // Register resets of random length in sustained traffic, at a random moment
+  // of some solves and near the end of every solve, with accesses between them
+  // that keep the settings. The settings fall back to the reset values at each
+  // reset, and the next solve uses them unless the test writes others.
+  task automatic test_register_reset_status_random();
+    logic [31:0] control;
+    logic [31:0] noise;
+    int measured [CASES];
+    int settings_case;
+    int solve_case;
+    int position;
+    int resets;
+    int solves_in_reset;
+    logic ended;
+    dec_mode = READY_RANDOM;
+    dec_low_percent = 15;
+    prod_mode = READY_RANDOM;
+    prod_low_percent = 5;
+    settings_case = CASE_QPSK;
+    configure(settings_case);
+    bins_remaining = 100000;
+    wait_decoded(1);
+    status_tracking = 1'b1;
+    fork
+      track_status();
+    join_none
+
+    measured[CASE_QPSK] = 0;
+    measured[CASE_RESET_VALUES] = 0;
+    resets = 0;
+    solves_in_reset = 0;
+    for (int index = 0; index < 13; index++) begin
+      solve_case = index == 0 ? CASE_QPSK : index == 1 ? CASE_RESET_VALUES :
+                   random_below(2) == 0 ? CASE_QPSK : CASE_RESET_VALUES;
+      if (solve_case != settings_case) begin
+        configure(solve_case);
+        settings_case = solve_case;
+      end
+      control = {30'h0, solve_words[settings_case][33:32]};
+      noise = solve_words[settings_case][31:0];
+      position = solves_ended + 1;
+      send_estimate(solve_case);
+      wait_solves_started(position);
+      if (position > 1)
+        wait_position_decoded(position - 1, 1);
+
+      // the first solve of each case is measured uncut
+      if (measured[solve_case] == 0) begin
+        while (solves_ended < position)
+          random_accesses(cycle + 200, control, noise);
+        measured[solve_case] = solve_cycles_last;
+        continue;
+      end
+
+      if (random_below(2) == 0) begin
+        random_status_reset(measured[solve_case], 1'b0, control, noise, ended);
+        resets++;
+        if (ended)
+          solves_in_reset++;
+        settings_case = CASE_RESET_VALUES;
+        control = {30'h0, solve_words[settings_case][33:32]};
+        noise = solve_words[settings_case][31:0];
+      end
+      random_status_reset(measured[solve_case], 1'b1, control, noise, ended);
+      resets++;
+      if (ended)
+        solves_in_reset++;
+      settings_case = CASE_RESET_VALUES;
+      wait_solves_ended(position);
+      measured[solve_case] = solve_cycles_last;
+    end
+
+    position = solves_ended + 1;
+    send_estimate(settings_case);
+    wait_solves_started(position);
+    watch_status(position);
+    wait_position_decoded(position, 2);
+    status_tracking = 1'b0;
+    $display("%0d register resets, %0d solves ended with the register domain in reset", resets, solves_in_reset);
+    drain();
+  endtask
+
   // Both domains are reset between the tests of one run. Totals over the
   // whole run restart with them.
   task automatic restart_run();
@@ -2346,6 +2720,10 @@
       test_stall_status_bits();
     else if (test_name == "control_stall_clear")
       test_control_stall_clear();
+    else if (test_name == "register_reset_status")
+      test_register_reset_status();
+    else if (test_name == "register_reset_status_random")
+      test_register_reset_status_random();
     else
       fail($sformatf("unknown test %s", test_name));
   endtask
@@ -2364,6 +2742,7 @@
     void'($value$plusargs("seed=%d", seed));
     prod_random = 32'h9e37_79b9 ^ seed;
     dec_random = 32'h85eb_ca6b ^ (seed * 7919);
+    episode_random = 32'hc2b2_ae35 ^ (seed * 104729);
 
     cases_folder = "tests/cases";
     void'($value$plusargs("cases=%s", cases_folder));
@@ -2455,6 +2834,10 @@
     flag_set_reads = 0;
     flag_clear_reads = 0;
     flag_high_reads = 0;
+    status_tracking = 1'b0;
+    reset_entry_ps = 0;
+    reset_rise_ps = 0;
+    status_arrived = 1'b1;
     clear_compute_state();
     save_previous_orders();
     bin_valid_q = 1'b0;
@@ -2489,6 +2872,7 @@
         if (start > 0)
           restart_run();
         errors_before = errors;
+        test_start_ps = now_ps();
         run_test(run_name.substr(start, index - 1));
         if (run_name != test_name)
           $display("%s %s", errors == errors_before ? "PASS" : "FAIL", test_name);
diff -ru a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -13,7 +13,8 @@
 tests="workload workload:2 product_stall compute_reset register_reset swap_in_flight limits
 estimate_during_solve solve_before_swap ready_after_valid reset_stalled registers
 workload_ready_high ready_equals_valid stall_clear stall_clear_merge stall_clear_register_reset
-stall_resets stall_status_bits control_stall_clear"
+stall_resets stall_status_bits control_stall_clear
+register_reset_status register_reset_status_random register_reset_status_random:2"
 if [ $# -gt 0 ]; then
   tests="$*"
 fi

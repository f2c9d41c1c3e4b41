diff -ru a/tb/fde_tb.sv b/tb/fde_tb.sv
--- a/tb/fde_tb.sv	2026-12-23 22:55:28.967704738 +0000
+++ b/tb/fde_tb.sv	2026-12-23 22:55:28.971794657 +0000
@@ -34,10 +34,13 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_AFTER_VALID = 2;
+  localparam int READY_EQUALS_VALID = 3;
 
   localparam logic [3:0] CONTROL = 4'h0;
   localparam logic [3:0] NOISE_VARIANCE = 4'h1;
   localparam logic [3:0] STATUS = 4'h2;
+  localparam logic [31:0] STALL_CLEAR = 32'h0000_0004;
+  localparam logic [31:0] DECODER_STALLED = 32'h0000_0008;
 
   // solve cases of the vector files
   localparam int CASE_BPSK = 0;
@@ -130,6 +133,7 @@
   logic [31:0] llr_words [0:SETS*POOL*LLR_PAIRS-1];
 
   string test_name;
+  string run_name;
   string cases_folder;
   int errors;
   int cycle;
@@ -269,6 +273,19 @@
   longint solve_start_ps;
   longint est_release_ps;
 
+  // decoder stall flag, with the times from which it is surely 1 or surely 0 (-1 for none)
+  int stall_cycles;
+  longint stall_last_ps;
+  longint flag_set_ps;
+  longint flag_clear_ps;
+  longint clear_until_ps;
+  logic clear_writing;
+  logic reset_clearing;
+  logic clear_across_reset;
+  int flag_set_reads;
+  int flag_clear_reads;
+  int flag_high_reads;
+
   assign eng_bin_valid = bin_valid_q & rst_n;
   assign eng_bin_first = bin_first_q;
   assign eng_bin_data = bin_data_q;
@@ -276,7 +293,7 @@
   assign eng_time_valid = time_valid_q & rst_n;
   assign eng_time_first = time_first_q;
   assign eng_time_data = time_data_q;
-  assign dec_ready = dec_ready_q;
+  assign dec_ready = dec_mode == READY_EQUALS_VALID ? dec_valid : dec_ready_q;
   assign est_valid = est_valid_q & rst_n;
   assign est_first = est_first_q;
   assign est_data = est_data_q;
@@ -286,7 +303,7 @@
     if (errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL %s: %0d errors", test_name, errors);
+      $display("BENCH FAIL %s: %0d errors", run_name, errors);
     $finish;
   endtask
 
@@ -330,6 +347,53 @@
     return since_ps + STATUS_LIMIT * REG_PERIOD_PS;
   endfunction
 
+  function automatic logic [31:0] without_flag(input logic [31:0] value);
+    return value & ~DECODER_STALLED;
+  endfunction
+
+  // A stall sets the flag for sure only once every clear has reached the
+  // compute side, and a clear clears it for sure only with no stall since the
+  // clear's reg_ack, because the clear may be taken after the stall.
+  function automatic void note_stall();
+    stall_cycles++;
+    stall_last_ps = now_ps();
+    flag_clear_ps = -1;
+    if (flag_set_ps < 0 && rst_n === 1'b1 && release_cycles >= RESET_EDGES &&
+        !clear_writing && !reset_clearing && now_ps() > clear_until_ps)
+      flag_set_ps = now_ps();
+  endfunction
+
+  function automatic void open_clear();
+    flag_set_ps = -1;
+  endfunction
+
+  // a clear is taken by the settings bound after its reg_ack or the register reset's end
+  function automatic void close_clear(input longint from_ps);
+    longint arrival_ps;
+    arrival_ps = from_ps + SETTINGS_LIMIT * REG_PERIOD_PS;
+    if (arrival_ps > clear_until_ps)
+      clear_until_ps = arrival_ps;
+    if (stall_last_ps < from_ps && (flag_clear_ps < 0 || arrival_ps < flag_clear_ps))
+      flag_clear_ps = arrival_ps;
+  endfunction
+
+  // STATUS[3] against the flag of the last STATUS_LIMIT cycles before the request
+  task automatic check_flag_read(input logic [31:0] value);
+    if (value[3] === 1'b1)
+      flag_high_reads++;
+    if (flag_set_ps >= 0 && request_edge_ps >= flag_set_ps + STATUS_LIMIT * REG_PERIOD_PS) begin
+      flag_set_reads++;
+      if (value[3] !== 1'b1)
+        fail($sformatf("STATUS read %08h with decoder_stalled low %0d clk_reg cycles after a stall",
+                       value, (request_edge_ps - flag_set_ps) / REG_PERIOD_PS));
+    end else if (flag_clear_ps >= 0 && request_edge_ps >= flag_clear_ps + STATUS_LIMIT * REG_PERIOD_PS) begin
+      flag_clear_reads++;
+      if (value[3] !== 1'b0)
+        fail($sformatf("STATUS read %08h with decoder_stalled high %0d clk_reg cycles after it was surely cleared, with no stall since",
+                       value, (request_edge_ps - flag_clear_ps) / REG_PERIOD_PS));
+    end
+  endtask
+
   // estimate queue entries: case, word count and whether est_first is sent
   function automatic int estimate_entry(input int solve_case, input int words, input logic with_first);
     return solve_case | (words << 8) | (with_first ? (1 << 20) : 0);
@@ -391,8 +455,9 @@
     logic settled;
     count = int'(value[31:16]);
     order = int'(value[7:4]);
-    if (value[15:8] !== 8'h0 || value[3] !== 1'b0)
-      fail($sformatf("STATUS read %08h with bits 15 to 8 or bit 3 set", value));
+    if (value[15:8] !== 8'h0)
+      fail($sformatf("STATUS read %08h with bits 15 to 8 set", value));
+    check_flag_read(value);
     matched = count < MAX_SOLVES && count <= solves_ended && order == expected_order(count);
     settled = reset_cycles == 0 && release_cycles >= RESET_EDGES &&
               request_edge_ps >= compute_reset_end_ps + STATUS_LIMIT * REG_PERIOD_PS;
@@ -405,7 +470,7 @@
       if (count != solves_ended || order != expected_order(solves_ended))
         fail($sformatf("STATUS read %08h at the bound: solve_count %0d and solve_order %0d expected",
                        value, solves_ended, expected_order(solves_ended)));
-      else if (last_position == solves_ended && value !== expected_status())
+      else if (last_position == solves_ended && without_flag(value) !== expected_status())
         fail($sformatf("STATUS read %08h at the bound, expected %08h", value, expected_status()));
       else if (count > 0)
         orders_checked |= 1 << order;
@@ -758,9 +823,14 @@
   always @(posedge clk) begin
     logic ready;
     cycle++;
+    if (dec_valid === 1'b1 && dec_ready !== 1'b1)
+      note_stall();
     if (!rst_n) begin
       reset_cycles++;
       release_cycles = 0;
+      flag_set_ps = -1;
+      if (clear_writing || reset_clearing || now_ps() <= clear_until_ps)
+        clear_across_reset = 1'b1;
       held_prod = 1'b0;
       held_dec = 1'b0;
       if (reset_cycles >= 5)
@@ -775,6 +845,14 @@
       if (release_cycles == RESET_EDGES) begin
         note_status_change(now_ps());
         compute_reset_end_ps = now_ps();
+
+        // A clear cut short by the reset may still come with the settings
+        // fetched after it, so it is given both bounds from the reset's end.
+        if (flag_clear_ps < 0 || flag_clear_ps > now_ps())
+          flag_clear_ps = now_ps();
+        if (clear_across_reset && now_ps() + (STATUS_LIMIT + SETTINGS_LIMIT) * REG_PERIOD_PS > clear_until_ps)
+          clear_until_ps = now_ps() + (STATUS_LIMIT + SETTINGS_LIMIT) * REG_PERIOD_PS;
+        clear_across_reset = 1'b0;
       end
       if (release_cycles == 5)
         check_compute_ready();
@@ -872,6 +950,12 @@
     if (!rst_reg_n) begin
       reset_reg_cycles++;
       release_reg_cycles = 0;
+
+      // the register reset requests a clear of the flag
+      if (reset_reg_cycles == 1) begin
+        reset_clearing = 1'b1;
+        open_clear();
+      end
       if (reset_reg_cycles >= 4 && reg_ack !== 1'b0 && !reset_reg_reported) begin
         reset_reg_reported = 1'b1;
         fail($sformatf("reg_ack %b with rst_reg_n low for %0d cycles", reg_ack, reset_reg_cycles));
@@ -880,8 +964,12 @@
       reset_reg_cycles = 0;
       reset_reg_reported = 1'b0;
       release_reg_cycles++;
-      if (release_reg_cycles == RESET_EDGES)
+      if (release_reg_cycles == RESET_EDGES) begin
         register_reset_end_ps = now_ps();
+        if (reset_clearing)
+          close_clear(register_reset_end_ps);
+        reset_clearing = 1'b0;
+      end
       if (reg_ack === 1'b1 && reg_ack_previous !== 1'b1 && reg_req !== 1'b1)
         fail("reg_ack rose with no request");
     end
@@ -921,6 +1009,12 @@
   // register port master
   task automatic complete_access(input int limit, output logic [31:0] result);
     int waited;
+    logic clearing;
+    clearing = reg_write === 1'b1 && reg_addr == CONTROL && reg_wdata[2] === 1'b1;
+    if (clearing) begin
+      clear_writing = 1'b1;
+      open_clear();
+    end
     waited = 0;
     do begin
       @(posedge clk_reg);
@@ -933,6 +1027,10 @@
     if (waited > limit)
       fail($sformatf("reg_ack for address %0d came %0d cycles after the request", reg_addr, waited - 1));
     result = reg_rdata;
+    if (clearing) begin
+      close_clear(ack_rise_ps);
+      clear_writing = 1'b0;
+    end
     #0.5;
     reg_req = 1'b0;
     waited = 0;
@@ -944,17 +1042,36 @@
       abort("reg_ack held high after the request fell");
   endtask
 
+  // One process performs the accesses of every test. Verilator builds a copy
+  // of a task at each call, so the checks of a read are built once here.
+  logic access_pending = 1'b0;
+  logic access_write;
+  logic [3:0] access_address;
+  logic [31:0] access_data;
+  logic [31:0] access_result;
+
   // inputs change half a nanosecond after the edge to stay clear of it
-  task automatic request_access(input logic write, input logic [3:0] address, input logic [31:0] data,
-                                output logic [31:0] result);
+  initial forever begin
+    wait (access_pending === 1'b1);
     #0.5;
-    reg_write = write;
-    reg_addr = address;
-    reg_wdata = data;
+    reg_write = access_write;
+    reg_addr = access_address;
+    reg_wdata = access_data;
     reg_req = 1'b1;
-    complete_access(ACK_LIMIT, result);
-    if (address == STATUS)
-      check_status_read(result);
+    complete_access(ACK_LIMIT, access_result);
+    if (access_address == STATUS)
+      check_status_read(access_result);
+    access_pending = 1'b0;
+  end
+
+  task automatic request_access(input logic write, input logic [3:0] address, input logic [31:0] data,
+                                output logic [31:0] result);
+    access_write = write;
+    access_address = address;
+    access_data = data;
+    access_pending = 1'b1;
+    wait (access_pending === 1'b0);
+    result = access_result;
   endtask
 
   task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
@@ -973,7 +1090,7 @@
   task automatic check_register(input logic [3:0] address, input logic [31:0] expected);
     logic [31:0] result;
     register_access(1'b0, address, 32'h0, result);
-    if (result !== expected)
+    if (address == STATUS ? without_flag(result) !== expected : result !== expected)
       fail($sformatf("address %0d read %08h, expected %08h", address, result, expected));
   endtask
 
@@ -1008,7 +1125,7 @@
           @(posedge clk_reg);
       request_access(1'b0, STATUS, 32'h0, result);
       reads++;
-      if (result === expected_status()) begin
+      if (without_flag(result) === expected_status()) begin
         done = 1'b1;
       end else if (request_edge_ps >= status_bound_ps()) begin
         fail($sformatf("STATUS read %08h at %0d clk_reg cycles after the change, expected %08h after %0d reads",
@@ -1039,6 +1156,116 @@
     watch_status(position);
   endtask
 
+  // STATUS read back to back until a read requested at or after the bound has
+  // checked decoder_stalled, with the read that could straddle the bound held
+  // back to the edge before it
+  task automatic watch_flag(input logic expected);
+    logic [31:0] result;
+    longint bound_ps;
+    longint seen_ps;
+    int checked;
+    int reads;
+    logic done;
+    reads = 0;
+    seen_ps = -1;
+    done = 1'b0;
+    while (!done) begin
+      bound_ps = (expected ? flag_set_ps : flag_clear_ps) + STATUS_LIMIT * REG_PERIOD_PS;
+      @(posedge clk_reg);
+      if ((expected ? flag_set_ps : flag_clear_ps) >= 0 && now_ps() + 8 * REG_PERIOD_PS >= bound_ps)
+        while (now_ps() + REG_PERIOD_PS < bound_ps)
+          @(posedge clk_reg);
+      checked = flag_set_reads + flag_clear_reads;
+      request_access(1'b0, STATUS, 32'h0, result);
+      reads++;
+      if (result[3] !== expected)
+        seen_ps = -1;
+      else if (seen_ps < 0)
+        seen_ps = request_edge_ps;
+      bound_ps = (expected ? flag_set_ps : flag_clear_ps) + STATUS_LIMIT * REG_PERIOD_PS;
+      if ((expected ? flag_set_ps : flag_clear_ps) >= 0 && request_edge_ps >= bound_ps) begin
+        done = 1'b1;
+        if (flag_set_reads + flag_clear_reads == checked)
+          fail("the read at the bound was not checked for decoder_stalled");
+        else if (seen_ps >= 0 && reads > 1)
+          $display("decoder_stalled read %b from %0d clk_reg cycles before its bound",
+                   expected, (bound_ps - seen_ps) / REG_PERIOD_PS);
+      end else if (reads >= WATCH_READS) begin
+        abort($sformatf("no bound for decoder_stalled at %b within %0d STATUS reads (%0d stall cycles, clears pending until %0d ps)",
+                        expected, reads, stall_cycles, clear_until_ps));
+      end
+    end
+  endtask
+
+  // dec_ready low until the equalizer has offered a pair in count of those
+  // cycles, once every clear has surely arrived
+  task automatic stall_decoder(input int count);
+    int target;
+    int waited;
+    while (now_ps() <= clear_until_ps)
+      @(negedge clk);
+    target = stall_cycles + count;
+    waited = 0;
+    dec_hold = 1'b1;
+    while (stall_cycles < target && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    dec_hold = 1'b0;
+    if (stall_cycles < target)
+      abort("dec_valid stayed low while dec_ready was held low");
+  endtask
+
+  // the next access is requested in the clk_reg cycle after reg_ack falls
+  task automatic quick_access(input int idle, input logic write, input logic [3:0] address,
+                              input logic [31:0] data, input logic [31:0] expected);
+    logic [31:0] result;
+    repeat (idle) @(posedge clk_reg);
+    request_access(write, address, data, result);
+    if ((address == STATUS ? without_flag(result) : result) !== expected)
+      fail($sformatf("%s of %08h at address %0d returned %08h, expected %08h",
+                     write ? "write" : "read", data, address, result, expected));
+  endtask
+
+  // an access across a register reset, first seen at the given clk_reg edge
+  // after rst_reg_n rises, or raised during the reset for edge 0
+  task automatic register_reset_access(input int first_edge, input logic write, input logic [3:0] address,
+                                       input logic [31:0] data, input logic [31:0] returned);
+    logic [31:0] result;
+    @(posedge clk_reg);
+    #1.1;
+    rst_reg_n = 1'b0;
+    repeat (5) @(posedge clk_reg);
+    if (first_edge == 0) begin
+      #0.5;
+      reg_write = write;
+      reg_addr = address;
+      reg_wdata = data;
+      reg_req = 1'b1;
+    end
+    repeat (5) @(posedge clk_reg);
+    #1.1;
+    rst_reg_n = 1'b1;
+    if (first_edge > 0) begin
+      repeat (first_edge - 1) @(posedge clk_reg);
+      #0.5;
+      reg_write = write;
+      reg_addr = address;
+      reg_wdata = data;
+      reg_req = 1'b1;
+    end
+    complete_access(ACK_LIMIT + 4, result);
+    if (address == STATUS) begin
+      check_flag_read(result);
+      if (result !== 32'h0 && without_flag(result) !== expected_status())
+        fail($sformatf("STATUS read %08h at clk_reg edge %0d after rst_reg_n rose, expected 0 or %08h",
+                       result, first_edge, expected_status()));
+    end else if (result !== returned) begin
+      fail($sformatf("%s of %08h at address %0d at clk_reg edge %0d after rst_reg_n rose returned %08h, expected %08h",
+                     write ? "write" : "read", data, address, first_edge, result, returned));
+    end
+  endtask
+
   // sequencing helpers, on the falling edge of clk
   task automatic wait_cycles(input int count);
     repeat (count) @(negedge clk);
@@ -1153,13 +1380,13 @@
   endtask
 
   // tests
-  task automatic test_workload();
+  task automatic test_workload(input int low_percent);
     real line_rate;
     real ready_low_percent;
     int symbols_in;
     int symbols_out;
-    dec_mode = READY_RANDOM;
-    dec_low_percent = 15;
+    dec_mode = low_percent > 0 ? READY_RANDOM : READY_ALWAYS;
+    dec_low_percent = low_percent;
     configure(CASE_BPSK);
     bins_remaining = 100000;
     wait_decoded(3);
@@ -1180,14 +1407,28 @@
                         (ready_cycles_last - ready_cycles_first);
     symbols_in = bin_blocks_accepted * DATA_SYMBOLS;
     symbols_out = llr_transfers * 2;
-    $display("FIGURE line_rate_msps %0.1f", line_rate);
-    $display("FIGURE solve_cycles %0d", solve_cycles_max);
-    $display("FIGURE ff_latency_cycles %0d", latency_max);
-    $display("FIGURE dec_ready_low_pct %0.1f", ready_low_percent);
-    $display("FIGURE blocks_in %0d", bin_blocks_accepted);
-    $display("FIGURE blocks_out %0d", blocks_decoded);
-    $display("FIGURE symbols_in %0d", symbols_in);
-    $display("FIGURE symbols_out %0d", symbols_out);
+
+    // the figures come from the stalled run alone
+    if (low_percent > 0) begin
+      $display("FIGURE line_rate_msps %0.1f", line_rate);
+      $display("FIGURE solve_cycles %0d", solve_cycles_max);
+      $display("FIGURE ff_latency_cycles %0d", latency_max);
+      $display("FIGURE dec_ready_low_pct %0.1f", ready_low_percent);
+      $display("FIGURE blocks_in %0d", bin_blocks_accepted);
+      $display("FIGURE blocks_out %0d", blocks_decoded);
+      $display("FIGURE symbols_in %0d", symbols_in);
+      $display("FIGURE symbols_out %0d", symbols_out);
+    end else begin
+      $display("line rate %0.1f Msymbol/s with dec_ready high", line_rate);
+    end
+
+    // decoder_stalled set by the stalls, and never with dec_ready high
+    watch_flag(low_percent > 0);
+    if (low_percent == 0 && (stall_cycles != 0 || flag_high_reads != 0))
+      fail($sformatf("%0d stall cycles and %0d STATUS reads with decoder_stalled high while dec_ready was high",
+                     stall_cycles, flag_high_reads));
+    $display("STATUS reads: %0d checked for decoder_stalled high, %0d for low, %0d read it high",
+             flag_set_reads, flag_clear_reads, flag_high_reads);
 
     // every data symbol out once, in order, and matching its reference
     if (symbols_out != symbols_in || blocks_decoded != bin_blocks_accepted)
@@ -1322,12 +1563,13 @@
     complete_access(ACK_LIMIT + 4, result);
     if (first_address == STATUS) begin
       // the reset value until the current status arrives
-      if (result !== 32'h0 && result !== expected_status())
+      check_flag_read(result);
+      if (result !== 32'h0 && without_flag(result) !== expected_status())
         fail($sformatf("first STATUS read after rst_reg_n returned %08h, expected 0 or %08h",
                        result, expected_status()));
-      while (result !== expected_status() && request_edge_ps < status_bound_ps()) begin
+      while (without_flag(result) !== expected_status() && request_edge_ps < status_bound_ps()) begin
         register_access(1'b0, STATUS, 32'h0, result);
-        if (result !== 32'h0 && result !== expected_status())
+        if (result !== 32'h0 && without_flag(result) !== expected_status())
           fail($sformatf("STATUS read %08h after rst_reg_n, expected 0 or %08h", result, expected_status()));
       end
     end else if (result !== first_value) begin
@@ -1768,13 +2010,356 @@
     poll_status();
   endtask
 
+  task automatic test_ready_equals_valid();
+    logic [31:0] result;
+    logic done;
+    dec_mode = READY_EQUALS_VALID;
+    configure(CASE_QPSK);
+    bins_remaining = 100000;
+    done = 1'b0;
+    fork
+      begin
+        wait_decoded(2);
+        send_estimate(CASE_QPSK);
+        wait_solves_ended(1);
+        wait_position_decoded(1, 3);
+        done = 1'b1;
+      end
+      while (!done)
+        register_access(1'b0, STATUS, 32'h0, result);
+    join
+    drain();
+    watch_flag(1'b0);
+    if (stall_cycles != 0 || flag_high_reads != 0)
+      fail($sformatf("%0d stall cycles and %0d STATUS reads with decoder_stalled high while dec_ready followed dec_valid",
+                     stall_cycles, flag_high_reads));
+    $display("%0d blocks decoded, %0d STATUS reads checked for decoder_stalled low", blocks_decoded, flag_clear_reads);
+  endtask
+
+  task automatic test_stall_clear();
+    logic [31:0] control;
+    control = {30'h0, solve_words[CASE_QPSK][33:32]};
+    configure(CASE_QPSK);
+    bins_remaining = 100000;
+    wait_decoded(1);
+
+    // stall, clear, stall, clear, with STATUS read throughout
+    repeat (2) begin
+      fork
+        stall_decoder(8);
+        watch_flag(1'b1);
+      join
+      write_register(CONTROL, control | STALL_CLEAR, control);
+      watch_flag(1'b0);
+    end
+    drain();
+  endtask
+
+  // The clear must survive writes that merge into one settings transfer. An
+  // earlier clear leaves the last settings sent with bit 2 at 1, as a design
+  // that clears on a change of that bit would need it to be. The idle cycles
+  // between accesses move the writes against the transfers.
+  task automatic test_stall_clear_merge();
+    logic [31:0] control;
+    logic [31:0] noise;
+    longint first_ps;
+    control = {30'h0, solve_words[CASE_QPSK][33:32]};
+    noise = solve_words[CASE_QPSK][31:0];
+    configure(CASE_QPSK);
+    bins_remaining = 100000;
+    wait_decoded(1);
+    write_register(CONTROL, control | STALL_CLEAR, control);
+    watch_flag(1'b0);
+
+    for (int idle = 0; idle < 4; idle++) begin
+      fork
+        stall_decoder(8);
+        watch_flag(1'b1);
+      join
+      quick_access(idle, 1'b1, CONTROL, control | STALL_CLEAR, control);
+      first_ps = request_edge_ps;
+      quick_access(idle, 1'b1, NOISE_VARIANCE, noise, noise);
+      quick_access(idle, 1'b1, CONTROL, control, control);
+      quick_access(idle, 1'b1, CONTROL, control | STALL_CLEAR, control);
+      $display("four writes %0d clk_reg cycles apart", (request_edge_ps - first_ps) / REG_PERIOD_PS / 3);
+      watch_flag(1'b0);
+
+      // a clear at each place in a train of writes, then written back without it
+      for (int position = 0; position < 4; position++) begin
+        fork
+          stall_decoder(8);
+          watch_flag(1'b1);
+        join
+        for (int index = 0; index < 6; index++)
+          if (index == position)
+            quick_access(idle, 1'b1, CONTROL, control | STALL_CLEAR, control);
+          else if (index == position + 1)
+            quick_access(idle, 1'b1, CONTROL, control, control);
+          else
+            quick_access(idle, 1'b1, NOISE_VARIANCE, noise, noise);
+        watch_flag(1'b0);
+      end
+    end
+    check_settings(CASE_QPSK);
+    drain();
+  endtask
+
+  // the register reset clears the flag whatever CONTROL write follows it
+  task automatic test_stall_clear_register_reset();
+    logic [31:0] control;
+    int edges [5];
+    edges = '{0, 4, 5, 6, 7};
+    control = {30'h0, solve_words[CASE_QPSK][33:32]};
+    configure(CASE_QPSK);
+    bins_remaining = 100000;
+    wait_decoded(1);
+    foreach (edges[index]) begin
+      fork
+        stall_decoder(8);
+        watch_flag(1'b1);
+      join
+      register_reset_access(edges[index], 1'b1, CONTROL, control, control);
+      check_register(CONTROL, control);
+      check_register(NOISE_VARIANCE, 32'h0);
+      watch_flag(1'b0);
+    end
+    drain();
+  endtask
+
+  // each reset alone in traffic, with an access in the first cycle after it
+  task automatic test_stall_resets();
+    logic [31:0] control;
+    logic [31:0] noise;
+    control = {30'h0, solve_words[CASE_QPSK][33:32]};
+    noise = solve_words[CASE_QPSK][31:0];
+    dec_mode = READY_RANDOM;
+    dec_low_percent = 15;
+    configure(CASE_QPSK);
+    bins_remaining = 100000;
+    wait_decoded(1);
+    watch_flag(1'b1);
+
+    // compute reset, with dec_ready high from just before it
+    dec_mode = READY_ALWAYS;
+    wait_cycles(10);
+    assert_compute_reset();
+    wait_cycles(24);
+    release_compute_reset();
+    while (rst_n !== 1'b1 || release_cycles < RESET_EDGES)
+      @(posedge clk);
+    watch_flag(1'b0);
+    check_settings(CASE_QPSK);
+    wait_decoded(1);
+    watch_flag(1'b0);
+    dec_mode = READY_RANDOM;
+    wait_decoded(2);
+    watch_flag(1'b1);
+
+    // register reset, with a clear or a STATUS read in the first cycle after it
+    for (int first_edge = 4; first_edge <= 5; first_edge++) begin
+      dec_mode = READY_RANDOM;
+      wait_cycles(300);
+      watch_flag(1'b1);
+      dec_mode = READY_ALWAYS;
+      wait_cycles(10);
+      register_reset_access(first_edge, 1'b1, CONTROL, control | STALL_CLEAR, control);
+      check_register(CONTROL, control);
+      check_register(NOISE_VARIANCE, 32'h0);
+      watch_flag(1'b0);
+      write_register(NOISE_VARIANCE, noise, noise);
+
+      dec_mode = READY_RANDOM;
+      wait_cycles(300);
+      watch_flag(1'b1);
+      dec_mode = READY_ALWAYS;
+      wait_cycles(10);
+      register_reset_access(first_edge, 1'b0, STATUS, 32'h0, 32'h0);
+      check_register(CONTROL, 32'h0000_0002);
+      check_register(NOISE_VARIANCE, 32'h0);
+      watch_flag(1'b0);
+      write_register(CONTROL, control, control);
+      write_register(NOISE_VARIANCE, noise, noise);
+    end
+    poll_status();
+    drain();
+  endtask
+
+  task automatic check_noise_bits();
+    logic [31:0] values [5];
+    values = '{32'h0000_000c, 32'h0000_0008, 32'h0000_0004, 32'h0, 32'hffff_fff7};
+    foreach (values[index]) begin
+      write_register(NOISE_VARIANCE, values[index], values[index]);
+      check_register(NOISE_VARIANCE, values[index]);
+    end
+  endtask
+
+  task automatic check_status_bits(input logic swap, input logic stalled);
+    logic [31:0] result;
+    register_access(1'b0, STATUS, 32'h0, result);
+    if (result[2] !== swap || result[3] !== stalled)
+      fail($sformatf("STATUS read %08h, expected swap_pending %b and decoder_stalled %b", result, swap, stalled));
+  endtask
+
+  // NOISE_VARIANCE bits 2 and 3 and STATUS bits 2 and 3 share read data bits
+  task automatic test_stall_status_bits();
+    logic [31:0] control;
+    logic [31:0] noise;
+    control = {30'h0, solve_words[CASE_BPSK][33:32]};
+    noise = solve_words[CASE_BPSK][31:0];
+    dec_mode = READY_RANDOM;
+    dec_low_percent = 15;
+    configure(CASE_BPSK);
+    bins_remaining = 100000;
+    wait_decoded(2);
+    drain();
+    watch_flag(1'b1);
+    check_noise_bits();
+    check_status_bits(1'b0, 1'b1);
+
+    // a solve with no blocks after it leaves its swap pending
+    write_register(NOISE_VARIANCE, noise, noise);
+    send_estimate(CASE_BPSK);
+    wait_solves_ended(1);
+    poll_status();
+    check_status_bits(1'b1, 1'b1);
+    check_noise_bits();
+    check_status_bits(1'b1, 1'b1);
+    write_register(CONTROL, control | STALL_CLEAR, control);
+    watch_flag(1'b0);
+    check_status_bits(1'b1, 1'b0);
+    check_noise_bits();
+    check_status_bits(1'b1, 1'b0);
+
+    // the next block takes the new set
+    write_register(NOISE_VARIANCE, noise, noise);
+    bins_remaining = 2;
+    wait_position_decoded(1, 1);
+    poll_status();
+    drain();
+  endtask
+
+  // CONTROL[2] reads 0, also in the cycle after a write of it at 1
+  task automatic test_control_stall_clear();
+    logic [31:0] control;
+    control = {30'h0, solve_words[CASE_QPSK][33:32]};
+    check_register(CONTROL, 32'h0000_0002);
+    quick_access(0, 1'b1, CONTROL, STALL_CLEAR, 32'h0);
+    quick_access(0, 1'b0, CONTROL, 32'h0, 32'h0);
+    quick_access(0, 1'b1, CONTROL, 32'h0000_0007, 32'h0000_0003);
+    quick_access(0, 1'b0, CONTROL, 32'h0, 32'h0000_0003);
+    quick_access(0, 1'b1, CONTROL, 32'hffff_ffff, 32'h0000_0003);
+    quick_access(0, 1'b0, CONTROL, 32'h0, 32'h0000_0003);
+    quick_access(0, 1'b1, CONTROL, 32'h0000_0006, 32'h0000_0002);
+    quick_access(0, 1'b0, CONTROL, 32'h0, 32'h0000_0002);
+
+    // again with the flag set and the clear in flight
+    dec_mode = READY_RANDOM;
+    dec_low_percent = 15;
+    configure(CASE_QPSK);
+    bins_remaining = 100000;
+    wait_decoded(1);
+    watch_flag(1'b1);
+    dec_mode = READY_ALWAYS;
+    wait_cycles(10);
+    quick_access(0, 1'b1, CONTROL, control | STALL_CLEAR, control);
+    quick_access(0, 1'b0, CONTROL, 32'h0, control);
+    quick_access(0, 1'b0, STATUS, 32'h0, expected_status());
+    quick_access(0, 1'b0, CONTROL, 32'h0, control);
+    watch_flag(1'b0);
+    check_register(CONTROL, control);
+    drain();
+  endtask
+
+  // Both domains are reset between the tests of one run. Totals over the
+  // whole run restart with them.
+  task automatic restart_run();
+    bins_remaining = 0;
+    wait_cycles(20);
+    prod_mode = READY_ALWAYS;
+    prod_low_percent = 0;
+    prod_hold = 1'b0;
+    dec_mode = READY_ALWAYS;
+    dec_low_percent = 0;
+    dec_hold = 1'b0;
+    est_release_ps = 0;
+    assert_compute_reset();
+    rst_reg_n = 1'b0;
+    repeat (8) @(posedge clk_reg);
+    #0.2;
+    rst_reg_n = 1'b1;
+    #7.1;
+    rst_n = 1'b1;
+    repeat (20) @(posedge clk_reg);
+    bin_blocks_accepted = 0;
+    llr_transfers = 0;
+    llr_matched = 0;
+    completions = 0;
+    ready_cycles = 0;
+    ready_low_cycles = 0;
+    stall_cycles = 0;
+    flag_set_reads = 0;
+    flag_clear_reads = 0;
+    flag_high_reads = 0;
+  endtask
+
+  task automatic run_test(input string name);
+    test_name = name;
+    if (test_name == "workload")
+      test_workload(15);
+    else if (test_name == "product_stall")
+      test_product_stall();
+    else if (test_name == "compute_reset") begin
+      test_compute_reset();
+      test_status_during_reset();
+    end
+    else if (test_name == "register_reset")
+      test_register_reset();
+    else if (test_name == "swap_in_flight")
+      test_swap_in_flight();
+    else if (test_name == "limits")
+      test_limits();
+    else if (test_name == "estimate_during_solve")
+      test_estimate_during_solve();
+    else if (test_name == "solve_before_swap")
+      test_solve_before_swap();
+    else if (test_name == "ready_after_valid")
+      test_ready_after_valid();
+    else if (test_name == "reset_stalled")
+      test_reset_stalled();
+    else if (test_name == "registers")
+      test_registers();
+    else if (test_name == "status_during_reset")
+      test_status_during_reset();
+    else if (test_name == "workload_ready_high")
+      test_workload(0);
+    else if (test_name == "ready_equals_valid")
+      test_ready_equals_valid();
+    else if (test_name == "stall_clear")
+      test_stall_clear();
+    else if (test_name == "stall_clear_merge")
+      test_stall_clear_merge();
+    else if (test_name == "stall_clear_register_reset")
+      test_stall_clear_register_reset();
+    else if (test_name == "stall_resets")
+      test_stall_resets();
+    else if (test_name == "stall_status_bits")
+      test_stall_status_bits();
+    else if (test_name == "control_stall_clear")
+      test_control_stall_clear();
+    else
+      fail($sformatf("unknown test %s", test_name));
+  endtask
+
   // test sequence
   initial begin
     int seed;
+    int start;
+    int errors_before;
     errors = 0;
     cycle = 0;
-    test_name = "workload";
-    void'($value$plusargs("test=%s", test_name));
+    run_name = "workload";
+    void'($value$plusargs("test=%s", run_name));
+    test_name = run_name;
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     prod_random = 32'h9e37_79b9 ^ seed;
@@ -1859,6 +2444,17 @@
     est_release_ps = 0;
     compute_reset_end_ps = 0;
     orders_checked = 0;
+    stall_cycles = 0;
+    stall_last_ps = -1;
+    flag_set_ps = -1;
+    flag_clear_ps = -1;
+    clear_until_ps = 0;
+    clear_writing = 1'b0;
+    reset_clearing = 1'b0;
+    clear_across_reset = 1'b0;
+    flag_set_reads = 0;
+    flag_clear_reads = 0;
+    flag_high_reads = 0;
     clear_compute_state();
     save_previous_orders();
     bin_valid_q = 1'b0;
@@ -1886,34 +2482,19 @@
     rst_n = 1'b1;
     repeat (20) @(posedge clk_reg);
 
-    if (test_name == "workload")
-      test_workload();
-    else if (test_name == "product_stall")
-      test_product_stall();
-    else if (test_name == "compute_reset") begin
-      test_compute_reset();
-      test_status_during_reset();
+    // a run may chain tests, separated by commas, with both domains reset between them
+    start = 0;
+    for (int index = 0; index <= run_name.len(); index++) begin
+      if (index == run_name.len() || run_name[index] == ",") begin
+        if (start > 0)
+          restart_run();
+        errors_before = errors;
+        run_test(run_name.substr(start, index - 1));
+        if (run_name != test_name)
+          $display("%s %s", errors == errors_before ? "PASS" : "FAIL", test_name);
+        start = index + 1;
+      end
     end
-    else if (test_name == "register_reset")
-      test_register_reset();
-    else if (test_name == "swap_in_flight")
-      test_swap_in_flight();
-    else if (test_name == "limits")
-      test_limits();
-    else if (test_name == "estimate_during_solve")
-      test_estimate_during_solve();
-    else if (test_name == "solve_before_swap")
-      test_solve_before_swap();
-    else if (test_name == "ready_after_valid")
-      test_ready_after_valid();
-    else if (test_name == "reset_stalled")
-      test_reset_stalled();
-    else if (test_name == "registers")
-      test_registers();
-    else if (test_name == "status_during_reset")
-      test_status_during_reset();
-    else
-      fail($sformatf("unknown test %s", test_name));
 
     if (latency_max > LATENCY_LIMIT)
       fail($sformatf("bin to product took %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
diff -ru a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-23 22:55:28.967842931 +0000
+++ b/tb/run.sh	2026-12-23 22:55:28.971962635 +0000
@@ -9,9 +9,11 @@
   -Mdir "$build/obj" -o fde_tb tb/fde_tb.sv rtl/*.sv tests/models/*.v > "$build/verilator.log" 2>&1 ||
   { tail -20 "$build/verilator.log"; exit 1; }
 
-# a run is a test name, with :N for a seed other than 1
+# a run is a test name, or names joined by commas, with :N for a seed other than 1
 tests="workload workload:2 product_stall compute_reset register_reset swap_in_flight limits
-estimate_during_solve solve_before_swap ready_after_valid reset_stalled registers"
+estimate_during_solve solve_before_swap ready_after_valid reset_stalled registers
+workload_ready_high ready_equals_valid stall_clear stall_clear_merge stall_clear_register_reset
+stall_resets stall_status_bits control_stall_clear"
 if [ $# -gt 0 ]; then
   tests="$*"
 fi

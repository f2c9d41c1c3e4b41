diff -ruN a/tests/unit/crossing/run.sh b/tests/unit/crossing/run.sh
--- a/tests/unit/crossing/run.sh
+++ b/tests/unit/crossing/run.sh
@@ -0,0 +1,97 @@
+#!/bin/sh
+set -e
+ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
+SOURCE=${SOURCE:-$ROOT}
+BUILD=${BUILD:-$ROOT/build/crossing}
+JOBS=${JOBS:-2}
+SEEDS=${SEEDS-1 2 3 4}
+STOP_SEEDS=${STOP_SEEDS-5 6}
+EPISODES=${EPISODES:-2000}
+REGISTERS=$SOURCE/rtl/fde_registers.sv
+
+# broken copies of the status receiver, to show that the bench fails on them
+if [ "$1" = "--bad" ]; then
+  case "$2" in
+    release_1_3|no_settle) ;;
+    *) echo "--bad takes release_1_3 or no_settle"; exit 2 ;;
+  esac
+  BUILD=$BUILD/bad_$2
+  mkdir -p "$BUILD"
+  edited=1
+  python3 - "$2" "$REGISTERS" "$BUILD/fde_registers.sv" <<'EOF' || edited=0
+import re
+import sys
+
+mode, source, target = sys.argv[1:]
+text = open(source).read()
+ack = r"status_ack <= reset_reg \| ~settled\[1\] \| status_request_sync;"
+if mode == "no_settle":
+    text, count = re.subn(ack, "status_ack <= reset_reg | status_request_sync;", text)
+else:
+    # release 1.3 clears the acknowledge in reset and sets it only on a take
+    blocks = (r"always_ff @\(posedge clk_reg\)\s*" + ack + r"\s*"
+              r"always_ff @\(posedge clk_reg\)\s*if \(reset_reg\)\s*status <= 24'd0;\s*"
+              r"else if \(status_received\)\s*status <= ([^;]*);\n")
+    receiver = ("always_ff @(posedge clk_reg) begin\n"
+                "    if (reset_reg) begin\n"
+                "      status_ack <= 1'b0;\n"
+                "      status <= 24'd0;\n"
+                "    end else if (status_received) begin\n"
+                "      status_ack <= 1'b1;\n"
+                "      status <= \\1;\n"
+                "    end else if (~status_request_sync) begin\n"
+                "      status_ack <= 1'b0;\n"
+                "    end\n"
+                "  end\n")
+    text, count = re.subn(blocks, receiver, text)
+open(target, "w").write(text)
+sys.exit(0 if count == 1 else 1)
+EOF
+  if [ $edited -eq 0 ] || cmp -s "$REGISTERS" "$BUILD/fde_registers.sv"; then
+    echo "the bad copy of fde_registers is unchanged"
+    echo "CROSSING UNIT FAIL"
+    exit 1
+  fi
+  grep -n "status_ack <=" "$BUILD/fde_registers.sv"
+  REGISTERS=$BUILD/fde_registers.sv
+fi
+mkdir -p "$BUILD"
+
+SOURCES="$ROOT/tests/unit/crossing/tb_crossing.sv $REGISTERS
+  $SOURCE/rtl/fde_register_crossing.sv $SOURCE/rtl/fde_sync.sv"
+
+if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
+    --top-module tb_crossing -Mdir "$BUILD/obj" -o sim $SOURCES > "$BUILD/verilate.log" 2>&1; then
+  tail -20 "$BUILD/verilate.log"
+  echo "CROSSING UNIT FAIL: verilator"
+  exit 1
+fi
+
+# one line per run, and the first error of a failing run
+failures=0
+run() {
+  log=$BUILD/$1.log
+  start=$(date +%s%N)
+  status=0
+  timeout 60 "$BUILD/obj/sim" +seed="$2" +episodes="$EPISODES" $3 > "$log" 2>&1 || status=$?
+  elapsed=$(( ($(date +%s%N) - start) / 10000000 ))
+  result=$(grep -E "^CROSSING (PASS|FAIL)" "$log" || echo "CROSSING FAIL seed $2: simulation exit $status")
+  printf "%-22s %3d.%02d s  %s\n" "$1" $((elapsed / 100)) $((elapsed % 100)) "$result"
+  if [ $status -ne 0 ] || ! echo "$result" | grep -q "^CROSSING PASS"; then
+    grep -m 1 "^FAIL" "$log" | sed "s/^/    /" || true
+    failures=$((failures + 1))
+  fi
+}
+
+for seed in $SEEDS; do
+  run "seed_$seed" "$seed" ""
+done
+for seed in $STOP_SEEDS; do
+  run "seed_${seed}_stopped_clk" "$seed" "+stop_clk"
+done
+
+if [ $failures -ne 0 ]; then
+  echo "CROSSING UNIT FAIL"
+  exit 1
+fi
+echo "CROSSING UNIT PASS"
diff -ruN a/tests/unit/crossing/tb_crossing.sv b/tests/unit/crossing/tb_crossing.sv
--- a/tests/unit/crossing/tb_crossing.sv
+++ b/tests/unit/crossing/tb_crossing.sv
@@ -0,0 +1,622 @@
+`timescale 1ps / 1fs
+
+module tb_crossing;
+
+  localparam real CLK_HALF = 444.5;
+  localparam real CLK_REG_HALF = 2500.0;
+  localparam real CLK_REG_PERIOD = 5000.0;
+  localparam real BOUND = 16.0 * CLK_REG_PERIOD;
+  localparam real COMPUTE_RESET_MIN = 16.0 * 889.0;
+  localparam real HISTORY = 1.0e6;
+  localparam real NEVER = -1.0e18;
+  localparam logic [3:0] CONTROL = 4'h0;
+  localparam logic [3:0] NOISE_VARIANCE = 4'h1;
+  localparam logic [3:0] STATUS = 4'h2;
+
+  logic clk = 1'b0;
+  logic clk_reg = 1'b0;
+  logic clk_run = 1'b1;
+  logic rst_n = 1'b0;
+  logic rst_reg_n = 1'b0;
+  logic rst_n_sync;
+  logic rst_reg_n_sync;
+  logic reset;
+  logic reset_reg;
+
+  logic        reg_req = 1'b0;
+  logic        reg_write = 1'b0;
+  logic [3:0]  reg_addr = 4'h0;
+  logic [31:0] reg_wdata = 32'h0;
+  logic        reg_ack;
+  logic [31:0] reg_rdata;
+  logic        settings_valid;
+  logic        modulation;
+  logic        feedback_enable;
+  logic [31:0] noise_variance;
+  logic        active_tag = 1'b0;
+  logic        solve_running = 1'b0;
+  logic        swap_pending = 1'b0;
+  logic [15:0] solve_count = 16'd1;
+  logic [3:0]  solve_order = 4'd1;
+  logic        decoder_stall = 1'b0;
+
+  int unsigned seed;
+  int episodes;
+  bit stop_clock;
+  int errors = 0;
+  int mode = 0;
+  int stall_permille = 2;
+  bit stall_after_reset = 1'b0;
+  bit master_writes = 1'b1;
+
+  // resets as the top synchronizes them
+  fde_sync #(.WIDTH(1)) u_reset_sync (
+    .clk      (clk),
+    .reset    (1'b0),
+    .async_in (rst_n),
+    .sync_out (rst_n_sync)
+  );
+
+  fde_sync #(.WIDTH(1)) u_reset_reg_sync (
+    .clk      (clk_reg),
+    .reset    (1'b0),
+    .async_in (rst_reg_n),
+    .sync_out (rst_reg_n_sync)
+  );
+
+  assign reset = ~rst_n_sync;
+  assign reset_reg = ~rst_reg_n_sync;
+
+  fde_registers dut (
+    .clk             (clk),
+    .reset           (reset),
+    .clk_reg         (clk_reg),
+    .reset_reg       (reset_reg),
+    .reg_req         (reg_req),
+    .reg_write       (reg_write),
+    .reg_addr        (reg_addr),
+    .reg_wdata       (reg_wdata),
+    .reg_ack         (reg_ack),
+    .reg_rdata       (reg_rdata),
+    .settings_valid  (settings_valid),
+    .modulation      (modulation),
+    .feedback_enable (feedback_enable),
+    .noise_variance  (noise_variance),
+    .active_tag      (active_tag),
+    .solve_running   (solve_running),
+    .swap_pending    (swap_pending),
+    .solve_count     (solve_count),
+    .solve_order     (solve_order),
+    .decoder_stall   (decoder_stall)
+  );
+
+  task automatic fail(input string message);
+    errors++;
+    if (errors <= 30)
+      $display("FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
+  endtask
+
+  // compute side inputs
+  logic [22:0] status_input;
+  logic        compute_reset_sampled = 1'b1;
+  int          first_cycle_stalls = 0;
+
+  assign status_input = {solve_count, solve_order, swap_pending, solve_running, active_tag};
+
+  always @(negedge clk) begin
+    logic first_cycle;
+    first_cycle = compute_reset_sampled && !reset;
+    compute_reset_sampled = reset;
+    if (mode == 0 || (mode == 1 && $urandom % 150 == 0)) begin
+      solve_count <= solve_count + 16'd1;
+      if ($urandom % 4 == 0)
+        {swap_pending, solve_running, active_tag} <= 3'($urandom);
+    end
+    if (mode == 1 && $urandom % 400 == 0)
+      solve_order <= 4'd1 + 4'($urandom % 8);
+    decoder_stall <= ($urandom % 1000) < stall_permille || (stall_after_reset && first_cycle);
+    if (stall_after_reset && first_cycle)
+      first_cycle_stalls++;
+  end
+
+  // compute status and stall history
+  real         history_time [$];
+  logic [22:0] history_value [$];
+  real         stall_times [$];
+
+  initial begin
+    history_time.push_back(0.0);
+    history_value.push_back(status_input);
+  end
+
+  always @(posedge clk) begin
+    if (status_input != history_value[$]) begin
+      history_time.push_back($realtime);
+      history_value.push_back(status_input);
+    end
+    if (decoder_stall)
+      stall_times.push_back($realtime);
+    while (history_time.size() > 4 && history_time[1] < $realtime - HISTORY) begin
+      void'(history_time.pop_front());
+      void'(history_value.pop_front());
+    end
+    while (stall_times.size() > 1 && stall_times[0] < $realtime - HISTORY)
+      void'(stall_times.pop_front());
+  end
+
+  function automatic logic value_seen(input logic [22:0] value, input real low, input real high);
+    for (int index = history_time.size() - 1; index >= 0; index--) begin
+      real ending;
+      ending = index == history_time.size() - 1 ? -NEVER : history_time[index + 1];
+      if (ending <= low)
+        return 1'b0;
+      if (history_value[index] == value && history_time[index] <= high)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic logic stall_between(input real low, input real high);
+    foreach (stall_times[index])
+      if (stall_times[index] >= low && stall_times[index] <= high)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // reset edges
+  // a fall or end is stamped at the first clock edge that samples the new
+  // reset level, and the last reset edge is the last one that samples it high.
+  real  reg_fall = NEVER;
+  real  reg_end = NEVER;
+  real  reg_last_reset_edge = NEVER;
+  real  compute_fall = NEVER;
+  real  compute_end = NEVER;
+  real  reg_falls [$];
+  real  reg_ends [$];
+  real  compute_falls [$];
+  real  compute_ends [$];
+  logic reg_reset_sampled = 1'b1;
+  logic reg_reset_previous = 1'b0;
+  logic compute_reset_previous = 1'b0;
+  int   reg_resets = 0;
+  int   compute_resets = 0;
+
+  always @(negedge clk_reg)
+    reg_reset_sampled = reset_reg;
+
+  always @(posedge clk) begin
+    if (compute_reset_sampled && !compute_reset_previous) begin
+      compute_fall = $realtime;
+      compute_falls.push_back($realtime);
+    end
+    if (!compute_reset_sampled && compute_reset_previous) begin
+      compute_end = $realtime;
+      compute_ends.push_back($realtime);
+    end
+    compute_reset_previous = compute_reset_sampled;
+  end
+
+  function automatic logic compute_reset_near(input real low, input real high);
+    foreach (compute_falls[index])
+      if (compute_falls[index] <= high && (index >= compute_ends.size() || compute_ends[index] >= low))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // register contents model
+  logic [1:0]  model_control = 2'b10;
+  logic [31:0] model_noise = 32'h0;
+  bit          held_settings [logic [33:0]];
+  real         last_write_ack = NEVER;
+  real         clear_writes [$];
+  logic        pending_write;
+  logic [3:0]  pending_address;
+  logic [31:0] pending_data;
+
+  initial
+    held_settings[{2'b10, 32'h0}] = 1'b1;
+
+  function automatic real latest_clear();
+    real latest;
+    latest = reg_end;
+    foreach (clear_writes[index])
+      if (clear_writes[index] > latest)
+        latest = clear_writes[index];
+    return latest;
+  endfunction
+
+  function automatic logic clear_near(input real low, input real high);
+    foreach (clear_writes[index])
+      if (clear_writes[index] >= low && clear_writes[index] <= high)
+        return 1'b1;
+    foreach (reg_falls[index])
+      if (reg_falls[index] <= high && (index >= reg_ends.size() || reg_ends[index] + BOUND + CLK_REG_PERIOD >= low))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // status transfers taken
+  real  last_launch = NEVER;
+  real  shown_capture = NEVER;
+  logic take_sampled = 1'b0;
+  logic awaiting_status = 1'b0;
+  logic awaiting_zero = 1'b0;
+  real  zero_seen_end = -1.0;
+  int   open_at_reset = 0;
+  int   taken_at_reset = 0;
+  int   takes_after_reset = 0;
+
+  always @(posedge dut.u_crossing.status_request)
+    last_launch = $realtime;
+
+  always @(negedge clk_reg)
+    take_sampled = dut.status_received & ~reset_reg;
+
+  always @(posedge clk_reg) begin
+    if (reg_reset_sampled && !reg_reset_previous) begin
+      reg_fall = $realtime;
+      reg_falls.push_back($realtime);
+      reg_resets++;
+      model_control = 2'b10;
+      model_noise = 32'h0;
+      if (dut.status_request && !dut.status_ack)
+        open_at_reset++;
+      if (dut.status_request && dut.status_ack)
+        taken_at_reset++;
+    end
+    if (reg_reset_sampled)
+      reg_last_reset_edge = $realtime;
+    if (!reg_reset_sampled && reg_reset_previous) begin
+      reg_end = $realtime;
+      reg_ends.push_back($realtime);
+      awaiting_status = 1'b1;
+    end
+    reg_reset_previous = reg_reset_sampled;
+
+    if (take_sampled) begin
+      shown_capture = last_launch;
+      if ($realtime > reg_end && reg_end > 0.0 && shown_capture <= reg_last_reset_edge)
+        fail($sformatf("STATUS took a status captured at %0.3f ns, before the register reset ended at %0.3f ns",
+                       shown_capture / 1000.0, reg_last_reset_edge / 1000.0));
+      if (awaiting_status && shown_capture > reg_last_reset_edge) begin
+        awaiting_status = 1'b0;
+        takes_after_reset++;
+      end
+    end
+
+    // current status after a register reset
+    if (awaiting_status && $realtime > reg_end + BOUND + 1.0 && compute_end > compute_fall &&
+        !(compute_end > reg_fall - BOUND && compute_end + BOUND + 1.0 > $realtime) && !reg_reset_sampled) begin
+      fail($sformatf("no current status %0.1f clk_reg cycles after the register reset ended at %0.3f ns",
+                     ($realtime - reg_end) / CLK_REG_PERIOD, reg_end / 1000.0));
+      awaiting_status = 1'b0;
+    end
+  end
+
+  // zero status after a compute reset
+  always @(posedge clk_reg) begin
+    #2;
+    if (compute_end > compute_fall && compute_end > 0.0 && !awaiting_zero && zero_seen_end != compute_end) begin
+      awaiting_zero = 1'b1;
+      zero_seen_end = compute_end;
+    end
+    if (awaiting_zero && shown_capture > compute_end)
+      awaiting_zero = 1'b0;
+    if (awaiting_zero && $realtime > compute_end + BOUND + 1.0 && reg_end > reg_fall &&
+        reg_fall < compute_fall - BOUND && reg_end < compute_fall) begin
+      fail("no status 16 clk_reg cycles after the compute reset ended");
+      awaiting_zero = 1'b0;
+    end
+  end
+
+  // register master
+  task automatic access(input logic write, input logic [3:0] address, input logic [31:0] data);
+    @(posedge clk_reg);
+    #1000;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    pending_write = write;
+    pending_address = address;
+    pending_data = data;
+    while (!reg_ack)
+      @(posedge clk_reg);
+    #1000;
+    reg_req = 1'b0;
+    while (reg_ack)
+      @(posedge clk_reg);
+  endtask
+
+  initial begin
+    @(posedge rst_reg_n);
+    forever begin
+      int choice;
+      repeat ($urandom % 4) @(posedge clk_reg);
+      choice = $urandom % 20;
+      if (!master_writes && choice >= 14)
+        choice = 0;
+      if (choice < 12)
+        access(1'b0, STATUS, $urandom);
+      else if (choice == 12)
+        access(1'b0, CONTROL, $urandom);
+      else if (choice == 13)
+        access(1'b0, NOISE_VARIANCE, $urandom);
+      else if (choice < 17)
+        access(1'b1, CONTROL, {29'h0, ($urandom % 6) == 0, 2'($urandom)});
+      else
+        access(1'b1, NOISE_VARIANCE, $urandom);
+    end
+  end
+
+  // checks at each performed access
+  logic ack_previous = 1'b0;
+  int   reads = 0;
+  int   first_cycle_reads = 0;
+
+  always @(posedge clk_reg) begin
+    logic performed;
+    real  now;
+    now = $realtime;
+    #1;
+    performed = reg_ack && !ack_previous;
+    ack_previous = reg_ack;
+
+    if (performed && pending_write) begin
+      last_write_ack = now;
+      if (pending_address == CONTROL) begin
+        model_control = pending_data[1:0];
+        if (pending_data[2])
+          clear_writes.push_back(now);
+      end
+      if (pending_address == NOISE_VARIANCE)
+        model_noise = pending_data;
+      held_settings[{model_control, model_noise}] = 1'b1;
+    end
+
+    if (performed && pending_address == CONTROL && reg_rdata != {30'h0, model_control})
+      fail($sformatf("CONTROL returned %08h, the register holds %02b", reg_rdata, model_control));
+    if (performed && pending_address == NOISE_VARIANCE && reg_rdata != model_noise)
+      fail($sformatf("NOISE_VARIANCE returned %08h, the register holds %08h", reg_rdata, model_noise));
+
+    if (performed && pending_address == STATUS) begin
+      logic [22:0] value;
+      logic        flag;
+      real         effective_end;
+      real         clear_time;
+      reads++;
+      value = {reg_rdata[31:16], reg_rdata[7:4], reg_rdata[2:0]};
+      flag = reg_rdata[3];
+
+      if (now == reg_end) begin
+        first_cycle_reads++;
+        if (reg_rdata != 32'h0)
+          fail($sformatf("STATUS read %08h in the first cycle after the register reset", reg_rdata));
+      end
+      if (reg_rdata[15:8] != 8'h0)
+        fail($sformatf("STATUS[15:8] read %02h", reg_rdata[15:8]));
+
+      // status age
+      effective_end = reg_end;
+      if (compute_fall < reg_end + BOUND && compute_end > effective_end)
+        effective_end = compute_end;
+      if (value == 23'h0) begin
+        if (now > effective_end + BOUND + CLK_REG_PERIOD)
+          fail($sformatf("STATUS read 0 %0.1f clk_reg cycles after the register reset ended",
+                         (now - reg_end) / CLK_REG_PERIOD));
+      end else begin
+        real low;
+        low = now - BOUND;
+        if (compute_reset_near(now - BOUND - 2.0 * CLK_REG_PERIOD, now))
+          low = NEVER;
+        if (now > reg_end && low < reg_last_reset_edge)
+          low = reg_last_reset_edge;
+        if (!value_seen(value, low, now))
+          fail($sformatf("STATUS read %08h, not a compute status since %0.3f ns (register reset end %0.3f ns)",
+                         reg_rdata, low / 1000.0, reg_end / 1000.0));
+      end
+
+      // stall flag
+      clear_time = latest_clear();
+      if (flag && now >= clear_time + 2.0 * BOUND && !stall_between(clear_time, now))
+        fail($sformatf("STATUS[3] read 1 %0.1f clk_reg cycles after a clear at %0.3f ns, no stall since",
+                       (now - clear_time) / CLK_REG_PERIOD, clear_time / 1000.0));
+      if (flag && now >= compute_end + BOUND && !stall_between(compute_end, now) && compute_end > clear_time)
+        fail("STATUS[3] read 1 after a compute reset with no stall since");
+      if (!flag) begin
+        foreach (stall_times[index]) begin
+          real stall;
+          stall = stall_times[index];
+          if (now >= stall + BOUND + CLK_REG_PERIOD && !clear_near(stall - BOUND - CLK_REG_PERIOD, now) &&
+              stall >= compute_end && compute_end > compute_fall && reg_last_reset_edge < stall) begin
+            fail($sformatf("STATUS[3] read 0, stall at %0.3f ns and no clear since (register reset end %0.3f ns, compute reset end %0.3f ns)",
+                           stall / 1000.0, reg_end / 1000.0, compute_end / 1000.0));
+            break;
+          end
+        end
+      end
+    end
+  end
+
+  // settings on the compute side
+  logic reset_reg_before = 1'b1;
+  int   settings_checks = 0;
+
+  always @(negedge clk_reg) begin
+    real now;
+    now = $realtime;
+    if (reset_reg && reset_reg_before && reg_ack)
+      fail("reg_ack high in register reset");
+    reset_reg_before = reset_reg;
+    if (!reset_reg && !reset && now > last_write_ack + BOUND + CLK_REG_PERIOD && now > reg_end + BOUND + 2.0 * CLK_REG_PERIOD &&
+        now > compute_end + 2.0 * BOUND + 2.0 * CLK_REG_PERIOD && reg_end > reg_fall && compute_end > compute_fall) begin
+      settings_checks++;
+      if (!settings_valid || {feedback_enable, modulation} != model_control || noise_variance != model_noise)
+        fail($sformatf("compute settings %b %b %08h valid %b, registers hold %02b %08h",
+                       feedback_enable, modulation, noise_variance, settings_valid, model_control, model_noise));
+    end
+  end
+
+  logic [33:0] settings_previous = '0;
+
+  always @(posedge clk) begin
+    #1;
+    if (settings_valid && {feedback_enable, modulation, noise_variance} != settings_previous) begin
+      settings_previous = {feedback_enable, modulation, noise_variance};
+      if (!held_settings.exists(settings_previous))
+        fail($sformatf("compute settings %b %b %08h were never held together by the registers",
+                       feedback_enable, modulation, noise_variance));
+    end
+  end
+
+  // reset episodes
+  task automatic register_reset(input real low);
+    rst_reg_n = 1'b0;
+    #(low);
+    rst_reg_n = 1'b1;
+  endtask
+
+  task automatic compute_reset(input real low);
+    rst_n = 1'b0;
+    compute_resets++;
+    #(low);
+    rst_n = 1'b1;
+  endtask
+
+  function automatic real register_reset_length();
+    if ($urandom % 2 == 0)
+      return 4.0 * CLK_REG_PERIOD + real'($urandom % 100) * 0.37;
+    return 4.0 * CLK_REG_PERIOD + real'($urandom % 40000);
+  endfunction
+
+  function automatic real compute_reset_length();
+    if ($urandom % 2 == 0)
+      return COMPUTE_RESET_MIN + real'($urandom % 300) * 0.91;
+    return COMPUTE_RESET_MIN + real'($urandom % 60000);
+  endfunction
+
+  // hold the compute clock low from an open status transfer until 12 ns after
+  // rst_reg_n rises, so that the request is still high when the register side
+  // leaves reset.
+  task automatic register_reset_alone();
+    if (stop_clock) begin
+      mode = 0;
+      wait (dut.u_crossing.status_request && !dut.status_ack);
+      clk_run = 1'b0;
+      register_reset(register_reset_length());
+      #(12000.0);
+      clk_run = 1'b1;
+    end else begin
+      register_reset(register_reset_length());
+    end
+  endtask
+
+  int kinds [6];
+
+  initial begin
+    real phase;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("episodes=%d", episodes))
+      episodes = 2000;
+    stop_clock = $test$plusargs("stop_clk");
+    void'($urandom(seed));
+
+    // clocks
+    phase = 100.0 + real'($urandom % 4000) + 0.123;
+    fork
+      forever begin
+        #(CLK_HALF);
+        if (clk_run || clk)
+          clk = ~clk;
+      end
+      begin
+        #(phase);
+        forever #(CLK_REG_HALF) clk_reg = ~clk_reg;
+      end
+    join_none
+
+    #(30000.0);
+    rst_reg_n = 1'b1;
+    #(7000.0);
+    rst_n = 1'b1;
+    #(400000.0);
+
+    for (int episode = 0; episode < episodes; episode++) begin
+      int  kind;
+      real first;
+      real second;
+      mode = $urandom % 3;
+      stall_permille = ($urandom % 3 == 0) ? 0 : 1 + $urandom % 4;
+      stall_after_reset = $urandom % 2;
+      master_writes = $urandom % 3 != 0;
+      #(real'($urandom % 300000) + 0.01 * real'($urandom % 1000));
+      kind = $urandom % 6;
+      kinds[kind]++;
+      case (kind)
+        0, 1: register_reset_alone();
+        2: compute_reset(compute_reset_length());
+        3: begin
+          first = real'($urandom % 60000);
+          second = real'($urandom % 60000);
+          fork
+            begin
+              #(first);
+              register_reset(register_reset_length());
+            end
+            begin
+              #(second);
+              compute_reset(compute_reset_length());
+            end
+          join
+        end
+        4: begin
+          register_reset(register_reset_length());
+          #(real'($urandom % 40000) + 0.3);
+          compute_reset(compute_reset_length());
+        end
+        5: begin
+          compute_reset(compute_reset_length());
+          #(real'($urandom % 40000) + 0.3);
+          register_reset(register_reset_length());
+        end
+      endcase
+      #(300000.0);
+    end
+
+    // progress after the last episode
+    mode = 2;
+    #(200000.0);
+    solve_count = solve_count + 16'd7;
+    #(BOUND + 2.0 * CLK_REG_PERIOD);
+    if (dut.status[18:3] != solve_count)
+      fail("no status after the last episode");
+
+    // coverage
+    foreach (kinds[kind])
+      if (kinds[kind] == 0)
+        fail($sformatf("no episode of kind %0d", kind));
+    if (open_at_reset == 0)
+      fail("no register reset met an open status transfer");
+    if (first_cycle_reads == 0)
+      fail("no STATUS read in the first cycle after a register reset");
+    if (first_cycle_stalls == 0)
+      fail("no stall in the first cycle after a compute reset");
+    if (takes_after_reset == 0 || settings_checks == 0)
+      fail("no status or settings check after a reset");
+
+    $display("register resets %0d, compute resets %0d, episodes of kinds 0 to 5 %0d %0d %0d %0d %0d %0d", reg_resets,
+             compute_resets, kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5]);
+    $display("register resets with a status transfer open %0d, taken and not dropped %0d", open_at_reset, taken_at_reset);
+    $display("STATUS reads %0d, in the first cycle after a register reset %0d, stalls in the first cycle after a compute reset %0d",
+             reads, first_cycle_reads, first_cycle_stalls);
+    $display("settings checks %0d, settings pairs held %0d", settings_checks, held_settings.size());
+    if (errors == 0)
+      $display("CROSSING PASS seed %0d: %0d episodes, %0d register and %0d compute resets, %0d STATUS reads",
+               seed, episodes, reg_resets, compute_resets, reads);
+    else
+      $display("CROSSING FAIL seed %0d: %0d errors", seed, errors);
+    $finish;
+  end
+
+endmodule

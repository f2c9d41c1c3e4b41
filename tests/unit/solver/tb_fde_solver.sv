`timescale 1ns / 1ps

module tb_fde_solver;

  parameter int LANES = 2;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         est_valid = 1'b0;
  logic         est_first = 1'b0;
  logic [63:0]  est_data = '0;
  logic         est_ready;
  logic         settings_valid = 1'b0;
  logic         modulation = 1'b0;
  logic         feedback_enable = 1'b0;
  logic [31:0]  noise_variance = '0;
  logic         bank_write_enable;
  logic [7:0]   bank_write_address;
  logic [55:0]  bank_write_data;
  logic         write_request;
  logic         write_grant = 1'b0;
  logic         write_target = 1'b0;
  logic         set_done;
  logic         tapset_valid;
  logic         tapset_target;
  logic [255:0] tapset_taps;
  logic [255:0] tapset_share;
  logic [15:0]  tapset_scale;
  logic         tapset_modulation;
  logic         solve_running;
  logic [15:0]  solve_count;

  logic [63:0]  image [522];
  string        case_name;
  int           errors = 0;
  int           cycle = 0;
  int           last_word_cycle = -1;
  int           set_done_cycle = -1;
  int           last_word_pending;
  int           writes;
  int           tapsets;
  int           dones;
  logic         granted_target;
  logic [55:0]  bank [256];
  logic [255:0] expected_taps;
  logic [255:0] expected_share;
  logic         checking = 1'b0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  fde_solver #(.LANES(LANES)) dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .est_valid          (est_valid),
    .est_first          (est_first),
    .est_data           (est_data),
    .est_ready          (est_ready),
    .settings_valid     (settings_valid),
    .modulation         (modulation),
    .feedback_enable    (feedback_enable),
    .noise_variance     (noise_variance),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .write_request      (write_request),
    .write_grant        (write_grant),
    .write_target       (write_target),
    .set_done           (set_done),
    .tapset_valid       (tapset_valid),
    .tapset_target      (tapset_target),
    .tapset_taps        (tapset_taps),
    .tapset_share       (tapset_share),
    .tapset_scale       (tapset_scale),
    .tapset_modulation  (tapset_modulation),
    .solve_running      (solve_running),
    .solve_count        (solve_count)
  );

  // bank writes and the tap set, sampled mid-cycle
  always @(negedge clk) begin
    if (!reset && checking) begin
      if (bank_write_enable) begin
        if (bank_write_address != 8'(writes))
          begin
            $display("ERROR %s: bank write %0d at address %0d", case_name, writes, bank_write_address);
            errors++;
          end
        bank[bank_write_address] = bank_write_data;
        writes++;
      end
      if (tapset_valid) begin
        tapsets++;
        if (writes != 256) begin
          $display("ERROR %s: tap set after %0d bank writes", case_name, writes);
          errors++;
        end
        if (tapset_taps !== expected_taps || tapset_share !== expected_share ||
            tapset_scale !== image[521][15:0] || tapset_modulation !== image[521][16] ||
            tapset_target !== granted_target) begin
          $display("ERROR %s: tap set differs", case_name);
          $display("  taps  %h\n  model %h", tapset_taps, expected_taps);
          $display("  share %h\n  model %h", tapset_share, expected_share);
          $display("  scale %0d model %0d, modulation %b model %b, target %b granted %b", tapset_scale,
                   image[521][15:0], tapset_modulation, image[521][16], tapset_target, granted_target);
          errors++;
        end
      end
      if (est_ready && last_word_cycle >= 0 && dones == 0) begin
        $display("ERROR %s: est_ready high during the solve", case_name);
        errors++;
      end
      if (set_done_cycle >= 0 && cycle == set_done_cycle + 1 && !est_ready) begin
        $display("ERROR %s: est_ready low in the cycle after set_done", case_name);
        errors++;
      end
      if (set_done) begin
        set_done_cycle = cycle;
        dones++;
        if (tapsets != 1) begin
          $display("ERROR %s: set_done without a tap set", case_name);
          errors++;
        end
      end
    end
  end

  // state trace
  logic trace = 1'b0;
  int   last_state = -1;
  int   last_levinson = -1;

  always @(negedge clk) begin
    if (trace && int'(dut.state) != last_state) begin
      $display("%0d solver state %0d", cycle, dut.state);
      last_state = int'(dut.state);
    end
    if (trace && int'(dut.u_levinson.state) != last_levinson) begin
      $display("%0d levinson state %0d order %0d", cycle, dut.u_levinson.state, dut.u_levinson.order);
      last_levinson = int'(dut.u_levinson.state);
    end
  end

  task automatic reset_unit(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      if (est_ready !== 1'b0 || solve_running !== 1'b0 || write_request !== 1'b0 || bank_write_enable !== 1'b0 ||
          tapset_valid !== 1'b0 || set_done !== 1'b0) begin
        if (cycle > 2) begin
          $display("ERROR: outputs active in reset");
          errors++;
        end
      end
    end
    reset = 1'b0;
  endtask

  task automatic send_estimate(input int gaps, input int junk);
    int word;
    word = 0;
    while (word < junk) begin
      @(negedge clk);
      est_valid = 1'b1;
      est_first = 1'b0;
      est_data  = {$urandom, $urandom};
      if (est_ready)
        word++;
    end
    word = 0;
    while (word < 256) begin
      @(negedge clk);
      if (gaps != 0 && ($urandom % 4) == 0) begin
        est_valid = 1'b0;
        continue;
      end
      est_valid = 1'b1;
      est_first = (word == 0);
      est_data  = image[1 + word];
      if (est_ready) begin
        if (word == 255)
          last_word_pending = cycle;
        word++;
      end
    end
    @(negedge clk);
    est_valid = 1'b0;
    est_first = 1'b0;
    last_word_cycle = last_word_pending;
  endtask

  task automatic grant_when_asked(input int limit);
    int waited = 0;
    @(negedge clk);
    while (!write_request && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat ($urandom % 5) @(negedge clk);
    granted_target = 1'($urandom);
    write_target = granted_target;
    write_grant  = 1'b1;
    @(negedge clk);
    write_grant  = 1'b0;
  endtask

  task automatic run_case(input int interrupt_at);
    int solve_cycles;
    int start_count;
    $readmemh({"cases/", case_name, ".hex"}, image);
    for (int part = 0; part < 4; part++) begin
      expected_taps[64*part +: 64] = image[513 + part];
      expected_share[64*part +: 64] = image[517 + part];
    end
    modulation      <= image[0][33];
    feedback_enable <= image[0][32];
    noise_variance  <= image[0][31:0];
    settings_valid  <= 1'b1;
    writes = 0;
    tapsets = 0;
    dones = 0;
    last_word_cycle = -1;
    set_done_cycle = -1;
    checking = 1'b1;
    start_count = solve_count;

    send_estimate(1, 3);

    fork
      grant_when_asked(20000);
    join_none

    if (interrupt_at > 0) begin
      repeat (interrupt_at) @(negedge clk);
      disable fork;
      checking = 1'b0;
      reset_unit(20);
      @(negedge clk);
      @(negedge clk);
      if (solve_running !== 1'b0 || est_ready !== 1'b1 || solve_count !== 16'd0) begin
        $display("ERROR %s: not idle after a reset in mid-solve", case_name);
        errors++;
      end
      return;
    end

    solve_cycles = 0;
    while (!(est_ready && dones == 1) && solve_cycles < 20000) begin
      @(negedge clk);
      solve_cycles = cycle - last_word_cycle;
    end
    if (dones != 1 || tapsets != 1) begin
      $display("ERROR %s: solve did not finish (%0d cycles)", case_name, solve_cycles);
      errors++;
    end
    if (solve_count !== 16'(start_count + 1)) begin
      $display("ERROR %s: solve count %0d", case_name, solve_count);
      errors++;
    end
    for (int word = 0; word < 256; word++) begin
      if (bank[word] !== image[257 + word][55:0]) begin
        if (errors < 40)
          $display("ERROR %s: bank word %0d %h model %h", case_name, word, bank[word], image[257 + word][55:0]);
        errors++;
      end
    end
    $display("CASE %s lanes %0d solve_cycles %0d %s", case_name, LANES, solve_cycles, errors == 0 ? "bit-exact" : "MISMATCH");
    checking = 1'b0;
  endtask

  initial begin
    int interrupt;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "multipath_bpsk";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("interrupt=%d", interrupt))
      interrupt = 0;
    reset_unit(20);
    repeat (3) @(posedge clk);
    if (interrupt > 0) begin
      run_case(interrupt);
      repeat (5) @(posedge clk);
    end
    run_case(0);
    repeat (10) @(posedge clk);
    if (errors == 0)
      $display("RESULT PASS %s", case_name);
    else
      $display("RESULT FAIL %s errors %0d", case_name, errors);
    $finish;
  end

  initial begin
    #200000;
    $display("RESULT FAIL %s timeout", case_name);
    $finish;
  end

endmodule

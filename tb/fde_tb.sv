`timescale 1ns/1ps

module fde_tb;

  localparam int POOL = 4;
  localparam int RANDOM_BLOCKS = 3;
  localparam int BOUNDARY_BLOCK = 3;
  localparam int SETS = 11;
  localparam int CASES = 10;
  localparam int CHANNELS = 7;
  localparam int PAIRS = 256;
  localparam int LLR_PAIRS = 224;
  localparam int DATA_SYMBOLS = 448;
  localparam int MAX_SOLVES = 32;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_ERRORS = 20;

  localparam int END_WINDOW = 4;
  localparam int GRANT_EARLIEST = 700;
  localparam int WRITE_WINDOW = 200;
  localparam int LATENCY_LIMIT = 7;
  localparam int ACK_LIMIT = 5;
  localparam int STATUS_LIMIT = 16;
  localparam int SETTINGS_LIMIT = 16;
  localparam int SETTINGS_LATE = 1;
  localparam int START_LIMIT = 4;
  localparam int RESET_EDGES = 4;
  localparam longint REG_PERIOD_PS = 5000;
  localparam int SOLVE_LIMIT = 18000;
  localparam real LINE_RATE_LIMIT = 1760.0;
  localparam real WATCHDOG_NS = 250000.0;
  localparam int WATCH_READS = 3000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_AFTER_VALID = 2;

  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] NOISE_VARIANCE = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;

  // solve cases of the vector files
  localparam int CASE_BPSK = 0;
  localparam int CASE_QPSK = 1;
  localparam int CASE_NO_FEEDBACK = 2;
  localparam int CASE_DEEP_NULL = 3;
  localparam int CASE_ZERO_CHANNEL = 4;
  localparam int CASE_NOISE_MAX = 5;
  localparam int CASE_RESET_VALUES = 6;
  localparam int CASE_SWEEP = 7;
  localparam int CASE_ECHO = 8;
  localparam int CASE_NOTCH = 9;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;

  logic        eng_bin_valid;
  logic        eng_bin_first;
  logic [47:0] eng_bin_data;
  logic        eng_bin_ready;
  logic        eng_prod_valid;
  logic        eng_prod_first;
  logic [55:0] eng_prod_data;
  logic        eng_prod_ready;
  logic        eng_time_valid;
  logic        eng_time_first;
  logic [63:0] eng_time_data;
  logic        eng_time_ready;
  logic        dec_valid;
  logic        dec_first;
  logic [31:0] dec_llr;
  logic        dec_ready;
  logic        est_valid;
  logic        est_first;
  logic [63:0] est_data;
  logic        est_ready;
  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  fde dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .eng_bin_valid  (eng_bin_valid),
    .eng_bin_first  (eng_bin_first),
    .eng_bin_data   (eng_bin_data),
    .eng_bin_ready  (eng_bin_ready),
    .eng_prod_valid (eng_prod_valid),
    .eng_prod_first (eng_prod_first),
    .eng_prod_data  (eng_prod_data),
    .eng_prod_ready (eng_prod_ready),
    .eng_time_valid (eng_time_valid),
    .eng_time_first (eng_time_first),
    .eng_time_data  (eng_time_data),
    .eng_time_ready (eng_time_ready),
    .dec_valid      (dec_valid),
    .dec_first      (dec_first),
    .dec_llr        (dec_llr),
    .dec_ready      (dec_ready),
    .est_valid      (est_valid),
    .est_first      (est_first),
    .est_data       (est_data),
    .est_ready      (est_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // vectors
  logic [47:0] bin_words [0:POOL*PAIRS-1];
  logic [63:0] time_words [0:POOL*PAIRS-1];
  logic [63:0] channel_words [0:CHANNELS*PAIRS-1];
  logic [63:0] solve_words [0:CASES-1];
  logic [55:0] product_words [0:SETS*POOL*PAIRS-1];
  logic [31:0] llr_words [0:SETS*POOL*LLR_PAIRS-1];

  string test_name;
  string cases_folder;
  int errors;
  int cycle;
  real period_ns;
  longint period_ps;

  // engine and decoder controls
  int bins_remaining;
  int bin_start_cycle;
  int bin_stray_pairs;
  int boundary_remaining;
  int prod_mode;
  int prod_low_percent;
  logic prod_hold;
  int dec_mode;
  int dec_low_percent;
  logic dec_hold;
  int estimate_queue[$];
  logic stale_time_pending;
  int unsigned prod_random;
  int unsigned dec_random;

  // blocks since the last compute reset
  int block_pool [MAX_BLOCKS];
  int block_bin_cycle [MAX_BLOCKS];
  int block_position [MAX_BLOCKS];
  int blocks_started;
  int blocks_produced;
  int blocks_returned;
  int blocks_time_started;
  int blocks_decoded;
  int last_position;
  int next_pool;
  int decoded_at_position [MAX_SOLVES];

  // solves since the last compute reset
  int solves_started;
  int solves_ended;
  int solve_set [MAX_SOLVES];
  int solve_start_cycle [MAX_SOLVES];
  int solve_end_cycle [MAX_SOLVES];
  int solve_cycles_last;
  int solve_cycles_max;
  int active_tag;

  // orders of the solves before the last compute reset, which STATUS may still show
  int previous_order [MAX_SOLVES];
  int previous_ended;
  longint compute_reset_end_ps;
  int orders_checked;

  // engine bin side
  logic bin_active;
  int bin_pair;
  int stray_left;
  int bin_pool_index;
  int bin_cycles[$];
  logic bin_valid_q;
  logic bin_first_q;
  logic [47:0] bin_data_q;

  // engine product side
  int product_word;
  logic product_head_seen;
  int product_head_cycle;
  int prod_ready_low_cycle;
  int latency_max;
  int first_product_cycle;
  logic position_mismatch [MAX_SOLVES];
  int mismatch_word [MAX_SOLVES];
  logic [55:0] mismatch_expected [MAX_SOLVES];
  logic [55:0] mismatch_got [MAX_SOLVES];
  logic prod_ready_q;

  // engine time side
  int time_queue[$];
  logic time_active;
  logic time_stale;
  int time_pair;
  int time_pool_index;
  int stale_first_cycle;
  logic time_valid_q;
  logic time_first_q;
  logic [63:0] time_data_q;

  // decoder
  int llr_word;
  int completions;
  real completion_first_ns;
  real completion_last_ns;
  logic dec_ready_q;

  // totals over the whole run, never cleared by a compute reset
  int bin_blocks_accepted;
  int llr_transfers;
  int llr_matched;
  int ready_cycles;
  int ready_low_cycles;
  int ready_cycles_first;
  int ready_low_cycles_first;
  int ready_cycles_last;
  int ready_low_cycles_last;

  // estimator
  logic est_active;
  int est_word;
  int est_entry;
  int est_last_first_cycle;
  logic est_valid_q;
  logic est_first_q;
  logic [63:0] est_data_q;

  // reset and output monitors
  int reset_cycles;
  int release_cycles;
  logic held_prod;
  logic held_prod_first;
  logic [55:0] held_prod_data;
  logic held_dec;
  logic held_dec_first;
  logic [31:0] held_dec_llr;
  int reset_reg_cycles;
  logic reset_reported;
  logic unknown_reported;
  logic ready_cause_reported;
  int prod_ready_clear;
  int outstanding_clear;
  logic reset_reg_reported;
  logic reg_ack_previous;

  // crossing bounds, in ps
  longint status_change_ps;
  longint register_reset_end_ps;
  int release_reg_cycles;
  longint request_edge_ps;
  longint ack_rise_ps;
  longint solve_start_ps;
  longint est_release_ps;

  assign eng_bin_valid = bin_valid_q & rst_n;
  assign eng_bin_first = bin_first_q;
  assign eng_bin_data = bin_data_q;
  assign eng_prod_ready = prod_ready_q;
  assign eng_time_valid = time_valid_q & rst_n;
  assign eng_time_first = time_first_q;
  assign eng_time_data = time_data_q;
  assign dec_ready = dec_ready_q;
  assign est_valid = est_valid_q & rst_n;
  assign est_first = est_first_q;
  assign est_data = est_data_q;

  // reporting
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // $realtime is taken into a variable first, because Verilator truncates it to
  // whole ns inside an expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // latest moment at which the compute side's status may have changed
  function automatic void note_status_change(input longint at_ps);
    if (at_ps > status_change_ps)
      status_change_ps = at_ps;
  endfunction

  function automatic longint status_bound_ps();
    longint since_ps;
    since_ps = status_change_ps > register_reset_end_ps ? status_change_ps : register_reset_end_ps;
    return since_ps + STATUS_LIMIT * REG_PERIOD_PS;
  endfunction

  // estimate queue entries: case, word count and whether est_first is sent
  function automatic int estimate_entry(input int solve_case, input int words, input logic with_first);
    return solve_case | (words << 8) | (with_first ? (1 << 20) : 0);
  endfunction

  function automatic int entry_case(input int entry);
    return entry & 32'hff;
  endfunction

  function automatic int entry_words(input int entry);
    return (entry >> 8) & 32'hfff;
  endfunction

  function automatic logic entry_first(input int entry);
    return entry[20];
  endfunction

  function automatic logic [55:0] expected_product(input int position, input int pool, input int word);
    return product_words[(solve_set[position] * POOL + pool) * PAIRS + word];
  endfunction

  function automatic logic [31:0] expected_llr(input int position, input int pool, input int word);
    return llr_words[(solve_set[position] * POOL + pool) * LLR_PAIRS + word];
  endfunction

  function automatic int expected_order(input int position);
    if (position == 0 || solve_set[position] < 1)
      return 0;
    return int'(solve_words[solve_set[position] - 1][43:40]);
  endfunction

  function automatic logic [31:0] expected_status();
    logic [31:0] status;
    status = 32'h0;
    status[0] = active_tag[0];
    status[1] = solves_started > solves_ended;
    status[2] = last_position < solves_ended;
    status[7:4] = expected_order(solves_ended);
    status[31:16] = solves_ended[15:0];
    return status;
  endfunction

  task automatic save_previous_orders();
    int position;
    previous_ended = solves_ended;
    for (position = 0; position < MAX_SOLVES; position++)
      previous_order[position] = position <= solves_ended ? expected_order(position) : -1;
  endtask

  // Every STATUS read pairs a solve count with the order of that same solve.
  // The count and order of the solves before a compute reset are accepted
  // until the zero status must have crossed after it. A swap is learned only
  // when its block's products end, so past the bound the whole status is held
  // to the current one only while no swap is pending.
  task automatic check_status_read(input logic [31:0] value);
    int count;
    int order;
    logic matched;
    logic settled;
    count = int'(value[31:16]);
    order = int'(value[7:4]);
    if (value[15:8] !== 8'h0 || value[3] !== 1'b0)
      fail($sformatf("STATUS read %08h with bits 15 to 8 or bit 3 set", value));
    matched = count < MAX_SOLVES && count <= solves_ended && order == expected_order(count);
    settled = reset_cycles == 0 && release_cycles >= RESET_EDGES &&
              request_edge_ps >= compute_reset_end_ps + STATUS_LIMIT * REG_PERIOD_PS;
    if (!matched && !settled)
      matched = count < MAX_SOLVES && count <= previous_ended && order == previous_order[count];
    if (!matched)
      fail($sformatf("STATUS read %08h: solve_order %0d with solve_count %0d, %0d solves ended since the compute reset",
                     value, order, count, solves_ended));
    else if (settled && request_edge_ps >= status_bound_ps()) begin
      if (count != solves_ended || order != expected_order(solves_ended))
        fail($sformatf("STATUS read %08h at the bound: solve_count %0d and solve_order %0d expected",
                       value, solves_ended, expected_order(solves_ended)));
      else if (last_position == solves_ended && value !== expected_status())
        fail($sformatf("STATUS read %08h at the bound, expected %08h", value, expected_status()));
      else if (count > 0)
        orders_checked |= 1 << order;
    end
  endtask

  task automatic clear_compute_state();
    int position;
    if (bin_pair != 0) begin
      bin_active = 1'b0;
      bin_pair = 0;
    end
    bin_cycles.delete();
    blocks_started = 0;
    blocks_produced = 0;
    blocks_returned = 0;
    blocks_time_started = 0;
    blocks_decoded = 0;
    last_position = 0;
    product_word = 0;
    product_head_seen = 1'b0;
    first_product_cycle = -1;
    time_queue.delete();
    if (!(time_active && time_stale && time_pair == 0)) begin
      time_active = 1'b0;
      time_stale = 1'b0;
      time_pair = 0;
    end
    stale_first_cycle = -1;
    llr_word = 0;
    if (est_word != 0) begin
      est_active = 1'b0;
      est_word = 0;
    end
    solves_started = 0;
    solves_ended = 0;
    active_tag = 0;
    for (position = 0; position < MAX_SOLVES; position++) begin
      solve_set[position] = -1;
      decoded_at_position[position] = 0;
    end
    solve_set[0] = 0;
  endtask

  // set choice for a finished product block
  task automatic choose_set(input int block);
    int bin_cycle;
    int ended_before;
    int ended_window;
    int running;
    int required;
    int low;
    int high;
    int chosen;
    int matched_set;
    int position;
    string others;
    bin_cycle = block_bin_cycle[block % MAX_BLOCKS];
    ended_before = 0;
    ended_window = 0;
    for (position = 1; position <= solves_ended; position++) begin
      if (solve_end_cycle[position] <= bin_cycle)
        ended_before++;
      if (solve_end_cycle[position] <= bin_cycle + END_WINDOW)
        ended_window++;
    end
    running = ended_window + 1;
    if (running > solves_started || solve_start_cycle[running] > bin_cycle)
      running = 0;

    // a solve ends before the first bin is admitted or after it
    required = -1;
    low = last_position;
    high = ended_window;
    if (ended_window != ended_before) begin
      required = -1;
    end else if (running == 0) begin
      required = ended_before;
    end else if (bin_cycle <= solve_start_cycle[running] + GRANT_EARLIEST) begin
      required = ended_before;
    end else if (running <= solves_ended && bin_cycle >= solve_end_cycle[running] - WRITE_WINDOW) begin
      // the solve that is writing has cancelled any pending swap
      required = last_position;
    end

    chosen = -1;
    if (required >= 0) begin
      if (required < last_position)
        fail($sformatf("block %0d: set position %0d required, older than position %0d of the block before",
                       block, required, last_position));
      if (position_mismatch[required]) begin
        others = "";
        for (position = 0; position <= solves_ended; position++)
          if (!position_mismatch[position])
            others = {others, $sformatf(" %0d", position)};
        fail($sformatf("block %0d (pool %0d): products of set %0d (position %0d) expected, word %0d expected %014h got %014h; positions matching instead:%s",
                       block, block_pool[block % MAX_BLOCKS], solve_set[required], required,
                       mismatch_word[required], mismatch_expected[required], mismatch_got[required],
                       others == "" ? " none" : others));
      end
      chosen = required;
    end else begin
      matched_set = -1;
      for (position = low; position <= high; position++) begin
        if (!position_mismatch[position]) begin
          if (matched_set >= 0 && solve_set[position] != matched_set)
            fail($sformatf("block %0d: products match set %0d and set %0d", block, matched_set, solve_set[position]));
          matched_set = solve_set[position];
          chosen = position;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("block %0d (pool %0d): products match no set of positions %0d to %0d; against set %0d word %0d expected %014h got %014h",
                       block, block_pool[block % MAX_BLOCKS], low, high, solve_set[high],
                       mismatch_word[high], mismatch_expected[high], mismatch_got[high]));
        chosen = high;
      end
    end
    if (chosen > last_position) begin
      active_tag = active_tag ^ 1;
      note_status_change(now_ps() - (cycle - bin_cycle) * period_ps);
    end
    block_position[block % MAX_BLOCKS] = chosen;
    last_position = chosen;
  endtask

  task automatic watch_estimator();
    if (solves_started > solves_ended && est_ready && cycle > solve_start_cycle[solves_started]) begin
      solves_ended++;
      solve_end_cycle[solves_ended] = cycle;
      // est_ready is a register, so the solve ended at the edge before
      note_status_change(now_ps() - period_ps);
      solve_cycles_last = cycle - solve_start_cycle[solves_ended];
      if (solve_cycles_last > solve_cycles_max)
        solve_cycles_max = solve_cycles_last;
      if (solve_cycles_last < 50)
        fail($sformatf("est_ready high %0d cycles after the last word of estimate %0d", solve_cycles_last, solves_ended));
    end
    if (est_valid && est_ready) begin
      if (est_word == 0)
        est_last_first_cycle = cycle;
      est_word++;
      if (est_word == entry_words(est_entry)) begin
        est_active = 1'b0;
        est_word = 0;
        if (entry_words(est_entry) == PAIRS && entry_first(est_entry)) begin
          if (solves_started + 1 >= MAX_SOLVES)
            abort("too many solves for the bench");
          solves_started++;
          solve_start_cycle[solves_started] = cycle;
          solve_set[solves_started] = entry_case(est_entry) + 1;
          solve_start_ps = now_ps();
          note_status_change(solve_start_ps + START_LIMIT * period_ps);
        end
      end
    end
  endtask

  task automatic watch_bins();
    int block;
    int outstanding;
    if (eng_bin_valid && eng_bin_ready && stray_left > 0) begin
      stray_left--;
    end else if (eng_bin_valid && eng_bin_ready) begin
      if (bin_pair == 0) begin
        outstanding = blocks_started - blocks_time_started;
        if (eng_time_valid && eng_time_ready && time_pair == 0 && !time_stale)
          outstanding--;
        if (outstanding >= 4)
          fail($sformatf("first bin of block %0d accepted with %0d blocks outstanding", blocks_started, outstanding));
        block = blocks_started % MAX_BLOCKS;
        block_pool[block] = bin_pool_index;
        block_bin_cycle[block] = cycle;
        blocks_started++;
      end
      bin_cycles.push_back(cycle);
      bin_pair++;
      if (bin_pair == PAIRS) begin
        bin_active = 1'b0;
        bin_pair = 0;
        bin_blocks_accepted++;
      end
    end
  endtask

  task automatic watch_products();
    int bin_cycle;
    int block;
    int position;
    logic [55:0] expected;
    if (eng_prod_valid && !product_head_seen) begin
      product_head_seen = 1'b1;
      product_head_cycle = cycle;
    end
    if (eng_prod_valid && eng_prod_ready) begin
      product_head_seen = 1'b0;
      if (first_product_cycle < 0)
        first_product_cycle = cycle;
      if (bin_cycles.size() == 0) begin
        fail($sformatf("product word %0d of block %0d with no bin pair outstanding", product_word, blocks_produced));
      end else begin
        bin_cycle = bin_cycles.pop_front();
        if (prod_ready_low_cycle < bin_cycle && product_head_cycle - bin_cycle > latency_max)
          latency_max = product_head_cycle - bin_cycle;
      end
      if (product_word == 0) begin
        if (blocks_produced >= blocks_started)
          fail($sformatf("product block %0d started with no block of bins", blocks_produced));
        if (!eng_prod_first)
          fail($sformatf("eng_prod_first low on word 0 of product block %0d", blocks_produced));
        for (position = 0; position < MAX_SOLVES; position++)
          position_mismatch[position] = 1'b0;
      end else if (eng_prod_first) begin
        fail($sformatf("eng_prod_first high on word %0d of product block %0d", product_word, blocks_produced));
      end
      block = blocks_produced % MAX_BLOCKS;
      for (position = 0; position <= solves_started; position++) begin
        if (solve_set[position] >= 0 && !position_mismatch[position]) begin
          expected = expected_product(position, block_pool[block], product_word);
          if (eng_prod_data !== expected) begin
            position_mismatch[position] = 1'b1;
            mismatch_word[position] = product_word;
            mismatch_expected[position] = expected;
            mismatch_got[position] = eng_prod_data;
          end
        end
      end
      product_word++;
      if (product_word == PAIRS) begin
        choose_set(blocks_produced);
        time_queue.push_back(blocks_produced);
        blocks_produced++;
        product_word = 0;
      end
    end
    if (!eng_prod_ready)
      prod_ready_low_cycle = cycle;
  endtask

  task automatic watch_times();
    if (eng_time_valid && eng_time_ready) begin
      if (time_pair == 0 && time_stale)
        stale_first_cycle = cycle;
      if (time_pair == 0 && !time_stale)
        blocks_time_started++;
      time_pair++;
      if (time_pair == PAIRS) begin
        if (!time_stale)
          blocks_returned++;
        time_active = 1'b0;
        time_stale = 1'b0;
        time_pair = 0;
      end
    end
  endtask

  task automatic watch_decoder();
    int block;
    logic [31:0] expected;
    if (dec_valid && dec_ready) begin
      llr_transfers++;
      block = blocks_decoded % MAX_BLOCKS;
      if (llr_word == 0) begin
        if (!dec_first)
          fail($sformatf("dec_first low on word 0 of llr block %0d", blocks_decoded));
        if (blocks_decoded >= blocks_returned)
          fail($sformatf("llr block %0d before the engine returned its time samples", blocks_decoded));
      end else if (dec_first) begin
        fail($sformatf("dec_first high on word %0d of llr block %0d", llr_word, blocks_decoded));
      end
      if (blocks_decoded < blocks_produced) begin
        expected = expected_llr(block_position[block], block_pool[block], llr_word);
        if (dec_llr !== expected)
          fail($sformatf("llr block %0d (pool %0d, set %0d): word %0d expected %08h got %08h",
                         blocks_decoded, block_pool[block], solve_set[block_position[block]],
                         llr_word, expected, dec_llr));
        else if (dec_first === (llr_word == 0))
          llr_matched++;
      end
      llr_word++;
      if (llr_word == LLR_PAIRS) begin
        if (blocks_decoded < blocks_produced)
          decoded_at_position[block_position[block]]++;
        blocks_decoded++;
        llr_word = 0;
        if (completions == 0) begin
          completion_first_ns = $realtime;
          ready_cycles_first = ready_cycles;
          ready_low_cycles_first = ready_low_cycles;
        end
        completion_last_ns = $realtime;
        ready_cycles_last = ready_cycles;
        ready_low_cycles_last = ready_low_cycles;
        completions++;
      end
    end
  endtask

  task automatic check_compute_idle();
    if (!reset_reported && (eng_bin_ready !== 1'b0 || eng_time_ready !== 1'b0 || est_ready !== 1'b0 ||
                            eng_prod_valid !== 1'b0 || eng_prod_first !== 1'b0 ||
                            dec_valid !== 1'b0 || dec_first !== 1'b0)) begin
      reset_reported = 1'b1;
      fail($sformatf("rst_n low for %0d cycles: eng_bin_ready %b eng_time_ready %b est_ready %b eng_prod_valid %b eng_prod_first %b dec_valid %b dec_first %b",
                     reset_cycles, eng_bin_ready, eng_time_ready, est_ready, eng_prod_valid, eng_prod_first,
                     dec_valid, dec_first));
    end
  endtask

  task automatic check_compute_ready();
    if (eng_bin_ready !== 1'b1 || eng_time_ready !== 1'b1 || est_ready !== 1'b1)
      fail($sformatf("four edges after rst_n rose: eng_bin_ready %b eng_time_ready %b est_ready %b",
                     eng_bin_ready, eng_time_ready, est_ready));
  endtask

  // readies are low only for their stated causes, a few cycles late at most
  task automatic check_ready_causes();
    int outstanding;
    outstanding = blocks_started - blocks_time_started;
    prod_ready_clear = eng_prod_ready ? prod_ready_clear + 1 : 0;
    outstanding_clear = outstanding < 4 ? outstanding_clear + 1 : 0;
    if (prod_ready_clear > 4 && (bin_pair != 0 || outstanding_clear > 4) &&
        eng_bin_ready !== 1'b1 && !ready_cause_reported) begin
      ready_cause_reported = 1'b1;
      fail($sformatf("eng_bin_ready low with eng_prod_ready high and %0d blocks outstanding", outstanding));
    end
    if (solves_started == solves_ended && est_ready !== 1'b1 && !ready_cause_reported) begin
      ready_cause_reported = 1'b1;
      fail("est_ready low with no solve in progress");
    end
  endtask

  // outputs hold valid, first and data until the transfer
  task automatic check_output_hold();
    if (held_prod && (eng_prod_valid !== 1'b1 || eng_prod_first !== held_prod_first || eng_prod_data !== held_prod_data))
      fail($sformatf("eng_prod changed before its transfer: valid %b first %b data %014h, held first %b data %014h",
                     eng_prod_valid, eng_prod_first, eng_prod_data, held_prod_first, held_prod_data));
    if (held_dec && (dec_valid !== 1'b1 || dec_first !== held_dec_first || dec_llr !== held_dec_llr))
      fail($sformatf("dec changed before its transfer: valid %b first %b llr %08h, held first %b llr %08h",
                     dec_valid, dec_first, dec_llr, held_dec_first, held_dec_llr));
    held_prod = eng_prod_valid === 1'b1 && eng_prod_ready !== 1'b1;
    held_prod_first = eng_prod_first;
    held_prod_data = eng_prod_data;
    held_dec = dec_valid === 1'b1 && dec_ready !== 1'b1;
    held_dec_first = dec_first;
    held_dec_llr = dec_llr;
  endtask

  // compute clock: engine, decoder and estimator models
  always @(posedge clk) begin
    logic ready;
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      release_cycles = 0;
      held_prod = 1'b0;
      held_dec = 1'b0;
      if (reset_cycles >= 5)
        check_compute_idle();
      if (reset_cycles == 1)
        save_previous_orders();
      clear_compute_state();
    end else begin
      reset_cycles = 0;
      reset_reported = 1'b0;
      release_cycles++;
      if (release_cycles == RESET_EDGES) begin
        note_status_change(now_ps());
        compute_reset_end_ps = now_ps();
      end
      if (release_cycles == 5)
        check_compute_ready();
      if (release_cycles >= 5)
        check_ready_causes();
      else begin
        prod_ready_clear = 0;
        outstanding_clear = 0;
      end
      if (release_cycles >= 5 && !unknown_reported &&
          $isunknown({eng_bin_ready, eng_prod_valid, eng_prod_first, eng_time_ready, dec_valid, dec_first, est_ready})) begin
        unknown_reported = 1'b1;
        fail("unknown control output on clk after reset");
      end
      check_output_hold();
      ready_cycles++;
      if (dec_ready !== 1'b1)
        ready_low_cycles++;
      watch_estimator();
      watch_bins();
      watch_products();
      watch_times();
      watch_decoder();
    end

    // next estimate
    if (!est_active && estimate_queue.size() > 0) begin
      est_entry = estimate_queue.pop_front();
      est_active = 1'b1;
      est_word = 0;
    end
    est_valid_q <= est_active && !(est_word == PAIRS - 2 && now_ps() + 2 * period_ps < est_release_ps);
    est_first_q <= est_active && est_word == 0 && entry_first(est_entry);
    est_data_q <= channel_words[solve_words[entry_case(est_entry)][63:56] * PAIRS + est_word];

    // next block of bins, after any pairs without a first flag
    if (!bin_active && stray_left == 0 && bin_stray_pairs > 0) begin
      stray_left = bin_stray_pairs;
      bin_stray_pairs = 0;
    end
    if (!bin_active && bins_remaining > 0 && cycle >= bin_start_cycle) begin
      bin_active = 1'b1;
      bin_pair = 0;
      if (boundary_remaining > 0) begin
        bin_pool_index = BOUNDARY_BLOCK;
        boundary_remaining--;
      end else begin
        bin_pool_index = next_pool;
        next_pool = (next_pool + 1) % RANDOM_BLOCKS;
      end
      bins_remaining--;
    end
    bin_valid_q <= bin_active || stray_left > 0;
    bin_first_q <= bin_active && bin_pair == 0 && stray_left == 0;
    bin_data_q <= bin_words[bin_pool_index * PAIRS + (stray_left > 0 ? PAIRS - stray_left : bin_pair)];

    // next block of time samples
    if (!time_active) begin
      if (stale_time_pending) begin
        time_active = 1'b1;
        time_stale = 1'b1;
        time_pair = 0;
        time_pool_index = (next_pool + 1) % RANDOM_BLOCKS;
        stale_time_pending = 1'b0;
      end else if (rst_n && time_queue.size() > 0) begin
        time_active = 1'b1;
        time_stale = 1'b0;
        time_pair = 0;
        time_pool_index = block_pool[time_queue.pop_front() % MAX_BLOCKS];
      end
    end
    time_valid_q <= time_active;
    time_first_q <= time_active && time_pair == 0;
    time_data_q <= time_words[time_pool_index * PAIRS + time_pair];

    // readies
    prod_random = shuffle(prod_random);
    case (prod_mode)
      READY_RANDOM: ready = (prod_random % 100) >= prod_low_percent;
      READY_AFTER_VALID: ready = eng_prod_valid && (prod_random % 100) < 70;
      default: ready = 1'b1;
    endcase
    prod_ready_q <= ready && !prod_hold;
    dec_random = shuffle(dec_random);
    case (dec_mode)
      READY_RANDOM: ready = (dec_random % 100) >= dec_low_percent;
      READY_AFTER_VALID: ready = dec_valid && (dec_random % 100) < 70;
      default: ready = 1'b1;
    endcase
    dec_ready_q <= ready && !dec_hold;
  end

  // register clock monitor
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reset_reg_cycles++;
      release_reg_cycles = 0;
      if (reset_reg_cycles >= 4 && reg_ack !== 1'b0 && !reset_reg_reported) begin
        reset_reg_reported = 1'b1;
        fail($sformatf("reg_ack %b with rst_reg_n low for %0d cycles", reg_ack, reset_reg_cycles));
      end
    end else begin
      reset_reg_cycles = 0;
      reset_reg_reported = 1'b0;
      release_reg_cycles++;
      if (release_reg_cycles == RESET_EDGES)
        register_reset_end_ps = now_ps();
      if (reg_ack === 1'b1 && reg_ack_previous !== 1'b1 && reg_req !== 1'b1)
        fail("reg_ack rose with no request");
    end
    reg_ack_previous = reg_ack;
  end

  always @(posedge reg_ack)
    ack_rise_ps = now_ps();

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    period_ps = longint'((high_ns + low_ns) * 1000.0);
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever #(REG_PERIOD_PS / 2000.0) clk_reg = ~clk_reg;
  end

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog");
  end

  // register port master
  task automatic complete_access(input int limit, output logic [31:0] result);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited == 1)
        request_edge_ps = now_ps();
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1)
      abort($sformatf("no reg_ack within 100 cycles for address %0d", reg_addr));
    if (waited > limit)
      fail($sformatf("reg_ack for address %0d came %0d cycles after the request", reg_addr, waited - 1));
    result = reg_rdata;
    #0.5;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0)
      abort("reg_ack held high after the request fell");
  endtask

  // inputs change half a nanosecond after the edge to stay clear of it
  task automatic request_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                output logic [31:0] result);
    #0.5;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    complete_access(ACK_LIMIT, result);
    if (address == STATUS)
      check_status_read(result);
  endtask

  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    @(posedge clk_reg);
    request_access(write, address, data, result);
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data, input logic [31:0] returned);
    logic [31:0] result;
    register_access(1'b1, address, data, result);
    if (result !== returned)
      fail($sformatf("write of %08h to address %0d returned %08h, expected %08h", data, address, result, returned));
  endtask

  task automatic check_register(input logic [3:0] address, input logic [31:0] expected);
    logic [31:0] result;
    register_access(1'b0, address, 32'h0, result);
    if (result !== expected)
      fail($sformatf("address %0d read %08h, expected %08h", address, result, expected));
  endtask

  task automatic configure(input int solve_case);
    logic [31:0] control;
    logic [31:0] noise;
    control = {30'h0, solve_words[solve_case][33:32]};
    noise = solve_words[solve_case][31:0];
    write_register(CONTROL, control, control);
    write_register(NOISE_VARIANCE, noise, noise);
    repeat (20) @(posedge clk_reg);
  endtask

  task automatic check_settings(input int solve_case);
    check_register(CONTROL, {30'h0, solve_words[solve_case][33:32]});
    check_register(NOISE_VARIANCE, solve_words[solve_case][31:0]);
  endtask

  // a read whose request is first seen at or after the bound must return the current status
  task automatic poll_status();
    logic [31:0] result;
    logic done;
    int reads;
    reads = 0;
    done = 1'b0;
    while (!done) begin
      // A read that could still be running at the bound is held back to the edge
      // before it, so that the bound's own edge is the one tested.
      @(posedge clk_reg);
      if (now_ps() + 8 * REG_PERIOD_PS >= status_bound_ps())
        while (now_ps() + REG_PERIOD_PS < status_bound_ps())
          @(posedge clk_reg);
      request_access(1'b0, STATUS, 32'h0, result);
      reads++;
      if (result === expected_status()) begin
        done = 1'b1;
      end else if (request_edge_ps >= status_bound_ps()) begin
        fail($sformatf("STATUS read %08h at %0d clk_reg cycles after the change, expected %08h after %0d reads",
                       result, (request_edge_ps - status_bound_ps()) / REG_PERIOD_PS + STATUS_LIMIT,
                       expected_status(), reads));
        done = 1'b1;
      end
    end
  endtask

  // STATUS read back to back until solve position has ended and a read has passed the bound
  task automatic watch_status(input int position);
    logic [31:0] result;
    int reads;
    reads = 0;
    while (solves_ended < position || request_edge_ps < status_bound_ps()) begin
      register_access(1'b0, STATUS, 32'h0, result);
      reads++;
      if (reads >= WATCH_READS)
        abort($sformatf("solve %0d did not end within %0d STATUS reads", position, reads));
    end
  endtask

  // the first read is requested in the first clk_reg cycle after the compute domain leaves reset
  task automatic watch_status_after_reset(input int position);
    while (rst_n !== 1'b1 || release_cycles < RESET_EDGES)
      @(posedge clk);
    watch_status(position);
  endtask

  // sequencing helpers, on the falling edge of clk
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_solves_started(input int count);
    int waited;
    waited = 0;
    while (solves_started < count && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (solves_started < count)
      abort($sformatf("estimate %0d not accepted within %0d cycles", count, waited));
  endtask

  task automatic wait_solves_ended(input int count);
    int waited;
    waited = 0;
    while (solves_ended < count && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (solves_ended < count)
      abort($sformatf("solve %0d did not end within %0d cycles", count, waited));
  endtask

  task automatic wait_decoded(input int count);
    int waited;
    waited = 0;
    while (blocks_decoded < count && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (blocks_decoded < count)
      abort($sformatf("only %0d of %0d blocks decoded (%0d produced, %0d started)",
                      blocks_decoded, count, blocks_produced, blocks_started));
  endtask

  task automatic wait_position_decoded(input int position, input int count);
    int waited;
    waited = 0;
    while (decoded_at_position[position] < count && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (decoded_at_position[position] < count)
      abort($sformatf("only %0d blocks decoded with set position %0d, %0d expected",
                      decoded_at_position[position], position, count));
  endtask

  task automatic wait_position_produced(input int position);
    int waited;
    waited = 0;
    while (last_position < position && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (last_position < position)
      abort($sformatf("no block used set position %0d", position));
  endtask

  task automatic drain();
    int waited;
    bins_remaining = 0;
    waited = 0;
    while ((bin_active || blocks_decoded < blocks_started) && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (bin_active || blocks_decoded < blocks_started)
      abort($sformatf("traffic did not drain: %0d blocks started, %0d produced, %0d returned, %0d decoded",
                      blocks_started, blocks_produced, blocks_returned, blocks_decoded));
    wait_cycles(300);
    if (product_word != 0 || llr_word != 0 || blocks_decoded != blocks_started)
      fail("output words after the traffic drained");
  endtask

  task automatic send_estimate(input int solve_case);
    estimate_queue.push_back(estimate_entry(solve_case, PAIRS, 1'b1));
  endtask

  // Word 254 is held rather than word 255, so that est_ready stays high while
  // the estimator waits. Words 254 and 255 then go back to back, and word 255
  // transfers at the first clk edge at or after est_release_ps.
  task automatic hold_estimate(input int solve_case);
    est_release_ps = longint'(WATCHDOG_NS * 1000.0);
    send_estimate(solve_case);
    while (!(est_active && est_word == PAIRS - 2))
      @(negedge clk);
  endtask

  task automatic assert_compute_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
  endtask

  task automatic release_compute_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic check_stale_drop();
    wait_decoded(1);
    if (stale_first_cycle < 0)
      fail("the stale time block offered after reset was never accepted");
    else if (first_product_cycle >= 0 && stale_first_cycle >= first_product_cycle)
      fail($sformatf("stale time block accepted at cycle %0d, not before the first product at cycle %0d, so its drop is untested",
                     stale_first_cycle, first_product_cycle));
  endtask

  // tests
  task automatic test_workload();
    real line_rate;
    real ready_low_percent;
    int symbols_in;
    int symbols_out;
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    configure(CASE_BPSK);
    bins_remaining = 100000;
    wait_decoded(3);
    send_estimate(CASE_BPSK);
    wait_solves_ended(1);
    wait_position_produced(1);
    poll_status();
    configure(CASE_QPSK);
    send_estimate(CASE_QPSK);
    wait_solves_ended(2);
    wait_position_decoded(2, 4);
    poll_status();
    drain();
    if (decoded_at_position[1] == 0)
      fail("no block used the set of the first solve");
    line_rate = (completions - 1) * 512.0 / ((completion_last_ns - completion_first_ns) / 1000.0);
    ready_low_percent = 100.0 * (ready_low_cycles_last - ready_low_cycles_first) /
                        (ready_cycles_last - ready_cycles_first);
    symbols_in = bin_blocks_accepted * DATA_SYMBOLS;
    symbols_out = llr_transfers * 2;
    $display("FIGURE line_rate_msps %0.1f", line_rate);
    $display("FIGURE solve_cycles %0d", solve_cycles_max);
    $display("FIGURE ff_latency_cycles %0d", latency_max);
    $display("FIGURE dec_ready_low_pct %0.1f", ready_low_percent);
    $display("FIGURE blocks_in %0d", bin_blocks_accepted);
    $display("FIGURE blocks_out %0d", blocks_decoded);
    $display("FIGURE symbols_in %0d", symbols_in);
    $display("FIGURE symbols_out %0d", symbols_out);

    // every data symbol out once, in order, and matching its reference
    if (symbols_out != symbols_in || blocks_decoded != bin_blocks_accepted)
      fail($sformatf("%0d data symbols in %0d blocks accepted, %0d symbols in %0d blocks delivered",
                     symbols_in, bin_blocks_accepted, symbols_out, blocks_decoded));
    if (llr_matched != llr_transfers)
      fail($sformatf("%0d of %0d llr pairs delivered matched the reference in order",
                     llr_matched, llr_transfers));
    if (line_rate < LINE_RATE_LIMIT)
      fail($sformatf("line rate %0.1f Msymbol/s below %0.1f", line_rate, LINE_RATE_LIMIT));
    if (solve_cycles_max > SOLVE_LIMIT)
      fail($sformatf("solve took %0d cycles, limit %0d", solve_cycles_max, SOLVE_LIMIT));
    if (latency_max < 0)
      fail("no feedforward latency was measured");
  endtask

  task automatic test_product_stall();
    prod_mode = READY_RANDOM;
    prod_low_percent = 30;
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    configure(CASE_QPSK);
    bins_remaining = 100000;
    wait_decoded(2);
    send_estimate(CASE_QPSK);
    wait_solves_ended(1);
    wait_position_decoded(1, 3);
    poll_status();
    drain();
  endtask

  task automatic test_compute_reset();
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    prod_mode = READY_RANDOM;
    prod_low_percent = 10;

    // two writes, then a reset during a solve
    configure(CASE_QPSK);
    bins_remaining = 100000;
    wait_decoded(2);
    send_estimate(CASE_QPSK);
    wait_solves_ended(1);
    wait_position_decoded(1, 1);
    poll_status();
    send_estimate(CASE_QPSK);
    wait_solves_started(2);
    wait_cycles(1500);
    assert_compute_reset();
    wait_cycles(24);
    send_estimate(CASE_QPSK);
    stale_time_pending = 1'b1;
    release_compute_reset();

    // STATUS from the first cycle after the reset to the end of the first solve
    fork
      watch_status_after_reset(1);
      check_stale_drop();
    join
    wait_solves_ended(1);
    wait_position_decoded(1, 2);
    poll_status();
    check_settings(CASE_QPSK);

    // five writes, then a reset in plain traffic
    write_register(CONTROL, 32'h0000_0001, 32'h0000_0001);
    configure(CASE_BPSK);
    wait_cycles(900);
    assert_compute_reset();
    wait_cycles(24);
    send_estimate(CASE_BPSK);
    stale_time_pending = 1'b1;
    bin_stray_pairs = 3;
    release_compute_reset();
    check_stale_drop();
    wait_solves_ended(1);
    wait_position_decoded(1, 2);
    check_settings(CASE_BPSK);

    // resets of the shortest allowed length just after a solve ends, swept
    // across the status handshake of that end, so that some end while the
    // register side still acknowledges the handshake that the reset cut short
    for (int offset = 0; offset < 32; offset += 4) begin
      send_estimate(CASE_BPSK);
      wait_solves_ended(1);
      wait_cycles(offset);
      assert_compute_reset();
      wait_cycles(16);
      release_compute_reset();
      send_estimate(CASE_BPSK);
      wait_solves_ended(1);
      wait_position_decoded(1, 1);
      poll_status();
    end
    check_settings(CASE_BPSK);
    drain();
  endtask

  task automatic register_reset_episode(input logic hold_write, input logic [3:0] first_address,
                                        input logic [31:0] first_value, input int next_case);
    logic [31:0] result;
    int position;

    // reset in the middle of a status read
    @(posedge clk_reg);
    #0.5;
    reg_write = 1'b0;
    reg_addr = STATUS;
    reg_req = 1'b1;
    @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (5) @(posedge clk_reg);

    // a write request raised in reset must wait for its end
    if (hold_write) begin
      #0.5;
      reg_write = 1'b1;
      reg_addr = first_address;
      reg_wdata = first_value;
      reg_req = 1'b1;
    end
    repeat (5) @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;
    if (!hold_write) begin
      reg_write = 1'b0;
      reg_addr = first_address;
      reg_req = 1'b1;
    end
    complete_access(ACK_LIMIT + 4, result);
    if (first_address == STATUS) begin
      // the reset value until the current status arrives
      if (result !== 32'h0 && result !== expected_status())
        fail($sformatf("first STATUS read after rst_reg_n returned %08h, expected 0 or %08h",
                       result, expected_status()));
      while (result !== expected_status() && request_edge_ps < status_bound_ps()) begin
        register_access(1'b0, STATUS, 32'h0, result);
        if (result !== 32'h0 && result !== expected_status())
          fail($sformatf("STATUS read %08h after rst_reg_n, expected 0 or %08h", result, expected_status()));
      end
    end else if (result !== first_value) begin
      fail($sformatf("first access after rst_reg_n returned %08h from address %0d, expected %08h",
                     result, first_address, first_value));
    end
    poll_status();
    check_settings(next_case);

    // the next solve runs on the settings read back
    position = solves_ended + 1;
    send_estimate(next_case);
    wait_solves_started(position);
    watch_status(position);
    wait_position_decoded(position, 2);
  endtask

  task automatic test_register_reset();
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    configure(CASE_NO_FEEDBACK);
    bins_remaining = 100000;
    wait_decoded(1);
    send_estimate(CASE_NO_FEEDBACK);
    wait_solves_ended(1);
    wait_position_decoded(1, 1);
    poll_status();
    register_reset_episode(1'b0, CONTROL, 32'h0000_0002, CASE_RESET_VALUES);

    // three writes before the second reset
    write_register(CONTROL, 32'h0000_0003, 32'h0000_0003);
    write_register(NOISE_VARIANCE, solve_words[CASE_QPSK][31:0], solve_words[CASE_QPSK][31:0]);
    write_register(CONTROL, 32'h0000_0001, 32'h0000_0001);
    wait_cycles(500);
    register_reset_episode(1'b1, CONTROL, 32'h0000_0003, CASE_DEEP_NULL);

    // a STATUS read held across the reset, after a solve of order 8
    register_reset_episode(1'b0, STATUS, 32'h0, CASE_RESET_VALUES);
    drain();
  endtask

  task automatic test_swap_in_flight();
    int held_block;
    int release_cycle;
    int first_new;
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    configure(CASE_BPSK);
    bins_remaining = 100000;
    wait_decoded(2);
    send_estimate(CASE_BPSK);
    wait_solves_ended(1);
    configure(CASE_QPSK);
    send_estimate(CASE_QPSK);

    // freeze the decoder while a default-set block is still inside
    wait_position_produced(1);
    held_block = blocks_decoded;
    if (block_position[held_block % MAX_BLOCKS] != 0 || held_block >= blocks_produced)
      fail("no block of the replaced set was left to hold");
    dec_hold = 1'b1;
    wait_solves_started(2);
    release_cycle = solve_start_cycle[2] + solve_cycles_last + 500;
    while (cycle < release_cycle)
      @(negedge clk);
    if (solves_ended >= 2)
      fail($sformatf("solve 2 ended at cycle %0d while block %0d of its target set was held",
                     solve_end_cycle[2], held_block));
    dec_hold = 1'b0;
    wait_solves_ended(2);

    // hold dec_ready low across the change from BPSK to QPSK
    wait_position_produced(2);
    first_new = blocks_produced - 1;
    while (!(blocks_decoded == first_new - 1 && llr_word >= 200) && blocks_decoded < first_new)
      @(negedge clk);
    if (blocks_decoded != first_new - 1)
      fail($sformatf("llr block %0d was out before the hold across the swap", first_new - 1));
    dec_hold = 1'b1;
    wait_cycles(40);
    dec_hold = 1'b0;
    while (!(blocks_decoded == first_new && llr_word >= 2) && blocks_decoded <= first_new)
      @(negedge clk);
    if (blocks_decoded != first_new)
      fail($sformatf("llr block %0d was out before the hold after the swap", first_new));
    dec_hold = 1'b1;
    wait_cycles(20);
    dec_hold = 1'b0;
    wait_position_decoded(2, 3);
    poll_status();
    drain();
  endtask

  task automatic test_limits();
    int boundary_from;
    int boundary_blocks;
    int block;
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    configure(CASE_DEEP_NULL);
    bins_remaining = 100000;
    wait_decoded(1);
    send_estimate(CASE_DEEP_NULL);
    wait_solves_ended(1);
    wait_position_decoded(1, 2);
    poll_status();
    configure(CASE_ZERO_CHANNEL);
    send_estimate(CASE_ZERO_CHANNEL);
    wait_solves_ended(2);
    wait_position_decoded(2, 2);
    poll_status();
    configure(CASE_NOISE_MAX);
    send_estimate(CASE_NOISE_MAX);
    wait_solves_ended(3);
    wait_position_decoded(3, 2);
    poll_status();
    configure(CASE_SWEEP);
    send_estimate(CASE_SWEEP);
    wait_solves_ended(4);
    wait_position_decoded(4, 2);
    poll_status();

    // The echo channel's error after the first order lies on a rounding tie of the reciprocal,
    // which shows in the LLR scale. The boundary block puts each even symbol's decision next to
    // zero and each odd symbol's LLR next to a rounding tie.
    configure(CASE_ECHO);
    send_estimate(CASE_ECHO);
    wait_solves_ended(5);
    boundary_from = blocks_started;
    boundary_remaining = 2;
    wait_decoded(boundary_from + 3);
    boundary_blocks = 0;
    for (block = boundary_from; block < blocks_decoded; block++)
      if (block_pool[block % MAX_BLOCKS] == BOUNDARY_BLOCK && block_position[block % MAX_BLOCKS] == 5)
        boundary_blocks++;
    if (boundary_blocks != 2)
      fail($sformatf("%0d boundary blocks decoded with the echo set, 2 expected", boundary_blocks));
    wait_position_decoded(5, 5);
    poll_status();

    // the notch channel's first reflection coefficient is 0.9945
    configure(CASE_NOTCH);
    send_estimate(CASE_NOTCH);
    wait_solves_ended(6);
    wait_position_decoded(6, 2);
    poll_status();
    drain();
  endtask

  task automatic test_estimate_during_solve();
    logic [31:0] control;
    logic [31:0] noise;
    logic [31:0] result;
    longint acknowledge_ps;
    longint request_ps;
    longint gap_ps;
    int position;
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    configure(CASE_BPSK);

    // words before any est_first, a restarted estimate, then two full ones back to back
    estimate_queue.push_back(estimate_entry(CASE_QPSK, 20, 1'b0));
    estimate_queue.push_back(estimate_entry(CASE_QPSK, 100, 1'b1));
    send_estimate(CASE_BPSK);
    send_estimate(CASE_QPSK);
    bins_remaining = 100000;
    wait_solves_started(1);
    wait_cycles(500);
    configure(CASE_QPSK);
    if (!est_active || solves_ended != 0)
      fail("the second estimate was not offered during the first solve");
    wait_solves_ended(1);
    wait_position_produced(1);
    poll_status();
    wait_solves_ended(2);
    if (est_last_first_cycle < solve_end_cycle[1])
      fail("the second estimate started before the first solve ended");
    wait_position_decoded(2, 2);
    poll_status();

    // after the last word of an estimate, a whole estimate without est_first is dropped
    estimate_queue.push_back(estimate_entry(CASE_BPSK, PAIRS, 1'b0));
    while (est_active || estimate_queue.size() > 0)
      @(negedge clk);
    wait_cycles(50);
    if (est_ready !== 1'b1)
      fail("est_ready low after an estimate sent without est_first");
    poll_status();
    send_estimate(CASE_QPSK);
    wait_solves_ended(3);
    wait_position_decoded(3, 1);
    poll_status();

    // A write acknowledged exactly at the bound before word 255 is used by that
    // solve. CONTROL is written again unchanged first, so that the noise
    // variance waits for a transfer in progress.
    position = solves_ended + 1;
    control = {30'h0, solve_words[CASE_NOISE_MAX][33:32]};
    noise = solve_words[CASE_NOISE_MAX][31:0];
    hold_estimate(CASE_NOISE_MAX);
    write_register(CONTROL, control, control);
    write_register(NOISE_VARIANCE, noise, noise);
    acknowledge_ps = ack_rise_ps;
    est_release_ps = acknowledge_ps + SETTINGS_LIMIT * REG_PERIOD_PS;
    wait_solves_started(position);
    est_release_ps = 0;
    gap_ps = solve_start_ps - acknowledge_ps;
    $display("word 255 %0d ps after the acknowledge of the write it must use", gap_ps);
    if (gap_ps < SETTINGS_LIMIT * REG_PERIOD_PS || gap_ps >= SETTINGS_LIMIT * REG_PERIOD_PS + period_ps)
      fail($sformatf("word 255 came %0d ps after the acknowledge, not at the first clk edge from the bound", gap_ps));
    wait_solves_ended(position);
    wait_position_decoded(position, 1);
    poll_status();

    // a write acknowledged just over a cycle after word 255 waits for the next solve
    position = solves_ended + 1;
    noise = solve_words[CASE_QPSK][31:0];
    hold_estimate(CASE_NOISE_MAX);
    @(posedge clk_reg);
    request_ps = now_ps() + 2 * REG_PERIOD_PS;
    est_release_ps = request_ps - period_ps;
    repeat (2) @(posedge clk_reg);
    request_access(1'b1, NOISE_VARIANCE, noise, result);
    if (result !== noise)
      fail($sformatf("write of %08h to the noise variance returned %08h", noise, result));
    est_release_ps = 0;
    gap_ps = ack_rise_ps - solve_start_ps;
    $display("acknowledge %0d ps after word 255 of the solve that must not use it", gap_ps);
    if (solves_started != position)
      fail("word 255 was not sent before the write");
    else if (gap_ps <= SETTINGS_LATE * REG_PERIOD_PS)
      fail($sformatf("the write was acknowledged %0d ps after word 255, not more than a cycle", gap_ps));
    wait_solves_ended(position);
    wait_position_decoded(position, 1);
    poll_status();
    send_estimate(CASE_QPSK);
    wait_solves_ended(position + 1);
    wait_position_decoded(position + 1, 1);
    poll_status();
    drain();
  endtask

  task automatic test_solve_before_swap();
    int measured;
    int end_offset;
    configure(CASE_QPSK);
    send_estimate(CASE_QPSK);
    wait_solves_ended(1);
    measured = solve_cycles_last;
    poll_status();

    // the order falls to 0 and rises to 8 again with the solve count
    configure(CASE_NO_FEEDBACK);
    send_estimate(CASE_NO_FEEDBACK);
    wait_solves_started(2);
    watch_status(2);
    bins_remaining = 3;
    wait_decoded(3);

    // solve 3 ends in a gap, solve 4 follows before any first bin
    configure(CASE_BPSK);
    send_estimate(CASE_BPSK);
    wait_solves_started(3);
    watch_status(3);
    configure(CASE_QPSK);
    send_estimate(CASE_QPSK);
    wait_solves_started(4);
    bin_start_cycle = solve_start_cycle[4] + measured - 150;
    bins_remaining = 4;
    wait_solves_ended(4);
    end_offset = solve_end_cycle[4] - block_bin_cycle[3];
    if (blocks_started < 4 || end_offset < END_WINDOW + 1 || end_offset > WRITE_WINDOW)
      fail($sformatf("first bin came %0d cycles before the end of solve 4, not during its write", end_offset));
    wait_decoded(7);
    drain();
    poll_status();
    if (block_position[3] != 2 || block_position[4] != 4 || decoded_at_position[3] != 0)
      fail($sformatf("set positions %0d, %0d around the second solve, expected 2, 4",
                     block_position[3], block_position[4]));
  endtask

  task automatic test_ready_after_valid();
    prod_mode = READY_AFTER_VALID;
    dec_mode = READY_AFTER_VALID;
    configure(CASE_QPSK);
    bins_remaining = 100000;
    wait_decoded(2);
    send_estimate(CASE_QPSK);
    wait_solves_ended(1);
    wait_position_decoded(1, 2);
    poll_status();
    drain();
  endtask

  task automatic test_reset_stalled();
    int reset_cycle;
    dec_mode = READY_RANDOM;
    dec_low_percent = 15;
    configure(CASE_BPSK);
    bins_remaining = 100000;
    wait_decoded(1);
    send_estimate(CASE_BPSK);
    wait_solves_ended(1);
    wait_position_decoded(1, 2);
    poll_status();

    // stall both outputs, then reset while the next solve writes its bank
    configure(CASE_QPSK);
    send_estimate(CASE_QPSK);
    wait_solves_started(2);
    reset_cycle = solve_start_cycle[2] + solve_cycles_last - 100;
    while (cycle < reset_cycle - 60)
      @(negedge clk);
    prod_hold = 1'b1;
    dec_hold = 1'b1;
    wait_cycles(60);
    if (solves_ended != 1)
      fail("solve 2 ended before the reset meant to cut its write");
    assert_compute_reset();
    wait_cycles(24);
    send_estimate(CASE_QPSK);
    release_compute_reset();
    prod_hold = 1'b0;
    dec_hold = 1'b0;
    watch_status_after_reset(1);
    wait_decoded(1);
    wait_position_decoded(1, 3);
    poll_status();
    drain();
  endtask

  task automatic test_registers();
    int address;
    int solve_case;
    int position;
    int sweep;
    int measured [2];
    int offsets [6];
    offsets = '{-5, -3, -2, -1, 0, 1};

    // reset values and decoding
    check_register(CONTROL, 32'h0000_0002);
    check_register(NOISE_VARIANCE, 32'h0);
    check_register(STATUS, 32'h0);
    for (address = 3; address < 16; address++)
      check_register(address[3:0], 32'h0);
    write_register(CONTROL, 32'hffff_ffff, 32'h0000_0003);
    check_register(CONTROL, 32'h0000_0003);
    write_register(CONTROL, 32'h0, 32'h0);
    write_register(NOISE_VARIANCE, 32'ha5a5_5a5a, 32'ha5a5_5a5a);
    check_register(NOISE_VARIANCE, 32'ha5a5_5a5a);
    write_register(NOISE_VARIANCE, 32'hffff_ffff, 32'hffff_ffff);
    write_register(STATUS, 32'hffff_ffff, 32'h0);
    write_register(4'h9, 32'h1234_5678, 32'h0);
    check_register(4'h9, 32'h0);
    check_register(STATUS, 32'h0);
    check_register(CONTROL, 32'h0);
    check_register(NOISE_VARIANCE, 32'hffff_ffff);

    // status through two solves and swaps
    for (solve_case = 0; solve_case < 2; solve_case++) begin
      position = solves_ended + 1;
      configure(solve_case == 0 ? CASE_BPSK : CASE_QPSK);
      send_estimate(solve_case == 0 ? CASE_BPSK : CASE_QPSK);
      wait_solves_started(position);
      wait_cycles(300);
      poll_status();
      wait_solves_ended(position);
      measured[solve_case] = solve_cycles_last;
      poll_status();
      bins_remaining = 1;
      wait_position_decoded(position, 1);
      poll_status();
    end

    // solve end and swap close together
    for (sweep = 0; sweep < 6; sweep++) begin
      solve_case = sweep % 2;
      position = solves_ended + 1;
      configure(solve_case == 0 ? CASE_BPSK : CASE_QPSK);
      send_estimate(solve_case == 0 ? CASE_BPSK : CASE_QPSK);
      wait_solves_started(position);
      bin_start_cycle = solve_start_cycle[position] + measured[solve_case] + offsets[sweep];
      bins_remaining = 1;
      wait_solves_ended(position);
      wait_cycles(20);
      wait_decoded(blocks_started);
      wait_cycles(20);
      $display("first bin %0d cycles after est_ready rose, block used set position %0d of %0d",
               block_bin_cycle[(blocks_started - 1) % MAX_BLOCKS] - solve_end_cycle[position],
               last_position, position);
      poll_status();
      if (last_position < position) begin
        bins_remaining = 1;
        wait_position_decoded(position, 1);
        poll_status();
      end
    end
    drain();
  endtask

  // STATUS keeps its value through a compute reset until the zero status
  // crosses after the reset, even when a status transfer was in flight
  task automatic test_status_during_reset();
    logic [31:0] control;
    logic [31:0] previous;
    int offset;
    int reset_cycle;
    control = {30'h0, solve_words[CASE_BPSK][33:32]};
    configure(CASE_BPSK);
    for (offset = 6; offset <= 22; offset += 2) begin
      send_estimate(CASE_BPSK);
      wait_solves_started(1);
      poll_status();
      previous = expected_status();

      // the settings transfer of the write makes the compute side send its status again
      fork
        write_register(CONTROL, control, control);
        begin
          @(posedge reg_ack);
          wait_cycles(offset);
          assert_compute_reset();
          reset_cycle = cycle;
        end
      join
      while (cycle < reset_cycle + 24)
        @(negedge clk);
      check_register(STATUS, previous);
      release_compute_reset();
      poll_status();
    end

    // settings fetched after the last reset
    send_estimate(CASE_BPSK);
    wait_solves_started(1);
    poll_status();
  endtask

  // test sequence
  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    prod_random = 32'h9e37_79b9 ^ seed;
    dec_random = 32'h85eb_ca6b ^ (seed * 7919);

    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    $readmemh({cases_folder, "/bins.hex"}, bin_words);
    $readmemh({cases_folder, "/times.hex"}, time_words);
    $readmemh({cases_folder, "/channels.hex"}, channel_words);
    $readmemh({cases_folder, "/solves.hex"}, solve_words);
    $readmemh({cases_folder, "/products.hex"}, product_words);
    $readmemh({cases_folder, "/llrs.hex"}, llr_words);
    // the last solve word is never zero, so a zero or unknown one shows vectors of release 1.0 or none
    if ($isunknown(solve_words[CASES - 1]) || solve_words[CASES - 1] == 64'h0)
      abort($sformatf("no solve word %0d in %s", CASES - 1, cases_folder));

    bins_remaining = 0;
    bin_start_cycle = 0;
    bin_stray_pairs = 0;
    boundary_remaining = 0;
    stray_left = 0;
    prod_mode = READY_ALWAYS;
    prod_low_percent = 0;
    prod_hold = 1'b0;
    dec_mode = READY_ALWAYS;
    dec_low_percent = 0;
    dec_hold = 1'b0;
    stale_time_pending = 1'b0;
    next_pool = 0;
    bin_active = 1'b0;
    bin_pair = 0;
    bin_pool_index = 0;
    time_active = 1'b0;
    time_stale = 1'b0;
    time_pair = 0;
    time_pool_index = 0;
    est_active = 1'b0;
    est_word = 0;
    est_entry = 0;
    est_last_first_cycle = -1;
    latency_max = -1;
    prod_ready_low_cycle = -1;
    product_head_cycle = 0;
    solve_cycles_last = 0;
    solve_cycles_max = 0;
    completions = 0;
    completion_first_ns = 0.0;
    completion_last_ns = 0.0;
    bin_blocks_accepted = 0;
    llr_transfers = 0;
    llr_matched = 0;
    ready_cycles = 0;
    ready_low_cycles = 0;
    ready_cycles_first = 0;
    ready_low_cycles_first = 0;
    ready_cycles_last = 0;
    ready_low_cycles_last = 0;
    reset_cycles = 0;
    release_cycles = 0;
    held_prod = 1'b0;
    held_prod_first = 1'b0;
    held_prod_data = '0;
    held_dec = 1'b0;
    held_dec_first = 1'b0;
    held_dec_llr = '0;
    blocks_time_started = 0;
    reset_reg_cycles = 0;
    reset_reported = 1'b0;
    unknown_reported = 1'b0;
    ready_cause_reported = 1'b0;
    prod_ready_clear = 0;
    outstanding_clear = 0;
    reset_reg_reported = 1'b0;
    reg_ack_previous = 1'b0;
    status_change_ps = 0;
    register_reset_end_ps = 0;
    release_reg_cycles = 0;
    request_edge_ps = 0;
    ack_rise_ps = 0;
    solve_start_ps = 0;
    est_release_ps = 0;
    compute_reset_end_ps = 0;
    orders_checked = 0;
    clear_compute_state();
    save_previous_orders();
    bin_valid_q = 1'b0;
    bin_first_q = 1'b0;
    bin_data_q = '0;
    time_valid_q = 1'b0;
    time_first_q = 1'b0;
    time_data_q = '0;
    est_valid_q = 1'b0;
    est_first_q = 1'b0;
    est_data_q = '0;
    prod_ready_q = 1'b1;
    dec_ready_q = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 4'h0;
    reg_wdata = 32'h0;

    // power-on reset of both domains
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #50.2;
    rst_reg_n = 1'b1;
    #7.1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk_reg);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "product_stall")
      test_product_stall();
    else if (test_name == "compute_reset") begin
      test_compute_reset();
      test_status_during_reset();
    end
    else if (test_name == "register_reset")
      test_register_reset();
    else if (test_name == "swap_in_flight")
      test_swap_in_flight();
    else if (test_name == "limits")
      test_limits();
    else if (test_name == "estimate_during_solve")
      test_estimate_during_solve();
    else if (test_name == "solve_before_swap")
      test_solve_before_swap();
    else if (test_name == "ready_after_valid")
      test_ready_after_valid();
    else if (test_name == "reset_stalled")
      test_reset_stalled();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "status_during_reset")
      test_status_during_reset();
    else
      fail($sformatf("unknown test %s", test_name));

    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("bin to product took %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    $display("solve_order read back after a solve: %s%s", orders_checked[0] ? "0 " : "", orders_checked[8] ? "8" : "");
    finish_run();
  end

endmodule

`timescale 1ns / 1ps

module tb_feedforward;

  localparam int BLOCKS = 15;
  localparam int PAIRS = 256;
  localparam int RESET_BLOCK = 12;
  localparam int RESET_PAIR = 100;
  localparam int LATENCY_LIMIT = 7;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_WAITS = 2;
  localparam int READY_BURSTS = 3;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        reset;
  logic        eng_bin_valid;
  logic        eng_bin_first;
  logic [47:0] eng_bin_data;
  logic        eng_bin_ready;
  logic        eng_prod_valid;
  logic        eng_prod_first;
  logic [55:0] eng_prod_data;
  logic        eng_prod_ready;
  logic [7:0]  coef_read_address;
  logic        coef_read_tag;
  logic [55:0] coef_read_data;
  logic        block_start;
  logic        start_tag;
  logic        tag_push;
  logic        tag_push_value;
  logic        tag_pop;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [55:0] write_data;
  logic        block_done;
  logic        block_done_tag;
  logic        write_request;
  logic        write_grant;
  logic        write_target;
  logic        set_done;
  logic        active_tag;
  logic        swap_pending;
  logic        tapset_out_valid;
  logic        tapset_out_target;
  logic [255:0] tapset_out_taps;
  logic [255:0] tapset_out_share;
  logic [15:0] tapset_out_scale;
  logic        tapset_out_modulation;

  fde_feedforward u_feedforward (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .eng_bin_valid     (eng_bin_valid),
    .eng_bin_first     (eng_bin_first),
    .eng_bin_data      (eng_bin_data),
    .eng_prod_ready    (eng_prod_ready),
    .eng_bin_ready     (eng_bin_ready),
    .eng_prod_valid    (eng_prod_valid),
    .eng_prod_first    (eng_prod_first),
    .eng_prod_data     (eng_prod_data),
    .coef_read_address (coef_read_address),
    .coef_read_tag     (coef_read_tag),
    .coef_read_data    (coef_read_data),
    .block_start       (block_start),
    .start_tag         (start_tag),
    .tag_push          (tag_push),
    .tag_push_value    (tag_push_value),
    .tag_pop           (tag_pop)
  );

  fde_coefficient_banks u_coefficient_banks (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .read_address          (coef_read_address),
    .read_tag              (coef_read_tag),
    .read_data             (coef_read_data),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .write_data            (write_data),
    .block_start           (block_start),
    .start_tag             (start_tag),
    .block_done            (block_done),
    .block_done_tag        (block_done_tag),
    .write_request         (write_request),
    .write_grant           (write_grant),
    .write_target          (write_target),
    .set_done              (set_done),
    .active_tag            (active_tag),
    .swap_pending          (swap_pending),
    .tapset_in_valid       (1'b0),
    .tapset_in_target      (1'b0),
    .tapset_in_taps        (256'd0),
    .tapset_in_share       (256'd0),
    .tapset_in_scale       (16'd0),
    .tapset_in_modulation  (1'b0),
    .tapset_out_valid      (tapset_out_valid),
    .tapset_out_target     (tapset_out_target),
    .tapset_out_taps       (tapset_out_taps),
    .tapset_out_share      (tapset_out_share),
    .tapset_out_scale      (tapset_out_scale),
    .tapset_out_modulation (tapset_out_modulation)
  );

  // vectors from the model
  logic [47:0] bin_words [BLOCKS*PAIRS];
  logic [55:0] product_words [BLOCKS*PAIRS];
  logic [3:0]  tags [BLOCKS];
  logic [55:0] sets [3*PAIRS];

  int errors = 0;
  int seed = 1;
  int random_state;
  int edge_count = 0;
  int ready_mode = READY_HIGH;
  int bin_edge [BLOCKS*PAIRS];
  int latency_seen [BLOCKS*PAIRS];
  int latency_high_max = 0;
  int latency_high_min = 1000;
  int latency_any_max = 0;
  int received = 0;
  int pushed_block = 0;
  int reserved = 0;
  int in_flight [2];
  int blocks_started = 0;
  int set_written = 0;
  bit hold_pops = 1'b0;
  bit in_reset = 1'b0;
  bit reset_checked = 1'b0;
  int first_bin_after_reset = -1;
  int reset_end_edge = 0;

  initial begin
    #100us;
    $display("FAIL tb_feedforward: watchdog with %0d products", received);
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // product sink and latency
  int burst = 0;

  always @(posedge clk) begin
    if (!in_reset && eng_prod_valid) begin
      if (latency_seen[received] == 0) begin
        int latency;
        latency = edge_count - bin_edge[received];
        latency_seen[received] = 1;
        if (latency > latency_any_max)
          latency_any_max = latency;
        if (latency_seen[received] && ready_mode == READY_HIGH && received < 2 * PAIRS) begin
          if (latency > latency_high_max)
            latency_high_max = latency;
          if (latency < latency_high_min)
            latency_high_min = latency;
        end
      end
      if (first_bin_after_reset >= 0 && bin_edge[received] == 0)
        fail("product before its bin");
      if (eng_prod_ready) begin
        if (eng_prod_data !== product_words[received])
          fail($sformatf("product %0d: %h, expected %h", received, eng_prod_data, product_words[received]));
        if (eng_prod_first !== (received % PAIRS == 0))
          fail($sformatf("product %0d: first flag %b", received, eng_prod_first));
        received++;
      end
    end
    #0.1;
    case (ready_mode)
      READY_HIGH:   eng_prod_ready = 1'b1;
      READY_RANDOM: eng_prod_ready = $urandom % 2;
      READY_WAITS:  eng_prod_ready = eng_prod_valid && ($urandom % 5 < 3);
      default: begin
        if (burst == 0)
          burst = ($urandom % 2) ? $urandom % 24 : -($urandom % 24);
        eng_prod_ready = burst > 0;
        burst = burst > 0 ? burst - 1 : burst + 1;
      end
    endcase
    if (in_reset)
      eng_prod_ready = 1'b0;
  end

  // sample buffer and filter stand-ins
  int queue_tag [$];
  int queue_due [$];
  int done_tag [$];
  int done_due [$];

  always @(posedge clk) begin
    if (in_reset) begin
      queue_tag.delete();
      queue_due.delete();
      done_tag.delete();
      done_due.delete();
    end else begin
      if (tag_push) begin
        if (pushed_block >= BLOCKS || tag_push_value !== tags[pushed_block][0])
          fail($sformatf("tag push %0d: %b", pushed_block, tag_push_value));
        pushed_block++;
        queue_tag.push_back(tag_push_value);
        queue_due.push_back(edge_count + 40 + $urandom % 300);
      end
      if (tag_pop) begin
        done_tag.push_back(queue_tag.pop_front());
        void'(queue_due.pop_front());
        done_due.push_back(edge_count + 60 + $urandom % 200);
        reserved--;
      end
      if (block_done) begin
        in_flight[block_done_tag]--;
        void'(done_tag.pop_front());
        void'(done_due.pop_front());
      end
    end
    #0.1;
    tag_pop = !in_reset && !hold_pops && queue_tag.size() > 0 && queue_due[0] <= edge_count;
    block_done = !in_reset && done_tag.size() > 0 && done_due[0] <= edge_count;
    block_done_tag = block_done ? 1'(done_tag[0]) : 1'b0;
  end

  // reset checks
  always @(posedge clk) begin
    if (reset && reset_checked) begin
      if (eng_bin_ready || eng_prod_valid || tag_push || block_start)
        fail("valid or ready high in reset");
    end
    reset_checked = reset;
  end

  // engine source
  task automatic send_pair(input int index, input bit first, input bit dropped);
    eng_bin_valid = 1'b1;
    eng_bin_first = first;
    eng_bin_data = dropped ? 48'h0 : bin_words[index];
    do begin
      @(posedge clk);
    end while (!eng_bin_ready);
    if (!dropped) begin
      bin_edge[index] = edge_count;
      if (first_bin_after_reset == -2)
        first_bin_after_reset = edge_count;
    end
    #0.1;
    eng_bin_valid = 1'b0;
    if ($urandom % 4 == 0)
      repeat ($urandom % 3) @(posedge clk);
    #0.1;
  endtask

  task automatic send_block(input int block, input int last_pair);
    int stalled;
    // a fifth block must wait for a reservation
    if (reserved >= 4) begin
      eng_bin_valid = 1'b1;
      eng_bin_first = 1'b1;
      eng_bin_data = bin_words[block*PAIRS];
      stalled = 0;
      repeat (30) begin
        @(posedge clk);
        if (eng_bin_ready && reserved >= 4)
          fail($sformatf("block %0d admitted with four reserved", block));
        if (!eng_bin_ready)
          stalled++;
      end
      if (stalled < 30 && hold_pops)
        fail("ready not held low with four reserved");
      if (hold_pops)
        $display("block %0d held at its first bin with four blocks reserved", block);
      #0.1;
      hold_pops = 1'b0;
    end
    for (int pair = 0; pair <= last_pair; pair++) begin
      // a new set becomes pending within the block before it is used, so
      // the blocks on either side of a swap meet back to back in a full pipeline
      if (pair == PAIRS - 40)
        case (block)
          1: wait (set_written >= 1);
          4: wait (set_written >= 2);
          7: wait (set_written >= 3);
          default: ;
        endcase
      if (pair == 0) begin
        eng_bin_valid = 1'b1;
        eng_bin_first = 1'b1;
        eng_bin_data = bin_words[block*PAIRS];
        do begin
          @(posedge clk);
          if (eng_bin_ready && reserved >= 4)
            fail($sformatf("block %0d admitted with four reserved", block));
        end while (!eng_bin_ready);
        bin_edge[block*PAIRS] = edge_count;
        if (first_bin_after_reset == -2)
          first_bin_after_reset = edge_count;
        reserved++;
        in_flight[tags[block][0]]++;
        blocks_started++;
        #0.1;
        eng_bin_valid = 1'b0;
      end else begin
        send_pair(block*PAIRS + pair, 1'b0, 1'b0);
      end
    end
  endtask

  // solver stand-in
  task automatic write_set(input int kind, input logic target);
    @(posedge clk);
    #0.1;
    write_request = 1'b1;
    do begin
      @(posedge clk);
    end while (!write_grant);
    if (write_target !== target)
      fail($sformatf("grant for set %b, expected %b", write_target, target));
    if (in_flight[target] != 0)
      fail($sformatf("grant with %0d blocks of set %b in flight", in_flight[target], target));
    #0.1;
    write_request = 1'b0;
    for (int word = 0; word < PAIRS; word++) begin
      write_enable = 1'b1;
      write_address = word[7:0];
      write_data = sets[kind*PAIRS+word];
      @(posedge clk);
      #0.1;
      write_enable = 1'b0;
      if ($urandom % 3 == 0) begin
        @(posedge clk);
        #0.1;
      end
    end
    set_done = 1'b1;
    @(posedge clk);
    #0.1;
    set_done = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    void'($urandom(random_state));
    $readmemh("bins.hex", bin_words);
    $readmemh("products.hex", product_words);
    $readmemh("tags.hex", tags);
    $readmemh("set_random.hex", sets, 0, PAIRS - 1);
    $readmemh("set_extreme.hex", sets, PAIRS, 2 * PAIRS - 1);
    $readmemh("set_ties.hex", sets, 2 * PAIRS, 3 * PAIRS - 1);
    in_flight[0] = 0;
    in_flight[1] = 0;
    for (int index = 0; index < BLOCKS * PAIRS; index++) begin
      bin_edge[index] = 0;
      latency_seen[index] = 0;
    end

    reset = 1'b1;
    in_reset = 1'b1;
    eng_bin_valid = 1'b0;
    eng_bin_first = 1'b0;
    eng_bin_data = '0;
    eng_prod_ready = 1'b0;
    write_request = 1'b0;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    set_done = 1'b0;
    tag_pop = 1'b0;
    block_done = 1'b0;
    block_done_tag = 1'b0;
    repeat (20) @(posedge clk);
    #0.1;
    if (^{eng_bin_ready, eng_prod_valid, eng_prod_first, tag_push, tag_push_value, block_start,
                    coef_read_address, coef_read_tag, coef_read_data, write_grant, write_target,
                    active_tag, swap_pending, tapset_out_valid} === 1'bx)
      fail("control output unknown after reset");
    reset = 1'b0;
    in_reset = 1'b0;

    // pairs before any first bin are dropped
    for (int pair = 0; pair < 5; pair++)
      send_pair(0, 1'b0, 1'b1);

    fork
      begin : source
        for (int block = 0; block <= RESET_BLOCK; block++) begin
          ready_mode = block < 2 ? READY_HIGH
                     : block < 5 ? READY_RANDOM
                     : block < 8 ? READY_WAITS
                     : block < 12 ? READY_BURSTS : READY_RANDOM;
          if (block == 8)
            hold_pops = 1'b1;
          send_block(block, block == RESET_BLOCK ? RESET_PAIR : PAIRS - 1);
        end
      end
      begin : solver
        wait (blocks_started >= 2);
        write_set(0, 1'b1);
        set_written = 1;
        wait (blocks_started >= 5);
        write_set(1, 1'b0);
        set_written = 2;
        wait (blocks_started >= 8);
        write_set(2, 1'b1);
        set_written = 3;
      end
    join

    // reset in mid-block with ready held low
    repeat (3) @(posedge clk);
    #0.1;
    if (received < RESET_BLOCK * PAIRS)
      fail($sformatf("only %0d products before the reset", received));
    $display("reset with %0d products of block %0d received", received - RESET_BLOCK * PAIRS, RESET_BLOCK);
    in_reset = 1'b1;
    reset = 1'b1;
    eng_bin_valid = 1'b0;
    repeat (20) @(posedge clk);
    #0.1;
    received = (RESET_BLOCK + 1) * PAIRS;
    pushed_block = RESET_BLOCK + 1;
    reserved = 0;
    in_flight[0] = 0;
    in_flight[1] = 0;
    hold_pops = 1'b0;
    first_bin_after_reset = -2;
    ready_mode = READY_WAITS;

    // the first bin waits at the pins as the reset ends
    eng_bin_valid = 1'b1;
    eng_bin_first = 1'b1;
    eng_bin_data = bin_words[(RESET_BLOCK + 1) * PAIRS];
    reset_end_edge = edge_count;
    reset = 1'b0;
    in_reset = 1'b0;
    for (int block = RESET_BLOCK + 1; block < BLOCKS; block++) begin
      ready_mode = block == RESET_BLOCK + 1 ? READY_WAITS : READY_RANDOM;
      send_block(block, PAIRS - 1);
    end

    fork
      begin
        wait (received == BLOCKS * PAIRS);
      end
      begin
        repeat (20000) @(posedge clk);
        fail($sformatf("timeout with %0d products", received));
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk);
    if (eng_prod_valid)
      fail("extra product");
    if (pushed_block != BLOCKS)
      fail($sformatf("%0d tag pushes", pushed_block));

    $display("first bin after the reset taken %0d cycles after the first edge with reset low", first_bin_after_reset - reset_end_edge);
    $display("FIGURE ff_latency_cycles %0d", latency_high_max);
    $display("latency with ready high: %0d to %0d cycles, at most %0d under stalls", latency_high_min, latency_high_max, latency_any_max);
    if (latency_high_max > LATENCY_LIMIT)
      fail("latency above the limit");
    if (errors == 0)
      $display("PASS tb_feedforward seed %0d", seed);
    else
      $display("FAIL tb_feedforward seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule

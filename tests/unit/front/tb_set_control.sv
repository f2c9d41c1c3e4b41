`timescale 1ns / 1ps

module tb_set_control;

  localparam logic [55:0] UNIT_WORD = {14'd0, 14'd2048, 14'd0, 14'd2048};

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         reset;
  logic [7:0]   read_address;
  logic         read_tag;
  logic [55:0]  read_data;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [55:0]  write_data;
  logic         block_start;
  logic         start_tag;
  logic         block_done;
  logic         block_done_tag;
  logic         write_request;
  logic         write_grant;
  logic         write_target;
  logic         set_done;
  logic         active_tag;
  logic         swap_pending;
  logic         tapset_in_valid;
  logic         tapset_in_target;
  logic [255:0] tapset_in_taps;
  logic [255:0] tapset_in_share;
  logic [15:0]  tapset_in_scale;
  logic         tapset_in_modulation;
  logic         tapset_out_valid;
  logic         tapset_out_target;
  logic [255:0] tapset_out_taps;
  logic [255:0] tapset_out_share;
  logic [15:0]  tapset_out_scale;
  logic         tapset_out_modulation;

  fde_coefficient_banks u_coefficient_banks (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .read_address          (read_address),
    .read_tag              (read_tag),
    .read_data             (read_data),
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
    .tapset_in_valid       (tapset_in_valid),
    .tapset_in_target      (tapset_in_target),
    .tapset_in_taps        (tapset_in_taps),
    .tapset_in_share       (tapset_in_share),
    .tapset_in_scale       (tapset_in_scale),
    .tapset_in_modulation  (tapset_in_modulation),
    .tapset_out_valid      (tapset_out_valid),
    .tapset_out_target     (tapset_out_target),
    .tapset_out_taps       (tapset_out_taps),
    .tapset_out_share      (tapset_out_share),
    .tapset_out_scale      (tapset_out_scale),
    .tapset_out_modulation (tapset_out_modulation)
  );

  int errors = 0;
  int seed = 1;
  int random_state;
  int grants = 0;
  logic [55:0] bank_contents [2][256];

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_state(input logic active, input logic pending, input string step);
    if (active_tag !== active || swap_pending !== pending)
      fail($sformatf("%s: active %b pending %b, expected %b %b", step, active_tag, swap_pending, active, pending));
  endtask

  always @(posedge clk)
    if (write_grant)
      grants++;

  // one word read, checked against the set contents or the unit coefficient
  task automatic check_read(input logic tag, input int address, input logic written, input string step);
    logic [55:0] expected;
    read_tag = tag;
    read_address = address[7:0];
    tick();
    expected = written ? bank_contents[tag][address] : UNIT_WORD;
    if (read_data !== expected)
      fail($sformatf("%s: set %b word %0d read %h, expected %h", step, tag, address, read_data, expected));
  endtask

  task automatic write_bank(input logic target, input int words);
    for (int word = 0; word < words; word++) begin
      bank_contents[target][word] = {$urandom, $urandom};
      write_enable = 1'b1;
      write_address = word[7:0];
      write_data = bank_contents[target][word];
      tick();
    end
    write_enable = 1'b0;
  endtask

  // request, grant and write of one set
  task automatic write_solve(input logic target, input int wait_limit, input string step);
    int start_grants;
    int waited;
    start_grants = grants;
    write_request = 1'b1;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!write_grant && waited < wait_limit);
    if (!write_grant)
      fail($sformatf("%s: no grant", step));
    if (write_target !== target)
      fail($sformatf("%s: target %b, expected %b", step, write_target, target));
    // the request falls late to check that the grant is a single pulse
    tick();
    tick();
    write_request = 1'b0;
    tick();
    if (grants != start_grants + 1)
      fail($sformatf("%s: %0d grants", step, grants - start_grants));
    write_bank(target, 256);
  endtask

  task automatic pulse_set_done();
    set_done = 1'b1;
    tick();
    set_done = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    void'($urandom(random_state));
    reset = 1'b1;
    read_address = '0;
    read_tag = 1'b0;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    block_start = 1'b0;
    block_done = 1'b0;
    block_done_tag = 1'b0;
    write_request = 1'b0;
    set_done = 1'b0;
    tapset_in_valid = 1'b0;
    tapset_in_target = 1'b0;
    tapset_in_taps = '0;
    tapset_in_share = '0;
    tapset_in_scale = '0;
    tapset_in_modulation = 1'b0;
    repeat (5) tick();
    reset = 1'b0;
    tick();

    // reset state, both sets read the unit coefficient
    expect_state(1'b0, 1'b0, "reset");
    if (start_tag !== 1'b0)
      fail("start tag after reset");
    for (int word = 0; word < 4; word++) begin
      check_read(1'b0, word * 77, 1'b0, "unwritten set 0");
      check_read(1'b1, word * 77, 1'b0, "unwritten set 1");
    end

    // three blocks on set 0
    block_start = 1'b1;
    repeat (3) tick();
    block_start = 1'b0;
    expect_state(1'b0, 1'b0, "blocks on set 0");

    // first solve writes set 1 at once, set 1 has no block in flight
    write_solve(1'b1, 3, "first solve");
    check_read(1'b1, 5, 1'b0, "set 1 before set done");
    pulse_set_done();
    expect_state(1'b0, 1'b1, "first set done");
    check_read(1'b1, 5, 1'b1, "set 1 written");
    check_read(1'b0, 5, 1'b0, "set 0 still unwritten");
    for (int word = 0; word < 256; word += 17)
      check_read(1'b1, word, 1'b1, "set 1 contents");

    // swap at the first bin of block B
    block_start = 1'b1;
    #0.1;
    if (start_tag !== 1'b1)
      fail("block B does not take the pending set");
    tick();
    block_start = 1'b0;
    expect_state(1'b1, 1'b0, "swap at first bin");

    // write guard, set 0 still holds three blocks
    write_request = 1'b1;
    for (int done = 0; done < 3; done++) begin
      repeat (8) begin
        tick();
        if (write_grant)
          fail($sformatf("grant with %0d blocks of the target in flight", 3 - done));
      end
      block_done = 1'b1;
      block_done_tag = 1'b0;
      tick();
      block_done = 1'b0;
    end
    write_solve(1'b0, 3, "guarded solve");
    pulse_set_done();
    expect_state(1'b1, 1'b1, "second set done");
    check_read(1'b0, 9, 1'b1, "set 0 written");

    // a second solve cancels the pending swap at its grant
    write_solve(1'b0, 3, "second solve");
    expect_state(1'b1, 1'b0, "pending cancelled by the grant");
    block_start = 1'b1;
    #0.1;
    if (start_tag !== 1'b1)
      fail("block C swapped to a set under write");
    tick();
    block_start = 1'b0;
    expect_state(1'b1, 1'b0, "no swap during the write");
    pulse_set_done();
    expect_state(1'b1, 1'b1, "pending restored at set done");
    for (int word = 0; word < 256; word += 31)
      check_read(1'b0, word, 1'b1, "set 0 rewritten");

    // a first bin in the grant cycle, the swap wins
    block_done = 1'b1;
    block_done_tag = 1'b1;
    tick();
    block_done = 1'b1;
    tick();
    block_done = 1'b0;
    write_request = 1'b1;
    block_start = 1'b1;
    #0.1;
    if (start_tag !== 1'b0)
      fail("block D does not take the pending set");
    tick();
    block_start = 1'b0;
    if (write_grant)
      fail("grant in the cycle of a swap");
    expect_state(1'b0, 1'b0, "swap wins over the grant");
    tick();
    if (!write_grant || write_target !== 1'b1)
      fail($sformatf("grant after the swap: %b target %b", write_grant, write_target));
    tick();
    write_request = 1'b0;
    write_bank(1'b1, 256);
    pulse_set_done();
    expect_state(1'b0, 1'b1, "third set done");
    for (int word = 0; word < 256; word += 13) begin
      check_read(1'b0, word, 1'b1, "set 0 after third solve");
      check_read(1'b1, word, 1'b1, "set 1 after third solve");
    end

    // block E swaps to set 1, set 0 keeps block D until it is done
    block_start = 1'b1;
    tick();
    block_start = 1'b0;
    expect_state(1'b1, 1'b0, "swap to set 1");
    write_request = 1'b1;
    repeat (8) begin
      tick();
      if (write_grant)
        fail("grant with block D in flight");
    end
    block_done = 1'b1;
    block_done_tag = 1'b0;
    tick();
    block_done = 1'b0;
    write_solve(1'b0, 3, "solve after block D");
    pulse_set_done();
    expect_state(1'b1, 1'b1, "fourth set done");

    // tap-set register stage
    for (int transfer = 0; transfer < 20; transfer++) begin
      logic         target;
      logic [255:0] taps;
      logic [255:0] share;
      logic [15:0]  scale;
      logic         modulation;
      target = $urandom;
      for (int word = 0; word < 8; word++) begin
        taps[32*word +: 32] = $urandom;
        share[32*word +: 32] = $urandom;
      end
      scale = $urandom;
      modulation = $urandom;
      tapset_in_valid = 1'b1;
      tapset_in_target = target;
      tapset_in_taps = taps;
      tapset_in_share = share;
      tapset_in_scale = scale;
      tapset_in_modulation = modulation;
      tick();
      tapset_in_valid = 1'b0;
      tapset_in_taps = ~taps;
      tapset_in_scale = ~scale;
      if (!tapset_out_valid || tapset_out_target !== target || tapset_out_taps !== taps
          || tapset_out_share !== share || tapset_out_scale !== scale
          || tapset_out_modulation !== modulation)
        fail($sformatf("tap set %0d not registered", transfer));
      repeat ($urandom % 3 + 1) begin
        tick();
        if (tapset_out_valid || tapset_out_taps !== taps || tapset_out_scale !== scale)
          fail($sformatf("tap set %0d not held", transfer));
      end
    end

    // reset returns both sets to the unit coefficient
    reset = 1'b1;
    repeat (3) tick();
    reset = 1'b0;
    tick();
    expect_state(1'b0, 1'b0, "second reset");
    check_read(1'b0, 3, 1'b0, "set 0 after reset");
    check_read(1'b1, 3, 1'b0, "set 1 after reset");

    if (errors == 0)
      $display("PASS tb_set_control seed %0d", seed);
    else
      $display("FAIL tb_set_control seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule

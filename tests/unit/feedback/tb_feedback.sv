`timescale 1ns / 1ps

module tb_feedback;

  localparam int PAIRS_READ = 224;
  localparam int MAX_TAPSETS = 64;
  localparam int MAX_WORDS = PAIRS_READ * 256;
  localparam int MAX_STEPS = 1024;
  localparam int TIMEOUT_CYCLES = 400000;

  localparam int OP_END = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_BLOCK = 2;
  localparam int OP_RESET = 3;
  localparam int OP_READY = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_GAP = 6;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM_15 = 1;
  localparam int READY_RANDOM_50 = 2;
  localparam int READY_FREEZES = 3;
  localparam int READY_WAITS_FOR_VALID = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         reset;
  logic         read_valid;
  logic         read_first;
  logic         read_last;
  logic [7:0]   read_pair;
  logic         read_tag;
  logic [63:0]  read_data;
  logic         advance;
  logic         dec_ready;
  logic         dec_valid;
  logic         dec_first;
  logic [31:0]  dec_llr;
  logic         tapset_valid;
  logic         tapset_target;
  logic [255:0] tapset_taps;
  logic [255:0] tapset_share;
  logic [15:0]  tapset_scale;
  logic         tapset_modulation;
  logic         block_done;
  logic         block_done_tag;

  fde_feedback dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_pair         (read_pair),
    .read_tag          (read_tag),
    .read_data         (read_data),
    .advance           (advance),
    .dec_ready         (dec_ready),
    .dec_valid         (dec_valid),
    .dec_first         (dec_first),
    .dec_llr           (dec_llr),
    .tapset_valid      (tapset_valid),
    .tapset_target     (tapset_target),
    .tapset_taps       (tapset_taps),
    .tapset_share      (tapset_share),
    .tapset_scale      (tapset_scale),
    .tapset_modulation (tapset_modulation),
    .block_done        (block_done),
    .block_done_tag    (block_done_tag)
  );

  // vectors
  logic [529:0] tapset_memory [MAX_TAPSETS];
  logic [63:0]  pair_memory [MAX_WORDS];
  logic [31:0]  expected_memory [MAX_WORDS];
  int           step_code [MAX_STEPS];
  int           step_first [MAX_STEPS];
  int           step_second [MAX_STEPS];
  int           step_count;
  string        folder;

  initial begin
    int handle;
    int code;
    int first;
    int second;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("UNIT FAIL: no +vectors folder");
      $finish;
    end
    $readmemh({folder, "/tapsets.hex"}, tapset_memory);
    $readmemh({folder, "/pairs.hex"}, pair_memory);
    $readmemh({folder, "/expected.hex"}, expected_memory);
    handle = $fopen({folder, "/schedule.txt"}, "r");
    step_count = 0;
    while ($fscanf(handle, "%d %d %d\n", code, first, second) == 3) begin
      step_code[step_count] = code;
      step_first[step_count] = first;
      step_second[step_count] = second;
      step_count++;
    end
    $fclose(handle);
  end

  // sample-buffer model: a pair moves on only in a cycle with advance
  int feed_block [$];
  int feed_tag [$];
  int current_block;
  int current_tag;
  int current_pair;
  int feed_gap;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      current_block = -1;
      feed_gap = 0;
    end else if (advance) begin
      if (current_block < 0 && feed_gap > 0) begin
        feed_gap--;
      end else if (current_block < 0 && feed_block.size() > 0) begin
        current_block = feed_block.pop_front();
        current_tag = feed_tag.pop_front();
        current_pair = 0;
      end
      if (current_block >= 0) begin
        read_valid <= 1'b1;
        read_first <= (current_pair == 0);
        read_last <= (current_pair == PAIRS_READ - 1);
        read_pair <= 8'(current_pair);
        read_tag <= 1'(current_tag);
        read_data <= pair_memory[current_block * PAIRS_READ + current_pair];
        current_pair++;
        if (current_pair == PAIRS_READ) begin
          current_block = -1;
          feed_gap = $urandom_range(0, 3);
        end
      end else begin
        read_valid <= 1'b0;
        read_first <= 1'b0;
        read_last <= 1'b0;
        read_pair <= 8'hxx;
        read_data <= 64'hxxxx_xxxx_xxxx_xxxx;
      end
    end
  end

  // decoder model
  int ready_mode;
  int freeze_left;
  logic ready_forced_low;

  always @(negedge clk) begin
    if (ready_forced_low) begin
      dec_ready <= 1'b0;
    end else begin
      case (ready_mode)
        READY_HIGH: dec_ready <= 1'b1;
        READY_RANDOM_15: dec_ready <= ($urandom_range(0, 99) >= 15);
        READY_RANDOM_50: dec_ready <= ($urandom_range(0, 1) == 1);
        READY_FREEZES: begin
          if (freeze_left > 0) begin
            freeze_left--;
            dec_ready <= 1'b0;
          end else if ($urandom_range(0, 99) < 3) begin
            freeze_left = $urandom_range(20, 300);
            dec_ready <= 1'b0;
          end else begin
            dec_ready <= 1'b1;
          end
        end
        default: begin
          if (!dec_valid) begin
            dec_ready <= 1'b0;
          end else if (!dec_ready) begin
            dec_ready <= ($urandom_range(0, 2) == 0);
          end else begin
            dec_ready <= ($urandom_range(0, 1) == 0);
          end
        end
      endcase
    end
  end

  // checker
  int expect_block [$];
  int expect_tag [$];
  int done_tag [$];
  int expect_pair;
  int outstanding [2];
  int errors;
  int words_checked;
  int blocks_checked;
  int cycle;

  always @(posedge clk) begin
    cycle++;
    if (!reset && dec_valid === 1'bx) begin
      errors++;
      $display("error: dec_valid unknown at cycle %0d", cycle);
    end
    if (!reset && dec_valid && dec_ready) begin
      if (expect_block.size() == 0) begin
        errors++;
        $display("error: unexpected word %08h at cycle %0d", dec_llr, cycle);
      end else begin
        logic [31:0] expected;
        expected = expected_memory[expect_block[0] * PAIRS_READ + expect_pair];
        if (dec_llr !== expected || dec_first !== (expect_pair == 0)) begin
          errors++;
          if (errors < 20) begin
            $display("error: block %0d pair %0d got %08h first %b, expected %08h at cycle %0d",
                     expect_block[0], expect_pair, dec_llr, dec_first, expected, cycle);
          end
        end
        words_checked++;
        expect_pair++;
        if (expect_pair == PAIRS_READ) begin
          expect_pair = 0;
          blocks_checked++;
          void'(expect_block.pop_front());
        end
      end
    end
    if (!reset && block_done) begin
      if (expect_tag.size() == 0 || expect_tag[0] != block_done_tag) begin
        errors++;
        $display("error: block done with tag %0d out of order at cycle %0d", block_done_tag, cycle);
      end else begin
        void'(expect_tag.pop_front());
      end
      outstanding[block_done_tag]--;
    end
  end

  // schedule
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (feed_block.size() > 0 || current_block >= 0 || expect_block.size() > 0 || expect_tag.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        errors++;
        $display("error: drain timed out with %0d blocks outstanding", expect_block.size());
        return;
      end
    end
    wait_cycles(4);
  endtask

  initial begin
    int index;
    reset = 1'b1;
    tapset_valid = 1'b0;
    tapset_target = 1'b0;
    ready_mode = READY_HIGH;
    ready_forced_low = 1'b1;
    freeze_left = 0;
    errors = 0;
    cycle = 0;
    expect_pair = 0;
    outstanding[0] = 0;
    outstanding[1] = 0;
    current_block = -1;
    wait_cycles(20);
    reset = 1'b0;
    ready_forced_low = 1'b0;

    for (index = 0; index < step_count; index++) begin
      case (step_code[index])
        OP_LOAD: begin
          logic [529:0] word;
          word = tapset_memory[step_first[index]];
          while (outstanding[word[0]] != 0) begin
            @(negedge clk);
          end
          tapset_valid = 1'b1;
          tapset_target = word[0];
          tapset_taps = word[256:1];
          tapset_share = word[512:257];
          tapset_scale = word[528:513];
          tapset_modulation = word[529];
          @(negedge clk);
          tapset_valid = 1'b0;
          tapset_taps = 'x;
          tapset_share = 'x;
          wait_cycles(3);
        end
        OP_BLOCK: begin
          feed_block.push_back(step_first[index]);
          feed_tag.push_back(step_second[index] & 1);
          expect_block.push_back(step_first[index]);
          expect_tag.push_back(step_second[index] & 1);
          outstanding[step_second[index] & 1]++;
        end
        OP_RESET: begin
          ready_forced_low = 1'b1;
          reset = 1'b1;
          wait_cycles(step_first[index]);
          feed_block.delete();
          feed_tag.delete();
          expect_block.delete();
          expect_tag.delete();
          expect_pair = 0;
          outstanding[0] = 0;
          outstanding[1] = 0;
          reset = 1'b0;
          ready_forced_low = 1'b0;
        end
        OP_READY: ready_mode = step_first[index];
        OP_DRAIN: drain();
        OP_GAP: wait_cycles(step_first[index]);
        default: ;
      endcase
    end
    drain();

    if (errors == 0 && blocks_checked > 0) begin
      $display("UNIT PASS: feedback filter, %0d blocks, %0d words bit-exact", blocks_checked, words_checked);
    end else begin
      $display("UNIT FAIL: feedback filter, %0d errors, %0d blocks checked", errors, blocks_checked);
    end
    $finish;
  end

  initial begin
    #(10 * TIMEOUT_CYCLES * 4);
    $display("UNIT FAIL: feedback filter timed out");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module tb_buffer;

  localparam int PAIRS_READ = 224;
  localparam int PAIRS_WRITTEN = 256;
  localparam int MAX_TAPSETS = 64;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_STEPS = 1024;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam real CLOCK_MHZ = 1125.0;

  localparam int OP_END = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_BLOCK = 2;
  localparam int OP_RESET = 3;
  localparam int OP_READY = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_GAP = 6;
  localparam int OP_VALID = 7;
  localparam int OP_MEASURE = 8;
  localparam int OP_PUSH_AHEAD = 9;
  localparam int OP_JUNK = 10;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_NO_TAG = 1;
  localparam int KIND_ABANDONED = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM_15 = 1;
  localparam int READY_RANDOM_50 = 2;
  localparam int READY_FREEZES = 3;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         reset;
  logic         eng_time_valid;
  logic         eng_time_first;
  logic [63:0]  eng_time_data;
  logic         eng_time_ready;
  logic         tag_push;
  logic         tag_push_value;
  logic         tag_pop;
  logic         advance;
  logic         read_valid;
  logic         read_first;
  logic         read_last;
  logic [7:0]   read_pair;
  logic         read_tag;
  logic [63:0]  read_data;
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

  fde_sample_buffer u_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .eng_time_valid (eng_time_valid),
    .eng_time_first (eng_time_first),
    .eng_time_data  (eng_time_data),
    .eng_time_ready (eng_time_ready),
    .tag_push       (tag_push),
    .tag_push_value (tag_push_value),
    .tag_pop        (tag_pop),
    .advance        (advance),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_pair      (read_pair),
    .read_tag       (read_tag),
    .read_data      (read_data)
  );

  fde_feedback u_filter (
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
  logic [63:0]  pair_memory [MAX_BLOCKS * PAIRS_WRITTEN];
  logic [31:0]  expected_memory [MAX_BLOCKS * PAIRS_READ];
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
  int expect_pair;
  int done_expected [2];
  int done_seen [2];
  int done_total;
  int outstanding [2];
  int queued_tags;
  int errors;
  int words_checked;
  int blocks_checked;
  int cycle;
  int reset_cycles;
  logic measuring;
  int measure_blocks;
  int measure_first_cycle;
  int measure_last_cycle;

  always @(posedge clk) begin
    cycle++;
    reset_cycles = reset ? reset_cycles + 1 : 0;
    if (reset_cycles > 1 && (dec_valid !== 1'b0 || eng_time_ready !== 1'b0)) begin
      errors++;
      $display("error: valid or ready high in reset at cycle %0d", cycle);
    end
    if (!reset && (dec_valid === 1'bx || eng_time_ready === 1'bx || tag_pop === 1'bx || block_done === 1'bx)) begin
      errors++;
      $display("error: control output unknown at cycle %0d", cycle);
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
          if (measuring) begin
            if (measure_blocks == 0) begin
              measure_first_cycle = cycle;
            end
            measure_last_cycle = cycle;
            measure_blocks++;
          end
        end
      end
    end
    if (!reset && block_done) begin
      done_total++;
      done_seen[block_done_tag]++;
      outstanding[block_done_tag]--;
    end
    if (!reset && tag_pop) begin
      queued_tags--;
    end
  end

  // cycles from the first read address to its LLR word, once on an idle pipeline
  int latency_count;
  int latency;

  always @(posedge clk) begin
    if (!reset && latency < 0 && latency_count >= 0) begin
      latency_count++;
      if (dec_valid && dec_first) begin
        latency = latency_count;
      end
    end
    if (!reset && latency < 0 && latency_count < 0 && advance && u_buffer.issue_valid && u_buffer.issue_first) begin
      latency_count = 0;
    end
  end

  // engine model
  int valid_mode;

  task automatic idle_gap();
    int gap;
    case (valid_mode)
      0: gap = 0;
      1: gap = ($urandom_range(0, 99) < 30) ? $urandom_range(1, 3) : 0;
      default: gap = ($urandom_range(0, 99) < 2) ? $urandom_range(10, 80) : 0;
    endcase
    repeat (gap) begin
      eng_time_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  task automatic send_pair(input logic [63:0] data, input logic first);
    idle_gap();
    eng_time_valid = 1'b1;
    eng_time_first = first;
    eng_time_data = data;
    @(posedge clk);
    while (!eng_time_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    eng_time_valid = 1'b0;
    eng_time_first = 1'bx;
    eng_time_data = 'x;
  endtask

  task automatic push_tag(input logic value);
    while (queued_tags >= 4) begin
      @(negedge clk);
    end
    tag_push = 1'b1;
    tag_push_value = value;
    queued_tags++;
    outstanding[value]++;
    @(negedge clk);
    tag_push = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expect_block.size() > 0 || done_seen[0] != done_expected[0] || done_seen[1] != done_expected[1]) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        errors++;
        $display("error: drain timed out, %0d blocks and done %0d/%0d %0d/%0d", expect_block.size(),
                 done_seen[0], done_expected[0], done_seen[1], done_expected[1]);
        return;
      end
    end
    wait_cycles(4);
  endtask

  initial begin
    int index;
    int ahead;
    int kind;
    int tag;
    int length;
    reset = 1'b1;
    eng_time_valid = 1'b0;
    tag_push = 1'b0;
    tapset_valid = 1'b0;
    tapset_target = 1'b0;
    ready_mode = READY_HIGH;
    ready_forced_low = 1'b1;
    valid_mode = 0;
    freeze_left = 0;
    errors = 0;
    cycle = 0;
    reset_cycles = 0;
    expect_pair = 0;
    done_expected = '{0, 0};
    done_seen = '{0, 0};
    done_total = 0;
    outstanding = '{0, 0};
    queued_tags = 0;
    measuring = 1'b0;
    latency = -1;
    latency_count = -1;
    ahead = 0;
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
        OP_PUSH_AHEAD: begin
          int look;
          int pushed;
          pushed = 0;
          for (look = index + 1; look < step_count && pushed < step_first[index]; look++) begin
            if (step_code[look] == OP_BLOCK) begin
              push_tag(1'(step_second[look] & 1));
              pushed++;
            end
          end
          ahead = pushed;
        end
        OP_BLOCK: begin
          int pair;
          tag = step_second[index] & 1;
          kind = (step_second[index] >> 1) & 3;
          length = step_second[index] >> 4;
          if (kind != KIND_NO_TAG) begin
            if (ahead > 0) begin
              ahead--;
            end else begin
              push_tag(1'(tag));
            end
            done_expected[tag]++;
            if (kind == KIND_NORMAL) begin
              expect_block.push_back(step_first[index]);
            end
          end
          for (pair = 0; pair < length; pair++) begin
            send_pair(pair_memory[step_first[index] * PAIRS_WRITTEN + pair], pair == 0);
          end
        end
        OP_JUNK: begin
          repeat (step_first[index]) begin
            send_pair({$urandom, $urandom}, 1'b0);
          end
        end
        OP_RESET: begin
          ready_forced_low = 1'b1;
          reset = 1'b1;
          eng_time_valid = 1'b0;
          wait_cycles(step_first[index]);
          expect_block.delete();
          expect_pair = 0;
          done_expected = '{0, 0};
          done_seen = '{0, 0};
          outstanding = '{0, 0};
          queued_tags = 0;
          ahead = 0;
          reset = 1'b0;
          ready_forced_low = 1'b0;
        end
        OP_READY: ready_mode = step_first[index];
        OP_VALID: valid_mode = step_first[index];
        OP_DRAIN: drain();
        OP_GAP: wait_cycles(step_first[index]);
        OP_MEASURE: begin
          if (step_first[index] != 0) begin
            measuring = 1'b1;
            measure_blocks = 0;
          end else begin
            real cycles_per_block;
            measuring = 1'b0;
            cycles_per_block = real'(measure_last_cycle - measure_first_cycle) / real'(measure_blocks - 1);
            $display("line rate: %0d blocks, %0.1f cycles a block, %0.0f Msymbol/s at %0.0f MHz",
                     measure_blocks, cycles_per_block, 512.0 * CLOCK_MHZ / cycles_per_block, CLOCK_MHZ);
          end
        end
        default: ;
      endcase
    end
    drain();

    $display("latency: dec_valid %0d cycles after the first read address", latency);
    if (errors == 0 && blocks_checked > 0) begin
      $display("UNIT PASS: sample buffer and filter, %0d blocks, %0d words bit-exact, %0d blocks done",
               blocks_checked, words_checked, done_total);
    end else begin
      $display("UNIT FAIL: sample buffer and filter, %0d errors, %0d blocks checked", errors, blocks_checked);
    end
    $finish;
  end

  initial begin
    #(10 * TIMEOUT_CYCLES * 4);
    $display("UNIT FAIL: sample buffer and filter timed out");
    $finish;
  end

endmodule

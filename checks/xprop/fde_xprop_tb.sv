module fde_xprop_tb;

  localparam int RESET_CYCLES = 120;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int OUTPUT_COUNT = 8;
  // shift mode: longer than the longest chain (700 flops), then scan_out is sampled on both clocks
  localparam int SHIFT_CYCLES = 720;
  localparam int SCAN_SAMPLES = 40;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        eng_bin_valid = 1'b0;
  logic        eng_bin_first = 1'b0;
  logic [47:0] eng_bin_data = '0;
  logic        eng_bin_ready;
  logic        eng_prod_valid;
  logic        eng_prod_first;
  logic [55:0] eng_prod_data;
  logic        eng_prod_ready = 1'b0;
  logic        eng_time_valid = 1'b0;
  logic        eng_time_first = 1'b0;
  logic [63:0] eng_time_data = '0;
  logic        eng_time_ready;
  logic        dec_valid;
  logic        dec_first;
  logic [31:0] dec_llr;
  logic        dec_ready = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_first = 1'b0;
  logic [63:0] est_data = '0;
  logic        est_ready;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fde dut (.*);

  // clocks at 890 and 5000 time units; in shift mode both at 890
  int          clk_half = 445;
  int          clk_reg_half = 2500;
  always #clk_half clk = ~clk;
  always #clk_reg_half clk_reg = ~clk_reg;

  // unknown control outputs
  logic        checking = 1'b0;
  int          cycle = 0;
  int          unknown_count [OUTPUT_COUNT];
  int          first_cycle [OUTPUT_COUNT];
  logic        observed [OUTPUT_COUNT];
  string       names [OUTPUT_COUNT] = '{"eng_bin_ready", "eng_prod_valid", "eng_prod_first", "eng_time_ready",
                                        "dec_valid", "dec_first", "est_ready", "reg_ack"};

  assign observed[0] = eng_bin_ready;
  assign observed[1] = eng_prod_valid;
  assign observed[2] = eng_prod_first;
  assign observed[3] = eng_time_ready;
  assign observed[4] = dec_valid;
  assign observed[5] = dec_first;
  assign observed[6] = est_ready;
  assign observed[7] = reg_ack;

  // Each sample is also printed as a TRACE line, so that runs from different initial flop states can be compared
  // sample by sample.
  task automatic sample(input string domain);
    logic [OUTPUT_COUNT-1:0] bits;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      bits[index] = observed[index];
      if (observed[index] !== 1'b0 && observed[index] !== 1'b1) begin
        if (unknown_count[index] == 0) begin
          first_cycle[index] = cycle;
          $display("unknown %s = %b at clk cycle %0d after reset release (%s edge)",
                   names[index], observed[index], cycle, domain);
        end
        unknown_count[index]++;
      end
    end
    $display("TRACE %s %0d %b", domain, cycle, bits);
  endtask

  // scan_out, in shift mode only, after every chain has been filled from scan_in; the specification leaves it
  // free in func mode, where it follows each chain's last flop, which has no reset
  int          scan_checking = 0;
  int          scan_unknown = 0;
  int          scan_samples = 0;

  task automatic sample_scan(input string domain);
    scan_samples++;
    if ((^scan_out) !== 1'b0 && (^scan_out) !== 1'b1) begin
      if (scan_unknown == 0)
        $display("unknown scan_out = %b at shift sample %0d (%s edge)", scan_out, scan_samples, domain);
      scan_unknown++;
    end
    $display("SCAN %s %0d %b", domain, scan_samples, scan_out);
  endtask

  // transfers seen, to show the traffic reached the outputs
  int          bin_count = 0;
  int          product_count = 0;
  int          time_count = 0;
  int          llr_count = 0;
  int          estimate_count = 0;

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      sample("clk");
      bin_count += (eng_bin_valid && eng_bin_ready === 1'b1);
      product_count += (eng_prod_valid === 1'b1 && eng_prod_ready);
      time_count += (eng_time_valid && eng_time_ready === 1'b1);
      llr_count += (dec_valid === 1'b1 && dec_ready);
      estimate_count += (est_valid && est_ready === 1'b1);
    end
  end

  always @(posedge clk_reg) begin
    if (checking)
      sample("clk_reg");
    if (scan_checking)
      sample_scan("clk_reg");
  end

  always @(posedge clk) begin
    if (scan_checking)
      sample_scan("clk");
  end

  int seed = 1;

  // engine bins
  task automatic send_bins(input int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      eng_bin_valid <= 1'b1;
      eng_bin_first <= (pair == 0);
      eng_bin_data <= {$random(seed), $random(seed)};
      @(posedge clk);
      while (!(eng_bin_ready === 1'b1) && checking)
        @(posedge clk);
    end
    eng_bin_valid <= 1'b0;
    eng_bin_first <= 1'b0;
  endtask

  // engine time samples
  task automatic send_times(input int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      eng_time_valid <= 1'b1;
      eng_time_first <= (pair == 0);
      eng_time_data <= {$random(seed), $random(seed)};
      @(posedge clk);
      while (!(eng_time_ready === 1'b1) && checking)
        @(posedge clk);
    end
    eng_time_valid <= 1'b0;
    eng_time_first <= 1'b0;
  endtask

  // channel estimate
  task automatic send_estimate(input int words);
    for (int word = 0; word < words; word++) begin
      est_valid <= 1'b1;
      est_first <= (word == 0);
      est_data <= {$random(seed), $random(seed)};
      @(posedge clk);
      while (!(est_ready === 1'b1) && checking)
        @(posedge clk);
    end
    est_valid <= 1'b0;
    est_first <= 1'b0;
  endtask

  // register access, four-phase with a time-out
  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data);
    int wait_cycles;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!(reg_ack === 1'b1) && wait_cycles < 20);
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!(reg_ack === 1'b0) && wait_cycles < 20);
  endtask

  initial begin
    int total;
    for (int index = 0; index < OUTPUT_COUNT; index++)
      unknown_count[index] = 0;
    // the order of the bits in TRACE lines, leftmost first
    for (int index = OUTPUT_COUNT - 1; index >= 0; index--)
      $display("OUTPUT %s", names[index]);

    // both resets together
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;

    // idle, then traffic
    repeat (IDLE_CYCLES) @(negedge clk);
    eng_prod_ready <= 1'b1;
    dec_ready <= 1'b1;
    fork
      begin
        register_access(1'b1, 4'h0, 32'h0000_0003);
        register_access(1'b1, 4'h1, 32'h0000_1000);
        register_access(1'b0, 4'h2, 32'h0);
      end
      send_bins(256);
      begin
        repeat (20) @(negedge clk);
        send_times(256);
      end
      send_estimate(256);
      begin
        repeat (TRAFFIC_CYCLES) @(negedge clk);
        checking = 1'b0;
      end
    join

    // shift mode: both clocks at one period, known data shifted into every chain
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk_reg_half = clk_half;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      scan_in = $random(seed);
      @(negedge clk_reg);
    end
    scan_checking = 1;
    for (int shift = 0; shift < SCAN_SAMPLES; shift++) begin
      scan_in = $random(seed);
      @(negedge clk_reg);
    end
    scan_checking = 0;

    total = 0;
    for (int index = 0; index < OUTPUT_COUNT; index++)
      total += unknown_count[index];
    $display("TRAFFIC bins %0d products %0d times %0d llrs %0d estimates %0d",
             bin_count, product_count, time_count, llr_count, estimate_count);
    $display("RESULT %0d %0d %0d", total, cycle, OUTPUT_COUNT);
    $display("SHIFT %0d %0d %0d", scan_unknown, scan_samples, SHIFT_CYCLES);
    $finish;
  end

endmodule

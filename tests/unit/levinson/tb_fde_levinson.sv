`timescale 1ns / 1ps

module tb_fde_levinson;

  localparam int RECORD = 14;
  localparam int CASES = 32;
  localparam int WATCHDOG = 20000;
  localparam string KIND_NAMES [3] = '{"limit", "reflection", "error"};

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               lag_write = 1'b0;
  logic [3:0]         lag_index = '0;
  logic signed [45:0] lag_real = '0;
  logic signed [45:0] lag_imag = '0;
  logic               start = 1'b0;
  logic [3:0]         max_order = '0;
  logic               modulation = 1'b0;
  logic [31:0]        variance = '0;
  logic [3:0]         smallest = '0;
  logic               unit_start;
  logic [47:0]        unit_value;
  logic               unit_done;
  logic [12:0]        unit_quotient;
  logic [5:0]         unit_exponent;
  logic               done;
  logic [3:0]         reached;
  logic [255:0]       taps;
  logic [255:0]       share;
  logic [15:0]        scale;
  logic [287:0]       feedback;

  logic [287:0] image [1 + RECORD * CASES];
  string        folder;
  string        names [CASES];
  int           count;
  int           cycle = 0;
  int           dones = 0;
  int           failures = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (done)
      dones <= dones + 1;
  end

  fde_levinson dut (
    .clk            (clk),
    .reset          (reset),
    .lag_write      (lag_write),
    .lag_index      (lag_index),
    .lag_real       (lag_real),
    .lag_imag       (lag_imag),
    .start          (start),
    .max_order      (max_order),
    .modulation     (modulation),
    .variance       (variance),
    .smallest       (smallest),
    .recip_start    (unit_start),
    .recip_value    (unit_value),
    .recip_done     (unit_done),
    .recip_quotient (unit_quotient),
    .recip_exponent (unit_exponent),
    .done           (done),
    .reached        (reached),
    .taps           (taps),
    .share          (share),
    .scale          (scale),
    .feedback       (feedback)
  );

  // the solver gives the recursion this unit for the whole of its RECURSION state
  fde_reciprocal u_reciprocal_unit (
    .clk      (clk),
    .reset    (reset),
    .start    (unit_start),
    .value    (unit_value),
    .done     (unit_done),
    .quotient (unit_quotient),
    .exponent (unit_exponent)
  );

  task automatic read_cases();
    int file;
    $readmemh({folder, "/levinson_cases.hex"}, image);
    count = int'(image[0]);
    file = $fopen({folder, "/levinson_cases.txt"}, "r");
    if (file == 0 || count < 1 || count > CASES) begin
      $display("LEVINSON UNIT FAIL: no cases in %s", folder);
      $fatal(1);
    end
    for (int number = 0; number < count; number++)
      if ($fscanf(file, "%s", names[number]) != 1)
        names[number] = $sformatf("case%0d", number);
    $fclose(file);
  endtask

  // one lag every eighth cycle, held until the next lag_write as the solver does
  task automatic write_lag(input int number, input int lag);
    logic [287:0] word;
    word = image[1 + RECORD * number + 1 + lag];
    @(negedge clk);
    lag_write = 1'b1;
    lag_index = 4'(lag);
    lag_real  = word[91:46];
    lag_imag  = word[45:0];
    @(negedge clk);
    lag_write = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  task automatic run_case(input int number);
    int           base;
    logic [287:0] header;
    int           expected;
    int           started;
    int           errors;
    int           first_done;
    int           solve_cycles;
    logic [3:0]   reached_at_done;
    string        outcome;
    base = 1 + RECORD * number;
    header = image[base];
    expected = int'(header[35:32]);
    errors = 0;

    modulation = header[44];
    smallest   = header[43:40];
    variance   = header[31:0];
    for (int lag = 0; lag < 9; lag++)
      write_lag(number, lag);

    // the hold ends here, so the lag inputs change to noise with the start
    @(negedge clk);
    lag_real  = {$urandom, $urandom};
    lag_imag  = {$urandom, $urandom};
    max_order = header[39:36];
    start     = 1'b1;
    started   = cycle;
    first_done = dones;
    @(negedge clk);
    start = 1'b0;

    while (dones == first_done && cycle - started < WATCHDOG)
      @(negedge clk);
    if (dones == first_done) begin
      $display("CASE %s max_order %0d: no done after %0d cycles, model order %0d", names[number], max_order, WATCHDOG,
               expected);
      failures++;
      return;
    end
    reached_at_done = reached;
    solve_cycles = cycle - started;

    if (reached !== 4'(expected)) begin
      $display("  reached %0d model %0d", reached, expected);
      errors++;
    end
    if (feedback !== image[base + 10]) begin
      $display("  feedback %h\n  model    %h", feedback, image[base + 10]);
      errors++;
    end
    if (taps !== image[base + 11][255:0] || share !== image[base + 12][255:0]) begin
      $display("  taps  %h\n  model %h", taps, image[base + 11][255:0]);
      $display("  share %h\n  model %h", share, image[base + 12][255:0]);
      errors++;
    end
    if (scale !== image[base + 13][15:0]) begin
      $display("  scale %0d model %0d", scale, image[base + 13][15:0]);
      errors++;
    end

    // the solver takes reached long after done, so it must hold while idle
    repeat (50) @(negedge clk);
    if (reached !== reached_at_done || dones != first_done + 1) begin
      $display("  reached %0d after %0d done pulses, %0d at done", reached, dones - first_done, reached_at_done);
      errors++;
    end

    outcome = (errors == 0) ? "taps bit-exact" : "MISMATCH";
    $display("CASE %s max_order %0d %s stop: reached %0d model %0d, %0d cycles, %s", names[number], max_order,
             KIND_NAMES[header[49:48]], reached_at_done, expected, solve_cycles, outcome);
    if (errors != 0)
      failures++;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = "cases";
    read_cases();
    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    for (int number = 0; number < count; number++)
      run_case(number);
    if (failures == 0) begin
      $display("LEVINSON UNIT PASS: %0d cases", count);
      $finish;
    end else begin
      $display("LEVINSON UNIT FAIL: %0d of %0d cases", failures, count);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("LEVINSON UNIT FAIL: time-out");
    $fatal(1);
  end

endmodule

`timescale 1ns / 1ps

module tb_registers;

  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] NOISE_VARIANCE = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam int SETTLE_CYCLES = 40;

  // clk_reg drifts against clk so that the handshakes meet every phase
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  always #0.445 clk = ~clk;
  always #2.503 clk_reg = ~clk_reg;

  logic        reset;
  logic        reset_reg;
  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        settings_valid;
  logic        modulation;
  logic        feedback_enable;
  logic [31:0] noise_variance;
  logic        active_tag;
  logic        solve_running;
  logic        swap_pending;
  logic [15:0] solve_count;

  fde_registers u_registers (
    .clk             (clk),
    .reset           (reset),
    .clk_reg         (clk_reg),
    .reset_reg       (reset_reg),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .settings_valid  (settings_valid),
    .modulation      (modulation),
    .feedback_enable (feedback_enable),
    .noise_variance  (noise_variance),
    .active_tag      (active_tag),
    .solve_running   (solve_running),
    .swap_pending    (swap_pending),
    .solve_count     (solve_count)
  );

  int errors = 0;
  int seed = 1;
  int random_state;
  int accesses = 0;
  int reset_reg_pulses = 0;
  int pulses_at_ack = 0;
  logic [1:0]  expected_control = 2'b10;
  logic [31:0] expected_noise = 32'd0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic logic [31:0] status_word();
    return {solve_count, 13'd0, swap_pending, solve_running, active_tag};
  endfunction

  // no acknowledge and no valid settings while a side is in reset
  logic reset_seen;
  logic reset_reg_seen;

  always @(posedge clk_reg) begin
    if (reset_reg && reset_reg_seen && reg_ack)
      fail("reg_ack high in reset");
    reset_reg_seen = reset_reg;
  end

  always @(posedge clk) begin
    if (reset && reset_seen && settings_valid)
      fail("settings_valid high in reset");
    reset_seen = reset;
  end

  // four-phase master, stopped by a reset of its own side
  task automatic access(input logic write, input logic [3:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, output bit completed);
    completed = 1'b0;
    read_value = 'x;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
    end while (!reg_ack && !reset_reg);
    if (!reset_reg) begin
      read_value = reg_rdata;
      completed = 1'b1;
      accesses++;
      pulses_at_ack = reset_reg_pulses;
    end
    #0.1;
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack && !reset_reg);
    #0.1;
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] read_value;
    bit          completed;
    access(1'b1, address, data, read_value, completed);
    // a register reset after the acknowledge has undone the write
    if (!completed || pulses_at_ack != reset_reg_pulses)
      return;
    case (address)
      CONTROL: begin
        expected_control = data[1:0];
        if (read_value !== {30'd0, data[1:0]})
          fail($sformatf("CONTROL write returned %h", read_value));
      end
      NOISE_VARIANCE: begin
        expected_noise = data;
        if (read_value !== data)
          fail($sformatf("NOISE_VARIANCE write returned %h", read_value));
      end
      STATUS: ;
      default:
        if (read_value !== 32'd0)
          fail($sformatf("write to %h returned %h", address, read_value));
    endcase
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] read_value);
    bit completed;
    access(1'b0, address, 32'd0, read_value, completed);
    if (!completed)
      fail("read cut short");
  endtask

  // the compute side and the read-back agree with the registers written
  task automatic check_consistent(input string step);
    logic [31:0] read_value;
    bit          settled;
    settled = 1'b0;
    for (int cycle = 0; cycle < SETTLE_CYCLES && !settled; cycle++) begin
      @(posedge clk_reg);
      settled = settings_valid && modulation === expected_control[0]
             && feedback_enable === expected_control[1] && noise_variance === expected_noise;
    end
    if (!settled)
      fail($sformatf("%s: settings %b %b %h valid %b, expected %b %h", step, modulation,
                     feedback_enable, noise_variance, settings_valid, expected_control, expected_noise));
    #0.1;
    read_register(CONTROL, read_value);
    if (read_value !== {30'd0, expected_control})
      fail($sformatf("%s: CONTROL reads %h", step, read_value));
    read_register(NOISE_VARIANCE, read_value);
    if (read_value !== expected_noise)
      fail($sformatf("%s: NOISE_VARIANCE reads %h", step, read_value));
    repeat (SETTLE_CYCLES / 2) @(posedge clk_reg);
    #0.1;
    read_register(STATUS, read_value);
    if (read_value !== status_word())
      fail($sformatf("%s: STATUS reads %h, expected %h", step, read_value, status_word()));
  endtask

  task automatic pulse_reset(input int cycles);
    @(posedge clk);
    #0.1;
    reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    reset = 1'b0;
  endtask

  task automatic pulse_reset_reg(input int cycles);
    @(posedge clk_reg);
    #0.1;
    reset_reg = 1'b1;
    reset_reg_pulses++;
    repeat (cycles) @(posedge clk_reg);
    #0.1;
    reset_reg = 1'b0;
    expected_control = 2'b10;
    expected_noise = 32'd0;
  endtask

  task automatic change_status();
    @(posedge clk);
    #0.1;
    active_tag = $urandom;
    solve_running = $urandom;
    swap_pending = $urandom;
    solve_count = $urandom;
  endtask

  initial begin
    logic [31:0] read_value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    void'($urandom(random_state));
    reset = 1'b1;
    reset_reg = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    active_tag = 1'b0;
    solve_running = 1'b0;
    swap_pending = 1'b0;
    solve_count = '0;
    reset_seen = 1'b0;
    reset_reg_seen = 1'b0;
    repeat (4) @(posedge clk_reg);
    #0.1;
    if (^{reg_ack, reg_rdata, settings_valid, modulation, feedback_enable, noise_variance} === 1'bx)
      fail("output unknown after reset");
    reset_reg = 1'b0;
    @(posedge clk);
    #0.1;
    reset = 1'b0;

    // reset values
    read_register(CONTROL, read_value);
    if (read_value !== 32'h2)
      fail($sformatf("CONTROL reset value %h", read_value));
    read_register(NOISE_VARIANCE, read_value);
    if (read_value !== 32'h0)
      fail($sformatf("NOISE_VARIANCE reset value %h", read_value));
    read_register(STATUS, read_value);
    if (read_value !== 32'h0)
      fail($sformatf("STATUS reset value %h", read_value));
    check_consistent("after both resets");

    // ordinary writes, unmapped addresses and the read-only status
    write_register(CONTROL, 32'hffff_fffd);
    write_register(NOISE_VARIANCE, 32'h1234_5678);
    write_register(4'h7, 32'hdead_beef);
    write_register(STATUS, 32'hffff_ffff);
    read_register(4'hf, read_value);
    if (read_value !== 32'h0)
      fail("unmapped read");
    check_consistent("after writes");

    // back-to-back writes cross as the latest values
    for (int write = 0; write < 10; write++) begin
      write_register(NOISE_VARIANCE, $urandom);
      write_register(CONTROL, $urandom);
    end
    check_consistent("after back-to-back writes");

    // status changes one compute cycle apart
    for (int change = 0; change < 10; change++) begin
      change_status();
      if (change % 2 == 0)
        change_status();
      repeat ($urandom % 30) @(posedge clk);
      check_consistent($sformatf("status change %0d", change));
    end

    // each reset alone after odd and even numbers of writes
    for (int writes = 1; writes <= 4; writes++) begin
      for (int write = 0; write < writes; write++) begin
        write_register(CONTROL, {30'd0, write[0] ? 2'b01 : 2'b11});
        write_register(NOISE_VARIANCE, $urandom);
      end
      pulse_reset(20);
      check_consistent($sformatf("rst_n after %0d writes", writes));
      for (int write = 0; write < writes; write++)
        write_register(CONTROL, {30'd0, write[0] ? 2'b00 : 2'b01});
      change_status();
      pulse_reset_reg(3);
      check_consistent($sformatf("rst_reg_n after %0d writes", writes));
    end

    // resets in mid-handshake, followed by an access in the first cycle after
    for (int trial = 0; trial < 300; trial++) begin
      int side;
      int delay;
      side = $urandom % 3;
      delay = $urandom % 80;
      fork
        begin
          write_register($urandom % 2 ? CONTROL : NOISE_VARIANCE, $urandom);
          if (trial % 4 == 0)
            change_status();
        end
        begin
          repeat (delay) @(posedge clk);
          fork
            if (side != 1)
              pulse_reset(16 + $urandom % 8);
            if (side != 0)
              pulse_reset_reg(1 + $urandom % 4);
          join
        end
      join
      // the request is at the pins as the reset ends
      if (reset_reg)
        wait (!reset_reg);
      write_register(NOISE_VARIANCE, $urandom);
      if ($urandom % 2)
        change_status();
      check_consistent($sformatf("reset trial %0d side %0d delay %0d", trial, side, delay));
    end

    // a compute reset while the register side still acknowledges status
    // Resets shorter than the 16 cycles of the integration rule are included,
    // because only they end before the old acknowledge has fallen.
    for (int trial = 0; trial < 60; trial++) begin
      change_status();
      wait (u_registers.status_ack);
      repeat (trial % 5) @(posedge clk);
      pulse_reset(1 + trial % 16);
      check_consistent($sformatf("rst_n during status acknowledge, trial %0d", trial));
    end

    // a register reset while the compute side still acknowledges settings
    for (int trial = 0; trial < 20; trial++) begin
      fork
        write_register(NOISE_VARIANCE, $urandom);
        begin
          wait (u_registers.settings_ack);
          repeat (trial % 4) @(posedge clk);
          pulse_reset_reg(1);
        end
      join
      check_consistent($sformatf("rst_reg_n during settings acknowledge, trial %0d", trial));
    end

    // a request raised in reset is served only after the reset
    fork
      pulse_reset_reg(4);
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        #0.1;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = CONTROL;
        reg_wdata = 32'h1;
      end
    join
    do begin
      @(posedge clk_reg);
    end while (!reg_ack);
    if (reg_rdata !== 32'h1)
      fail($sformatf("write raised in reset returned %h", reg_rdata));
    expected_control = 2'b01;
    #0.1;
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
    #0.1;
    check_consistent("request raised in reset");
    write_register(CONTROL, 32'h3);
    check_consistent("access raised in reset");

    $display("%0d accesses", accesses);
    if (errors == 0)
      $display("PASS tb_registers seed %0d", seed);
    else
      $display("FAIL tb_registers seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule

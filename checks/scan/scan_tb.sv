module scan_tb;

  parameter int CHAINS = 16;
  parameter int CYCLES = 1024;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // data inputs are left open and read as zero, which shift mode never samples
  fde dut (
    .clk       (clock),
    .clk_reg   (clock),
    .rst_n     (1'b1),
    .rst_reg_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      scan_in = CHAINS'({$urandom, $urandom});
      $display("S %0d %b %b", cycle, scan_in, scan_out);
      #4 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $display("END %0d", CYCLES);
    $finish;
  end

endmodule

module fde_mac_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic               first,
  input  logic signed [20:0] operand_real,
  input  logic signed [20:0] operand_imag,
  input  logic signed [21:0] operand_sum,
  input  logic signed [16:0] cosine,
  input  logic signed [17:0] cosine_plus_sine,
  input  logic signed [17:0] cosine_minus_sine,
  output logic signed [45:0] sum_real,
  output logic signed [45:0] sum_imag
);

  logic signed [38:0] common;
  logic signed [38:0] imag_part;
  logic signed [38:0] real_part;
  logic [1:0]         valid_delay;
  logic [1:0]         first_delay;
  logic signed [45:0] base_real;
  logic signed [45:0] base_imag;
  logic [45:0]        real_save;
  logic [45:0]        real_carry;
  logic [45:0]        imag_save;
  logic [45:0]        imag_carry;
  logic [45:0]        next_real;
  logic [45:0]        next_imag;

  // operand times conjugate twiddle W = c - j s from three products, so that
  // real = c (xr + xi) - xi (c - s) and imag = c (xr + xi) - xr (c + s)
  fde_multiplier #(.A_WIDTH(22), .B_WIDTH(17)) u_common (
    .clk     (clk),
    .a       (operand_sum),
    .b       (cosine),
    .product (common)
  );

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(18)) u_imag_part (
    .clk     (clk),
    .a       (operand_imag),
    .b       (cosine_minus_sine),
    .product (imag_part)
  );

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(18)) u_real_part (
    .clk     (clk),
    .a       (operand_real),
    .b       (cosine_plus_sine),
    .product (real_part)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= 2'b00;
      first_delay <= 2'b00;
    end else begin
      valid_delay <= {valid_delay[0], valid};
      first_delay <= {first_delay[0], first};
    end
  end

  assign base_real = first_delay[1] ? 46'sd0 : sum_real;
  assign base_imag = first_delay[1] ? 46'sd0 : sum_imag;

  // three-input sums in carry-save form, the subtrahend's plus one enters as carry
  always_comb begin
    logic [45:0] left;
    logic [45:0] right;
    logic [45:0] minus_imag;
    logic [45:0] minus_real;
    left = 46'(common);
    minus_imag = ~46'(imag_part);
    minus_real = ~46'(real_part);
    right = base_real;
    real_save = left ^ right ^ minus_imag;
    real_carry = ((left & right) | (left & minus_imag) | (right & minus_imag)) << 1;
    right = base_imag;
    imag_save = left ^ right ^ minus_real;
    imag_carry = ((left & right) | (left & minus_real) | (right & minus_real)) << 1;
  end

  fde_prefix_adder #(.WIDTH(46)) u_real_sum (
    .left     (real_save),
    .right    (real_carry),
    .carry_in (1'b1),
    .sum      (next_real)
  );

  fde_prefix_adder #(.WIDTH(46)) u_imag_sum (
    .left     (imag_save),
    .right    (imag_carry),
    .carry_in (1'b1),
    .sum      (next_imag)
  );

  always_ff @(posedge clk) begin
    if (valid_delay[1]) begin
      sum_real <= next_real;
      sum_imag <= next_imag;
    end
  end

endmodule

module fde_solver_coefficient (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic signed [47:0] response_real,
  input  logic signed [47:0] response_imag,
  input  logic signed [15:0] channel_real,
  input  logic signed [15:0] channel_imag,
  input  logic [12:0]        quotient,
  input  logic [3:0]         exponent,
  output logic               coefficient_valid,
  output logic signed [13:0] coefficient_real,
  output logic signed [13:0] coefficient_imag
);

  function automatic logic signed [63:0] round_shift(input logic signed [63:0] value, input logic [5:0] amount);
    logic signed [63:0] quotient_value;
    logic [63:0]        mask;
    logic               guard;
    logic               sticky;
    if (amount == 6'd0)
      return value;
    quotient_value = value >>> amount;
    guard = value[amount - 6'd1];
    mask = (64'd1 << (amount - 6'd1)) - 64'd1;
    sticky = |(value & mask);
    return quotient_value + 64'(guard && (sticky || quotient_value[0]));
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [63:0] value);
    if (value > 64'sd131071)
      return 18'sd131071;
    if (value < -64'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [13:0] sat14(input logic signed [63:0] value);
    if (value > 64'sd8191)
      return 14'sd8191;
    if (value < -64'sd8192)
      return -14'sd8192;
    return value[13:0];
  endfunction

  logic [8:0]         valid_delay;
  logic signed [16:0] gain_input_real;
  logic signed [16:0] gain_input_imag;
  logic signed [30:0] gain_product_real;
  logic signed [30:0] gain_product_imag;
  logic signed [17:0] factor_real;
  logic signed [17:0] factor_imag;
  logic signed [17:0] held_real;
  logic signed [17:0] held_imag;
  logic [3:0]         held_exponent;
  logic [3:0]         gain_shift;
  logic [4:0]         amount;
  logic [4:0]         output_amount;
  logic signed [17:0] gain_real;
  logic signed [17:0] gain_imag;
  logic               second_pair;
  logic signed [35:0] gain_real_product;
  logic signed [35:0] gain_imag_product;
  logic signed [36:0] sum_real;
  logic signed [36:0] sum_imag;
  logic signed [36:0] sum_value;
  logic signed [36:0] partial_value;
  logic               partial_sticky;
  logic               partial_tie;

  always_ff @(posedge clk) begin
    if (reset)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[7:0], valid};
  end

  assign coefficient_valid = valid_delay[8];

  // conjugate channel times reciprocal mantissa
  assign gain_input_real = 17'(channel_real);
  assign gain_input_imag = -17'(channel_imag);

  fde_multiplier #(.A_WIDTH(17), .B_WIDTH(14)) u_gain_real (
    .clk     (clk),
    .a       (gain_input_real),
    .b       ($signed({1'b0, quotient})),
    .product (gain_product_real)
  );

  fde_multiplier #(.A_WIDTH(17), .B_WIDTH(14)) u_gain_imag (
    .clk     (clk),
    .a       (gain_input_imag),
    .b       ($signed({1'b0, quotient})),
    .product (gain_product_imag)
  );

  // one plus the feedback response
  always_ff @(posedge clk) begin
    if (valid) begin
      factor_real   <= sat18(round_shift(64'(response_real) + (64'sd1 <<< 29), 6'd15));
      factor_imag   <= sat18(round_shift(64'(response_imag), 6'd15));
      held_exponent <= exponent;
    end
  end

  // gain rounded to eighteen bits with a shift that follows the exponent
  assign gain_shift = 4'((5'(held_exponent) + 5'd12) >> 1);

  always_ff @(posedge clk) begin
    if (valid_delay[1]) begin
      gain_real <= sat18(round_shift(64'(gain_product_real), 6'(gain_shift)));
      gain_imag <= sat18(round_shift(64'(gain_product_imag), 6'(gain_shift)));
      held_real <= factor_real;
      held_imag <= factor_imag;
      amount    <= 5'd18 + 5'(held_exponent) - 5'(gain_shift);
    end
    if (valid_delay[4])
      output_amount <= amount;
  end

  // gain times factor in two cycles on two multipliers
  assign second_pair = valid_delay[3];

  fde_multiplier #(.A_WIDTH(18), .B_WIDTH(18)) u_gain_real_product (
    .clk     (clk),
    .a       (gain_real),
    .b       (second_pair ? held_imag : held_real),
    .product (gain_real_product)
  );

  fde_multiplier #(.A_WIDTH(18), .B_WIDTH(18)) u_gain_imag_product (
    .clk     (clk),
    .a       (gain_imag),
    .b       (second_pair ? held_real : held_imag),
    .product (gain_imag_product)
  );

  always_ff @(posedge clk) begin
    if (valid_delay[4])
      sum_real <= 37'(gain_real_product) - 37'(gain_imag_product);
    if (valid_delay[5])
      sum_imag <= 37'(gain_real_product) + 37'(gain_imag_product);
  end

  // output rounding in two stages, the variable part of the shift first
  assign sum_value = valid_delay[5] ? sum_real : sum_imag;

  always_ff @(posedge clk) begin
    partial_value  <= sum_value >>> (output_amount - 5'd12);
    partial_sticky <= |(sum_value & ~(37'h1F_FFFF_FFFF << (output_amount - 5'd12)));
  end

  // the bits below the first stage make a tie at the second stage round up
  assign partial_tie = partial_sticky && partial_value[11:0] == 12'h800 && !partial_value[12];

  always_ff @(posedge clk) begin
    if (valid_delay[6])
      coefficient_real <= sat14(round_shift(64'(partial_value), 6'd12) + 64'(partial_tie));
    if (valid_delay[7])
      coefficient_imag <= sat14(round_shift(64'(partial_value), 6'd12) + 64'(partial_tie));
  end

endmodule

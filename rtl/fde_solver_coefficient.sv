module fde_solver_coefficient #(
  parameter int SPACING = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic signed [47:0] response_real,
  input  logic signed [47:0] response_imag,
  input  logic signed [15:0] channel_real,
  input  logic signed [16:0] channel_negative,
  input  logic [12:0]        quotient,
  input  logic [3:0]         exponent,
  output logic               coefficient_valid,
  output logic signed [13:0] coefficient_real,
  output logic signed [13:0] coefficient_imag
);

  // products are summed in two chunked stages except at a spacing of three, where every
  // multiplier cycle is taken and a third stage would let the next gain overwrite this
  // one before its second cross product. the cross products start in cycle FIRST, so
  // that they never meet the gain products of the next bin, which come every SPACING cycles
  localparam bit SPLIT = (SPACING != 3);
  localparam int LATE = SPLIT ? 1 : 0;
  localparam int FIRST = (SPACING == 3) ? 4 : 5;
  localparam int DELAY = FIRST + 5 + LATE;

  logic [DELAY:0]     valid_delay;
  logic               second_slot;
  logic signed [17:0] left_real;
  logic signed [17:0] left_imag;
  logic signed [17:0] right_real;
  logic signed [17:0] right_imag;
  logic signed [35:0] product_real;
  logic signed [35:0] product_imag;
  logic signed [17:0] factor_real;
  logic signed [17:0] factor_imag;
  logic signed [17:0] held_real;
  logic signed [17:0] held_imag;
  logic [3:0]         held_exponent;
  logic [3:0]         gain_shift;
  logic signed [17:0] gain_real;
  logic signed [17:0] gain_imag;
  logic [3:0]         amount [FIRST+2:4];
  logic [33:0]        factor_real_sum;
  logic [33:0]        factor_imag_sum;
  logic signed [35:0] gain_real_shifted;
  logic signed [35:0] gain_imag_shifted;
  logic               gain_real_round;
  logic               gain_imag_round;
  logic [33:0]        gain_real_value;
  logic [33:0]        gain_imag_value;
  logic               gain_real_up;
  logic               gain_imag_up;
  logic [3:0]         held_amount;
  logic [33:0]        gain_real_sum;
  logic [33:0]        gain_imag_sum;
  logic [36:0]        difference;
  logic [36:0]        total;
  logic [24:0]        output_sum;
  logic signed [36:0] sum_real;
  logic signed [36:0] sum_imag;
  logic signed [36:0] sum_value;
  logic [3:0]         sum_amount;
  logic signed [36:0] partial_value;
  logic               partial_sticky;
  logic               partial_tie;
  logic signed [24:0] output_value;

  function automatic logic signed [17:0] saturate18(input logic signed [33:0] value);
    if (value > 34'sd131071)
      return 18'sd131071;
    if (value < -34'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [24:0] value);
    if (value > 25'sd8191)
      return 14'sd8191;
    if (value < -25'sd8192)
      return -14'sd8192;
    return value[13:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[DELAY-1:0], valid};
  end

  assign coefficient_valid = valid_delay[DELAY];

  // two multipliers, the gain products in the cycle of the bin and the cross products later
  always_ff @(posedge clk) begin
    second_slot <= valid_delay[FIRST-1];
  end

  always_comb begin
    left_real = gain_real;
    left_imag = gain_imag;
    right_real = held_real;
    right_imag = held_imag;
    if (second_slot) begin
      right_real = held_imag;
      right_imag = held_real;
    end
    if (valid) begin
      left_real = 18'(channel_real);
      left_imag = 18'(channel_negative);
      right_real = $signed({5'd0, quotient});
      right_imag = $signed({5'd0, quotient});
    end
  end

  fde_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT_SUM(SPLIT)) u_real (
    .clk     (clk),
    .a       (left_real),
    .b       (right_real),
    .product (product_real)
  );

  fde_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT_SUM(SPLIT)) u_imag (
    .clk     (clk),
    .a       (left_imag),
    .b       (right_imag),
    .product (product_imag)
  );

  // one plus the feedback response, rounded as rhe(B / 2^15) + 2^14, which is exact because
  // 2^29 is a multiple of 2^15
  fde_prefix_adder #(.WIDTH(34)) u_factor_real (
    .left     (34'($signed(response_real[47:15]))),
    .right    (34'd16384),
    .carry_in (response_real[14] && (|response_real[13:0] || response_real[15])),
    .sum      (factor_real_sum)
  );

  fde_prefix_adder #(.WIDTH(34)) u_factor_imag (
    .left     (34'($signed(response_imag[47:15]))),
    .right    (34'd0),
    .carry_in (response_imag[14] && (|response_imag[13:0] || response_imag[15])),
    .sum      (factor_imag_sum)
  );

  always_ff @(posedge clk) begin
    if (valid) begin
      factor_real   <= saturate18(factor_real_sum);
      factor_imag   <= saturate18(factor_imag_sum);
      held_exponent <= exponent;
    end
  end

  // gain rounded by 2^shift, shift from 6 to 13, in two cycles
  assign gain_shift = 4'((5'(held_exponent) + 5'd12) >> 1);

  always_comb begin
    logic [35:0] mask;
    gain_real_shifted = product_real >>> gain_shift;
    gain_imag_shifted = product_imag >>> gain_shift;
    mask = (36'd1 << (gain_shift - 4'd1)) - 36'd1;
    gain_real_round = product_real[gain_shift - 4'd1] && (|(product_real & mask) || gain_real_shifted[0]);
    gain_imag_round = product_imag[gain_shift - 4'd1] && (|(product_imag & mask) || gain_imag_shifted[0]);
  end

  always_ff @(posedge clk) begin
    if (valid_delay[1+LATE]) begin
      gain_real_value <= 34'(gain_real_shifted);
      gain_imag_value <= 34'(gain_imag_shifted);
      gain_real_up    <= gain_real_round;
      gain_imag_up    <= gain_imag_round;
      held_amount     <= 4'(5'd6 + 5'(held_exponent) - 5'(gain_shift));
    end
  end

  fde_prefix_adder #(.WIDTH(34)) u_gain_real (
    .left     (gain_real_value),
    .right    (34'd0),
    .carry_in (gain_real_up),
    .sum      (gain_real_sum)
  );

  fde_prefix_adder #(.WIDTH(34)) u_gain_imag (
    .left     (gain_imag_value),
    .right    (34'd0),
    .carry_in (gain_imag_up),
    .sum      (gain_imag_sum)
  );

  always_ff @(posedge clk) begin
    if (valid_delay[2+LATE]) begin
      gain_real <= saturate18(gain_real_sum);
      gain_imag <= saturate18(gain_imag_sum);
      held_real <= factor_real;
      held_imag <= factor_imag;
      amount[4] <= held_amount;
    end
    for (int stage = 5; stage <= FIRST + 2; stage++)
      amount[stage] <= amount[stage-1];
  end

  fde_prefix_adder #(.WIDTH(37)) u_difference (
    .left     (37'(product_real)),
    .right    (~37'(product_imag)),
    .carry_in (1'b1),
    .sum      (difference)
  );

  fde_prefix_adder #(.WIDTH(37)) u_total (
    .left     (37'(product_real)),
    .right    (37'(product_imag)),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    if (valid_delay[FIRST+1+LATE]) begin
      sum_real   <= difference;
      sum_amount <= amount[FIRST+2];
    end
    if (valid_delay[FIRST+2+LATE])
      sum_imag <= total;
  end

  // output rounding in two stages, the variable part of the shift first
  assign sum_value = valid_delay[FIRST+2+LATE] ? sum_real : sum_imag;

  always_ff @(posedge clk) begin
    partial_value  <= sum_value >>> sum_amount;
    partial_sticky <= |(sum_value & ~(37'h1F_FFFF_FFFF << sum_amount));
  end

  // the bits below the first stage make a tie at the second stage round up
  assign partial_tie = partial_sticky && partial_value[11:0] == 12'h800 && !partial_value[12];

  fde_prefix_adder #(.WIDTH(25)) u_output (
    .left     (partial_value[36:12]),
    .right    (25'd0),
    .carry_in (partial_value[11] && (|partial_value[10:0] || partial_value[12] || partial_tie)),
    .sum      (output_sum)
  );

  assign output_value = output_sum;

  always_ff @(posedge clk) begin
    if (valid_delay[FIRST+3+LATE])
      coefficient_real <= saturate14(output_value);
    if (valid_delay[FIRST+4+LATE])
      coefficient_imag <= saturate14(output_value);
  end

endmodule

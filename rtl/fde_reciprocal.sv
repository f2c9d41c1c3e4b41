module fde_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [47:0] value,
  output logic        done,
  output logic [12:0] quotient,
  output logic [5:0]  exponent
);

  localparam int STAGES = 14;

  logic [47:0] value_q;
  logic        valid_q;

  logic [5:0]  top_bit;
  logic        zero;
  logic [47:0] normal_value;
  logic [5:0]  normal_top;
  logic        normal_zero;
  logic        normal_valid;

  logic [47:0] below;
  logic        sticky;
  logic [47:0] shifted;
  logic [16:0] rounded;
  logic        round_up;
  logic [15:0] divisor;
  logic [5:0]  divisor_top;
  logic        divisor_zero;
  logic        divisor_valid;

  logic [16:0] remainder [1:STAGES];
  logic [13:0] partial [1:STAGES];
  logic [15:0] stage_divisor [1:STAGES];
  logic [5:0]  stage_top [1:STAGES];
  logic        stage_zero [1:STAGES];
  logic        stage_valid [1:STAGES];

  logic [17:0] twice;
  logic [18:0] final_difference;
  logic        final_up;
  logic        rounding_up;
  logic [13:0] rounding_partial;
  logic [5:0]  rounding_top;
  logic        rounding_zero;
  logic        rounding_valid;
  logic [14:0] final_quotient;

  always_ff @(posedge clk) begin
    value_q <= value;
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= start;
  end

  // leading one, by byte and then within the byte
  always_comb begin
    logic [5:0] byte_any;
    logic [2:0] byte_top [6];
    logic [2:0] top_byte;
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      byte_any[byte_index] = |value_q[8*byte_index +: 8];
      byte_top[byte_index] = 3'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (value_q[8*byte_index + bit_index])
          byte_top[byte_index] = 3'(bit_index);
    end
    top_byte = 3'd0;
    for (int byte_index = 0; byte_index < 6; byte_index++)
      if (byte_any[byte_index])
        top_byte = 3'(byte_index);
    top_bit = {top_byte, byte_top[top_byte]};
  end

  assign zero = (value_q == 48'd0);

  always_ff @(posedge clk) begin
    normal_value <= value_q;
    normal_top   <= top_bit;
    normal_zero  <= zero;
  end

  // sixteen-bit mantissa, rounded half to even
  always_comb begin
    below = normal_value;
    for (int level = 0; level < 6; level++)
      below = below | (below << (1 << level));
  end

  assign shifted = normal_value << (6'd47 - normal_top);
  assign sticky = (normal_top >= 6'd17) && below[normal_top - 6'd17];
  assign round_up = shifted[31] && (sticky || shifted[32]);
  fde_prefix_adder #(.WIDTH(17)) u_mantissa (
    .left     ({1'b0, shifted[47:32]}),
    .right    (17'd0),
    .carry_in (round_up),
    .sum      (rounded)
  );

  always_ff @(posedge clk) begin
    divisor_zero <= normal_zero;
    if (rounded[16]) begin
      divisor     <= 16'h8000;
      divisor_top <= normal_top + 6'd1;
    end else begin
      divisor     <= rounded[15:0];
      divisor_top <= normal_top;
    end
  end

  // restoring division of 2^28, one quotient bit a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_divide
    logic [16:0] remainder_in;
    logic [13:0] partial_in;
    logic [15:0] divisor_in;
    logic [5:0]  top_in;
    logic        zero_in;
    logic        valid_in;
    logic [17:0] difference;
    logic        quotient_bit;
    logic [16:0] remainder_out;

    if (stage == 0) begin : g_first
      assign remainder_in = 17'h08000;
      assign partial_in = 14'd0;
      assign divisor_in = divisor;
      assign top_in = divisor_top;
      assign zero_in = divisor_zero;
      assign valid_in = divisor_valid;
    end else begin : g_next
      assign remainder_in = remainder[stage];
      assign partial_in = partial[stage];
      assign divisor_in = stage_divisor[stage];
      assign top_in = stage_top[stage];
      assign zero_in = stage_zero[stage];
      assign valid_in = stage_valid[stage];
    end

    // difference in two halves, the upper one with and without the borrow of the lower
    always_comb begin
      logic [17:0] left;
      logic [17:0] right;
      logic [9:0]  lower;
      logic [9:0]  upper;
      logic [10:0] upper_raised;
      left = {1'b0, remainder_in};
      right = ~{2'b00, divisor_in};
      lower = {1'b0, left[8:0]} + {1'b0, right[8:0]} + 10'd1;
      upper = {1'b0, left[17:9]} + {1'b0, right[17:9]};
      upper_raised = {1'b0, left[17:9], 1'b1} + {1'b0, right[17:9], 1'b1};
      difference = {lower[9] ? upper_raised[9:1] : upper[8:0], lower[8:0]};
    end

    assign quotient_bit = !difference[17];
    assign remainder_out = quotient_bit ? difference[16:0] : remainder_in;

    always_ff @(posedge clk) begin
      remainder[stage+1]     <= (stage == STAGES - 1) ? remainder_out : {remainder_out[15:0], 1'b0};
      partial[stage+1]       <= {partial_in[12:0], quotient_bit};
      stage_divisor[stage+1] <= divisor_in;
      stage_top[stage+1]     <= top_in;
      stage_zero[stage+1]    <= zero_in;
    end

    always_ff @(posedge clk) begin
      if (reset)
        stage_valid[stage+1] <= 1'b0;
      else
        stage_valid[stage+1] <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      normal_valid  <= 1'b0;
      divisor_valid <= 1'b0;
      rounding_valid <= 1'b0;
      done           <= 1'b0;
    end else begin
      normal_valid  <= valid_q;
      divisor_valid <= normal_valid;
      rounding_valid <= stage_valid[STAGES];
      done           <= rounding_valid;
    end
  end

  // final rounding of the quotient
  assign twice = {remainder[STAGES], 1'b0};
  // twice + ~divisor is not negative exactly when twice is above the divisor
  fde_prefix_adder #(.WIDTH(19)) u_compare (
    .left     ({1'b0, twice}),
    .right    (~{3'b000, stage_divisor[STAGES]}),
    .carry_in (1'b0),
    .sum      (final_difference)
  );

  assign final_up = !final_difference[18] ||
                    ((twice == {2'b0, stage_divisor[STAGES]}) && partial[STAGES][0]);

  always_ff @(posedge clk) begin
    rounding_up      <= final_up;
    rounding_partial <= partial[STAGES];
    rounding_top     <= stage_top[STAGES];
    rounding_zero    <= stage_zero[STAGES];
  end

  fde_prefix_adder #(.WIDTH(15)) u_quotient (
    .left     ({1'b0, rounding_partial}),
    .right    (15'd0),
    .carry_in (rounding_up),
    .sum      (final_quotient)
  );

  always_ff @(posedge clk) begin
    if (rounding_zero) begin
      quotient <= 13'd8191;
      exponent <= 6'd0;
    end else if (final_quotient[13]) begin
      quotient <= 13'd4096;
      exponent <= rounding_top;
    end else begin
      quotient <= final_quotient[12:0];
      exponent <= rounding_top + 6'd1;
    end
  end

endmodule

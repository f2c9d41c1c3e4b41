module fde_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [47:0] value,
  output logic        done,
  output logic [12:0] quotient,
  output logic [5:0]  exponent
);

  localparam int STAGES = 7;

  logic [47:0] value_q;
  logic        valid_q;

  logic [5:0]  top_bit;
  logic        zero;
  logic [47:0] normal_value;
  logic [5:0]  normal_top;
  logic        normal_zero;
  logic        normal_valid;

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
  logic        final_up;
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

  // leading one
  always_comb begin
    top_bit = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++)
      if (value_q[bit_index])
        top_bit = 6'(bit_index);
  end

  assign zero = (value_q == 48'd0);

  always_ff @(posedge clk) begin
    normal_value <= value_q;
    normal_top   <= top_bit;
    normal_zero  <= zero;
  end

  // sixteen-bit mantissa, rounded half to even
  assign shifted = normal_value << (6'd47 - normal_top);
  assign round_up = shifted[31] && ((|shifted[30:0]) || shifted[32]);
  assign rounded = {1'b0, shifted[47:32]} + 17'(round_up);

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

  // restoring division of 2^28, two quotient bits a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_divide
    logic [16:0] remainder_in;
    logic [13:0] partial_in;
    logic [15:0] divisor_in;
    logic [5:0]  top_in;
    logic        zero_in;
    logic        valid_in;
    logic [16:0] first_remainder;
    logic        first_bit;
    logic [16:0] second_remainder;
    logic        second_bit;
    logic [16:0] carried;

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

    always_comb begin
      first_bit = remainder_in >= {1'b0, divisor_in};
      first_remainder = first_bit ? remainder_in - {1'b0, divisor_in} : remainder_in;
      carried = {first_remainder[15:0], 1'b0};
      second_bit = carried >= {1'b0, divisor_in};
      second_remainder = second_bit ? carried - {1'b0, divisor_in} : carried;
    end

    always_ff @(posedge clk) begin
      remainder[stage+1]     <= (stage == STAGES - 1) ? second_remainder : {second_remainder[15:0], 1'b0};
      partial[stage+1]       <= {partial_in[11:0], first_bit, second_bit};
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
      done          <= 1'b0;
    end else begin
      normal_valid  <= valid_q;
      divisor_valid <= normal_valid;
      done          <= stage_valid[STAGES];
    end
  end

  // final rounding of the quotient
  assign twice = {remainder[STAGES], 1'b0};
  assign final_up = (twice > {2'b0, stage_divisor[STAGES]}) ||
                    ((twice == {2'b0, stage_divisor[STAGES]}) && partial[STAGES][0]);
  assign final_quotient = {1'b0, partial[STAGES]} + 15'(final_up);

  always_ff @(posedge clk) begin
    if (stage_zero[STAGES]) begin
      quotient <= 13'd8191;
      exponent <= 6'd0;
    end else if (final_quotient[13]) begin
      quotient <= 13'd4096;
      exponent <= stage_top[STAGES];
    end else begin
      quotient <= final_quotient[12:0];
      exponent <= stage_top[STAGES] + 6'd1;
    end
  end

endmodule

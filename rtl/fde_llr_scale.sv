module fde_llr_scale (
  input  logic        clk,
  input  logic [19:0] soft_a_real,
  input  logic [19:0] soft_a_imag,
  input  logic [19:0] soft_b_real,
  input  logic [19:0] soft_b_imag,
  input  logic [15:0] scale,
  input  logic        modulation,
  output logic [31:0] llr_word
);

  // The product is kept modulo 2^26, which holds it exactly whenever its
  // magnitude is below 2^24. Larger products are caught from the operand
  // lengths alone and saturate.
  localparam int WIDTH = 26;

  // three operands to a sum and a carry row, as {carry, sum}
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[WIDTH-2:0], 1'b0, x ^ y ^ z};
  endfunction

  // radix-4 Booth digits of the scale, shared by the four products
  logic [17:0] scale_bits;
  logic [8:0]  digit_negative;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;

  assign scale_bits = {2'b00, scale};

  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = scale_bits[2*digit+1];
    assign middle = scale_bits[2*digit];

    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_other
      assign low = scale_bits[2*digit-1];
    end

    assign digit_negative[digit] = high;
    assign digit_one[digit] = middle ^ low;
    assign digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
  end

  // scale_reach[k] is set when the scale has a bit at k or above
  logic [15:0] scale_reach;

  for (genvar k = 0; k < 16; k++) begin : g_reach
    assign scale_reach[k] = |scale[15:k];
  end

  logic [WIDTH-1:0] sum_q [4];
  logic [WIDTH-1:0] carry_q [4];
  logic [1:0]       saturate_q [4];
  logic [19:0]      soft_value [4];

  assign soft_value[0] = soft_a_real;
  assign soft_value[1] = soft_a_imag;
  assign soft_value[2] = soft_b_real;
  assign soft_value[3] = soft_b_imag;

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic [20:0]      extended;
    logic [WIDTH-1:0] operand [9];

    assign extended = {soft_value[index][19], soft_value[index]};

    // Row j stands at 2j with its sign bit inverted. The +1 of a negated
    // row goes into the empty low bits of the next row, and the constant
    // that corrects the sign bits, with half an LSB of the result for
    // rounding, goes into row 0's top bits and free bits of rows 1 and 8.
    for (genvar digit = 0; digit < 9; digit++) begin : g_row
      localparam logic [WIDTH-1:0] SPARE = (digit == 1) ? 26'h280_0000 : ((digit == 8) ? 26'h000_8000 : 26'h0);
      logic [20:0] row;

      assign row = ((digit_one[digit] ? extended : 21'd0) | (digit_two[digit] ? {extended[19:0], 1'b0} : 21'd0)) ^ {21{digit_negative[digit]}};

      if (digit == 0) begin : g_first
        assign operand[digit] = WIDTH'({~row[20], row[20], row[20], row[19:0]});
      end else begin : g_other
        assign operand[digit] = (WIDTH'({~row[20], row[19:0]}) << (2 * digit))
                              | (WIDTH'(digit_negative[digit-1]) << (2 * digit - 2))
                              | SPARE;
      end
    end

    // nine operands to two in four carry-save levels
    logic [2*WIDTH-1:0] level_1 [3];
    logic [2*WIDTH-1:0] level_2 [2];
    logic [2*WIDTH-1:0] level_3;
    logic [2*WIDTH-1:0] level_4;

    assign level_1[0] = compress(operand[0], operand[1], operand[2]);
    assign level_1[1] = compress(operand[3], operand[4], operand[5]);
    assign level_1[2] = compress(operand[6], operand[7], operand[8]);
    assign level_2[0] = compress(level_1[0][WIDTH-1:0], level_1[0][2*WIDTH-1:WIDTH], level_1[1][WIDTH-1:0]);
    assign level_2[1] = compress(level_1[1][2*WIDTH-1:WIDTH], level_1[2][WIDTH-1:0], level_1[2][2*WIDTH-1:WIDTH]);
    assign level_3 = compress(level_2[0][WIDTH-1:0], level_2[0][2*WIDTH-1:WIDTH], level_2[1][WIDTH-1:0]);
    assign level_4 = compress(level_3[WIDTH-1:0], level_3[2*WIDTH-1:WIDTH], level_2[1][2*WIDTH-1:WIDTH]);

    // The magnitude is at least 2^(a+b-2) for operands of a and b bits, so
    // a + b >= 25 saturates. The soft value's length is taken from its
    // one's complement, which is never longer than its magnitude.
    logic [19:0] magnitude;
    logic [11:0] reach;
    logic        overflow;

    assign magnitude = soft_value[index] ^ {20{soft_value[index][19]}};

    for (genvar position = 8; position < 20; position++) begin : g_reach
      assign reach[position-8] = magnitude[position] & scale_reach[23-position];
    end

    assign overflow = |reach;

    always_ff @(posedge clk) begin
      sum_q[index] <= level_4[WIDTH-1:0];
      carry_q[index] <= level_4[2*WIDTH-1:WIDTH];
      saturate_q[index] <= {overflow & soft_value[index][19], overflow & ~soft_value[index][19]};
    end
  end

  // The registered rows add up to the product plus half an LSB, so
  // truncating rounds half up. A tie, with every bit below the half zero,
  // is pulled down to even by clearing the LSB, and the range test can use
  // the value before that step.
  logic [7:0] llr [4];

  for (genvar index = 0; index < 4; index++) begin : g_round
    logic [WIDTH-1:0] total;
    logic             tie;
    logic             in_range;

    fde_prefix_adder #(.WIDTH(WIDTH)) u_adder (
      .left     (sum_q[index]),
      .right    (carry_q[index]),
      .carry_in (1'b0),
      .sum      (total)
    );

    assign tie = (total[15:0] == 16'd0);
    assign in_range = (total[25:23] == {3{total[23]}});

    assign llr[index] = saturate_q[index][0] ? 8'h7f
                      : saturate_q[index][1] ? 8'h80
                      : in_range ? {total[23:17], total[16] & ~tie}
                      : (total[25] ? 8'h80 : 8'h7f);
  end

  // the second LLR of a pi/2-BPSK symbol is zero
  assign llr_word = {llr[3] & {8{modulation}}, llr[2], llr[1] & {8{modulation}}, llr[0]};

endmodule

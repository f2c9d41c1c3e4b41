module fde_feedback_partial (
  input  logic [63:0]  samples,
  input  logic [7:0]   pair,
  input  logic [255:0] taps,
  input  logic [255:0] share,
  input  logic [6:0][3:0] select,
  output logic [19:0]  a_sum_real,
  output logic [19:0]  a_sum_imag,
  output logic [19:0]  a_carry_real,
  output logic [19:0]  a_carry_imag,
  output logic [19:0]  b_sum_real,
  output logic [19:0]  b_sum_imag,
  output logic [19:0]  b_carry_real,
  output logic [19:0]  b_carry_imag
);

  // three operands to a sum and a carry row, as {carry, sum}
  function automatic logic [39:0] compress(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    logic [19:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[18:0], 1'b0, x ^ y ^ z};
  endfunction

  // derotation by j^-n, with each negation left as inversion plus carry
  logic        odd_pair;
  logic        even_pair;
  logic [19:0] sample_a_real;
  logic [19:0] sample_a_imag;
  logic [19:0] sample_b_real;
  logic [19:0] sample_b_imag;
  logic [19:0] rotated_a_real;
  logic [19:0] rotated_a_imag;
  logic [19:0] rotated_b_real;
  logic [19:0] rotated_b_imag;

  assign odd_pair = pair[0];
  assign even_pair = ~pair[0];
  assign sample_a_real = {{4{samples[15]}}, samples[15:0]};
  assign sample_a_imag = {{4{samples[31]}}, samples[31:16]};
  assign sample_b_real = {{4{samples[47]}}, samples[47:32]};
  assign sample_b_imag = {{4{samples[63]}}, samples[63:48]};

  assign rotated_a_real = sample_a_real ^ {20{odd_pair}};
  assign rotated_a_imag = sample_a_imag ^ {20{odd_pair}};
  assign rotated_b_real = sample_b_imag ^ {20{odd_pair}};
  assign rotated_b_imag = sample_b_real ^ {20{even_pair}};

  // unique-word share of symbols 0 to 7
  logic        share_enable;
  logic [31:0] share_a;
  logic [31:0] share_b;
  logic [19:0] share_a_real;
  logic [19:0] share_a_imag;
  logic [19:0] share_b_real;
  logic [19:0] share_b_imag;

  assign share_enable = (pair < 8'd4);
  assign share_a = share[64*pair[1:0] +: 32];
  assign share_b = share[64*pair[1:0]+32 +: 32];
  assign share_a_real = {20{share_enable}} & ~{{4{share_a[15]}}, share_a[15:0]};
  assign share_a_imag = {20{share_enable}} & ~{{4{share_a[31]}}, share_a[31:16]};
  assign share_b_real = {20{share_enable}} & ~{{4{share_b[15]}}, share_b[15:0]};
  assign share_b_imag = {20{share_enable}} & ~{{4{share_b[31]}}, share_b[31:16]};

  // symbol 2k: taps 5 and 6 over pair k-3, taps 7 and 8 over pair k-4;
  // symbol 2k+1: taps 6 and 7 over pair k-3, tap 8 over pair k-4.
  // Each term has a registered select of its own, already masked for the
  // first pairs of a block, so no decision bit fans out across the terms.
  localparam int TERMS = 7;

  logic [31:0] term_tap [TERMS];
  logic [19:0] term_real [TERMS];
  logic [19:0] term_imag [TERMS];
  logic [TERMS-1:0] term_real_carry;
  logic [TERMS-1:0] term_imag_carry;

  assign term_tap[0] = taps[159:128];
  assign term_tap[1] = taps[191:160];
  assign term_tap[2] = taps[223:192];
  assign term_tap[3] = taps[255:224];
  assign term_tap[4] = taps[191:160];
  assign term_tap[5] = taps[223:192];
  assign term_tap[6] = taps[255:224];

  for (genvar index = 0; index < TERMS; index++) begin : g_term
    fde_feedback_term u_term (
      .tap        (term_tap[index]),
      .select     (select[index]),
      .real_value (term_real[index]),
      .real_carry (term_real_carry[index]),
      .imag_value (term_imag[index]),
      .imag_carry (term_imag_carry[index])
    );
  end

  // carries of every inverted operand, summed as one small operand
  logic [2:0] a_count_real;
  logic [2:0] a_count_imag;
  logic [2:0] b_count_real;
  logic [2:0] b_count_imag;

  assign a_count_real = 3'(odd_pair) + 3'(share_enable) + 3'(term_real_carry[0]) + 3'(term_real_carry[1]) + 3'(term_real_carry[2]) + 3'(term_real_carry[3]);
  assign a_count_imag = 3'(odd_pair) + 3'(share_enable) + 3'(term_imag_carry[0]) + 3'(term_imag_carry[1]) + 3'(term_imag_carry[2]) + 3'(term_imag_carry[3]);
  assign b_count_real = 3'(odd_pair) + 3'(share_enable) + 3'(term_real_carry[4]) + 3'(term_real_carry[5]) + 3'(term_real_carry[6]);
  assign b_count_imag = 3'(even_pair) + 3'(share_enable) + 3'(term_imag_carry[4]) + 3'(term_imag_carry[5]) + 3'(term_imag_carry[6]);

  // Each sum leaves the stage in carry-save form, so the stage holds no
  // carry chain.
  logic [6:0][19:0] a_real_operand;
  logic [6:0][19:0] a_imag_operand;
  logic [5:0][19:0] b_real_operand;
  logic [5:0][19:0] b_imag_operand;

  assign a_real_operand = {20'(a_count_real), term_real[3], term_real[2], term_real[1], term_real[0], share_a_real, rotated_a_real};
  assign a_imag_operand = {20'(a_count_imag), term_imag[3], term_imag[2], term_imag[1], term_imag[0], share_a_imag, rotated_a_imag};
  assign b_real_operand = {20'(b_count_real), term_real[6], term_real[5], term_real[4], share_b_real, rotated_b_real};
  assign b_imag_operand = {20'(b_count_imag), term_imag[6], term_imag[5], term_imag[4], share_b_imag, rotated_b_imag};

  // symbol 2k: seven operands to two in four levels
  for (genvar part = 0; part < 2; part++) begin : g_a_tree
    logic [6:0][19:0] operand;
    logic [39:0]      level_1 [2];
    logic [39:0]      level_2;
    logic [39:0]      level_3;
    logic [39:0]      level_4;

    assign operand = (part == 0) ? a_real_operand : a_imag_operand;
    assign level_1[0] = compress(operand[0], operand[1], operand[2]);
    assign level_1[1] = compress(operand[3], operand[4], operand[5]);
    assign level_2 = compress(level_1[0][19:0], level_1[0][39:20], level_1[1][19:0]);
    assign level_3 = compress(level_2[19:0], level_2[39:20], level_1[1][39:20]);
    assign level_4 = compress(level_3[19:0], level_3[39:20], operand[6]);

    if (part == 0) begin : g_real
      assign a_sum_real = level_4[19:0];
      assign a_carry_real = level_4[39:20];
    end else begin : g_imag
      assign a_sum_imag = level_4[19:0];
      assign a_carry_imag = level_4[39:20];
    end
  end

  // symbol 2k+1: six operands to two in three levels
  for (genvar part = 0; part < 2; part++) begin : g_b_tree
    logic [5:0][19:0] operand;
    logic [39:0]      level_1 [2];
    logic [39:0]      level_2;
    logic [39:0]      level_3;

    assign operand = (part == 0) ? b_real_operand : b_imag_operand;
    assign level_1[0] = compress(operand[0], operand[1], operand[2]);
    assign level_1[1] = compress(operand[3], operand[4], operand[5]);
    assign level_2 = compress(level_1[0][19:0], level_1[0][39:20], level_1[1][19:0]);
    assign level_3 = compress(level_2[19:0], level_2[39:20], level_1[1][39:20]);

    if (part == 0) begin : g_real
      assign b_sum_real = level_3[19:0];
      assign b_carry_real = level_3[39:20];
    end else begin : g_imag
      assign b_sum_imag = level_3[19:0];
      assign b_carry_imag = level_3[39:20];
    end
  end

endmodule

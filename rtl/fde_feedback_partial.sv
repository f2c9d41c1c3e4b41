module fde_feedback_partial (
  input  logic [63:0]  samples,
  input  logic [7:0]   pair,
  input  logic [255:0] taps,
  input  logic [255:0] share,
  input  logic [3:0]   history_0,
  input  logic [3:0]   history_1,
  input  logic [3:0]   history_2,
  output logic [19:0]  partial_a_real,
  output logic [19:0]  partial_a_imag,
  output logic [19:0]  partial_b_real,
  output logic [19:0]  partial_b_imag
);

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

  // older taps, each present once the pair it looks back to exists
  logic [2:0] history_enable;

  assign history_enable[0] = (pair >= 8'd2);
  assign history_enable[1] = (pair >= 8'd3);
  assign history_enable[2] = (pair >= 8'd4);

  logic [19:0] a_term_real [3:8];
  logic [19:0] a_term_imag [3:8];
  logic [8:3]  a_carry_real;
  logic [8:3]  a_carry_imag;
  logic [19:0] b_term_real [4:8];
  logic [19:0] b_term_imag [4:8];
  logic [8:4]  b_carry_real;
  logic [8:4]  b_carry_imag;

  // symbol 2k, tap l looks back to pair k - (l+1)/2, symbol b for odd l
  for (genvar lag = 3; lag <= 8; lag++) begin : g_a_term
    logic [3:0]  history;
    logic [1:0]  decision;
    logic [19:0] term_real;
    logic [19:0] term_imag;
    logic        carry_real;
    logic        carry_imag;
    assign history = (lag <= 4) ? history_0 : (lag <= 6) ? history_1 : history_2;
    assign decision = (lag % 2 == 1) ? history[3:2] : history[1:0];

    fde_feedback_term u_term (
      .tap        (taps[32*lag-32 +: 32]),
      .decision   (decision),
      .enable     (history_enable[(lag-3)/2]),
      .real_value (term_real),
      .real_carry (carry_real),
      .imag_value (term_imag),
      .imag_carry (carry_imag)
    );

    assign a_term_real[lag] = term_real;
    assign a_term_imag[lag] = term_imag;
    assign a_carry_real[lag] = carry_real;
    assign a_carry_imag[lag] = carry_imag;
  end

  // symbol 2k+1, tap l looks back to pair k - l/2, symbol b for even l
  for (genvar lag = 4; lag <= 8; lag++) begin : g_b_term
    logic [3:0]  history;
    logic [1:0]  decision;
    logic [19:0] term_real;
    logic [19:0] term_imag;
    logic        carry_real;
    logic        carry_imag;
    assign history = (lag <= 5) ? history_0 : (lag <= 7) ? history_1 : history_2;
    assign decision = (lag % 2 == 1) ? history[1:0] : history[3:2];

    fde_feedback_term u_term (
      .tap        (taps[32*lag-32 +: 32]),
      .decision   (decision),
      .enable     (history_enable[(lag-4)/2]),
      .real_value (term_real),
      .real_carry (carry_real),
      .imag_value (term_imag),
      .imag_carry (carry_imag)
    );

    assign b_term_real[lag] = term_real;
    assign b_term_imag[lag] = term_imag;
    assign b_carry_real[lag] = carry_real;
    assign b_carry_imag[lag] = carry_imag;
  end

  // carries of every inverted operand, summed as one small operand
  logic [3:0] a_count_real;
  logic [3:0] a_count_imag;
  logic [3:0] b_count_real;
  logic [3:0] b_count_imag;

  assign a_count_real = 4'(odd_pair) + 4'(share_enable) + 4'(a_carry_real[3]) + 4'(a_carry_real[4]) + 4'(a_carry_real[5]) + 4'(a_carry_real[6]) + 4'(a_carry_real[7]) + 4'(a_carry_real[8]);
  assign a_count_imag = 4'(odd_pair) + 4'(share_enable) + 4'(a_carry_imag[3]) + 4'(a_carry_imag[4]) + 4'(a_carry_imag[5]) + 4'(a_carry_imag[6]) + 4'(a_carry_imag[7]) + 4'(a_carry_imag[8]);
  assign b_count_real = 4'(odd_pair) + 4'(share_enable) + 4'(b_carry_real[4]) + 4'(b_carry_real[5]) + 4'(b_carry_real[6]) + 4'(b_carry_real[7]) + 4'(b_carry_real[8]);
  assign b_count_imag = 4'(even_pair) + 4'(share_enable) + 4'(b_carry_imag[4]) + 4'(b_carry_imag[5]) + 4'(b_carry_imag[6]) + 4'(b_carry_imag[7]) + 4'(b_carry_imag[8]);

  assign partial_a_real = rotated_a_real + share_a_real + a_term_real[3] + a_term_real[4] + a_term_real[5] + a_term_real[6] + a_term_real[7] + a_term_real[8] + 20'(a_count_real);
  assign partial_a_imag = rotated_a_imag + share_a_imag + a_term_imag[3] + a_term_imag[4] + a_term_imag[5] + a_term_imag[6] + a_term_imag[7] + a_term_imag[8] + 20'(a_count_imag);
  assign partial_b_real = rotated_b_real + share_b_real + b_term_real[4] + b_term_real[5] + b_term_real[6] + b_term_real[7] + b_term_real[8] + 20'(b_count_real);
  assign partial_b_imag = rotated_b_imag + share_b_imag + b_term_imag[4] + b_term_imag[5] + b_term_imag[6] + b_term_imag[7] + b_term_imag[8] + 20'(b_count_imag);

endmodule

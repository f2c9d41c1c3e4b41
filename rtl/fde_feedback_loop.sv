module fde_feedback_loop (
  input  logic        clk,
  input  logic        first,
  input  logic        modulation,
  input  logic [19:0] partial_a_real,
  input  logic [19:0] partial_a_imag,
  input  logic [19:0] partial_b_real,
  input  logic [19:0] partial_b_imag,
  input  logic [31:0] tap_1,
  input  logic [31:0] tap_2,
  input  logic [31:0] tap_3,
  output logic [19:0] soft_a_real,
  output logic [19:0] soft_a_imag,
  output logic [19:0] b_sum_real,
  output logic [19:0] b_sum_imag,
  output logic [19:0] b_carry_real,
  output logic [19:0] b_carry_imag,
  output logic [1:0]  b_carry_in,
  output logic [3:0]  history_0,
  output logic [3:0]  history_1,
  output logic [3:0]  history_2
);

  // Decisions of the previous pair, {b imag, b real, a imag, a real}, held
  // twice to halve the select fanout: one copy for the taps of symbol 2k and
  // an inverted one for symbol 2k+1, inverted so synthesis keeps it apart.
  logic [3:0]  decision_q;
  logic [3:0]  decision_inverted_q;
  logic [3:0]  decision_b_side;

  assign decision_b_side = ~decision_inverted_q;

  logic [19:0] a_tap_1_real;
  logic [19:0] a_tap_1_imag;
  logic        a_tap_1_real_carry;
  logic        a_tap_1_imag_carry;
  logic [19:0] a_tap_2_real;
  logic [19:0] a_tap_2_imag;
  logic        a_tap_2_real_carry;
  logic        a_tap_2_imag_carry;
  logic [19:0] b_tap_2_real;
  logic [19:0] b_tap_2_imag;
  logic        b_tap_2_real_carry;
  logic        b_tap_2_imag_carry;
  logic [19:0] b_tap_3_real;
  logic [19:0] b_tap_3_imag;
  logic        b_tap_3_real_carry;
  logic        b_tap_3_imag_carry;

  logic [19:0] a_sum_real;
  logic [19:0] a_sum_imag;
  logic [19:0] a_carry_real;
  logic [19:0] a_carry_imag;
  logic [19:0] b_first_sum_real;
  logic [19:0] b_first_sum_imag;
  logic [19:0] b_first_carry_real;
  logic [19:0] b_first_carry_imag;

  logic [19:0] soft_a_real_next;
  logic [19:0] soft_a_imag_next;
  logic [1:0]  decision_a;
  logic [1:0]  decision_b;

  // symbol 2k, taps 1 and 2 over the previous pair
  fde_feedback_term u_a_tap_1 (
    .tap        (tap_1),
    .decision   (decision_q[3:2]),
    .enable     (~first),
    .real_value (a_tap_1_real),
    .real_carry (a_tap_1_real_carry),
    .imag_value (a_tap_1_imag),
    .imag_carry (a_tap_1_imag_carry)
  );

  fde_feedback_term u_a_tap_2 (
    .tap        (tap_2),
    .decision   (decision_q[1:0]),
    .enable     (~first),
    .real_value (a_tap_2_real),
    .real_carry (a_tap_2_real_carry),
    .imag_value (a_tap_2_imag),
    .imag_carry (a_tap_2_imag_carry)
  );

  assign a_sum_real = partial_a_real ^ a_tap_1_real ^ a_tap_2_real;
  assign a_sum_imag = partial_a_imag ^ a_tap_1_imag ^ a_tap_2_imag;
  assign a_carry_real = {((partial_a_real[18:0] & a_tap_1_real[18:0]) | (partial_a_real[18:0] & a_tap_2_real[18:0]) | (a_tap_1_real[18:0] & a_tap_2_real[18:0])), a_tap_1_real_carry};
  assign a_carry_imag = {((partial_a_imag[18:0] & a_tap_1_imag[18:0]) | (partial_a_imag[18:0] & a_tap_2_imag[18:0]) | (a_tap_1_imag[18:0] & a_tap_2_imag[18:0])), a_tap_1_imag_carry};

  fde_prefix_adder #(.WIDTH(20)) u_a_real_adder (
    .left     (a_sum_real),
    .right    (a_carry_real),
    .carry_in (a_tap_2_real_carry),
    .sum      (soft_a_real_next)
  );

  fde_prefix_adder #(.WIDTH(20)) u_a_imag_adder (
    .left     (a_sum_imag),
    .right    (a_carry_imag),
    .carry_in (a_tap_2_imag_carry),
    .sum      (soft_a_imag_next)
  );

  assign decision_a[0] = soft_a_real_next[19];
  assign decision_a[1] = modulation ? soft_a_imag_next[19] : soft_a_real_next[19];

  // symbol 2k+1, taps 2 and 3 over the previous pair
  fde_feedback_term u_b_tap_2 (
    .tap        (tap_2),
    .decision   (decision_b_side[3:2]),
    .enable     (~first),
    .real_value (b_tap_2_real),
    .real_carry (b_tap_2_real_carry),
    .imag_value (b_tap_2_imag),
    .imag_carry (b_tap_2_imag_carry)
  );

  fde_feedback_term u_b_tap_3 (
    .tap        (tap_3),
    .decision   (decision_b_side[1:0]),
    .enable     (~first),
    .real_value (b_tap_3_real),
    .real_carry (b_tap_3_real_carry),
    .imag_value (b_tap_3_imag),
    .imag_carry (b_tap_3_imag_carry)
  );

  assign b_first_sum_real = partial_b_real ^ b_tap_2_real ^ b_tap_3_real;
  assign b_first_sum_imag = partial_b_imag ^ b_tap_2_imag ^ b_tap_3_imag;
  assign b_first_carry_real = {((partial_b_real[18:0] & b_tap_2_real[18:0]) | (partial_b_real[18:0] & b_tap_3_real[18:0]) | (b_tap_2_real[18:0] & b_tap_3_real[18:0])), b_tap_2_real_carry};
  assign b_first_carry_imag = {((partial_b_imag[18:0] & b_tap_2_imag[18:0]) | (partial_b_imag[18:0] & b_tap_3_imag[18:0]) | (b_tap_2_imag[18:0] & b_tap_3_imag[18:0])), b_tap_2_imag_carry};

  // Tap 1 over symbol 2k is added for each of its four possible decisions,
  // and the decision of 2k only picks the sign, so the loop holds one sign
  // path instead of two in series.
  logic [3:0] candidate_real;
  logic [3:0] candidate_imag;

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
    logic [1:0]  candidate_decision;
    logic [19:0] tap_real;
    logic [19:0] tap_imag;
    logic        tap_real_carry;
    logic        tap_imag_carry;
    logic [19:0] sum_real;
    logic [19:0] sum_imag;
    logic [19:0] carry_real;
    logic [19:0] carry_imag;
    logic [19:0] total_real;
    logic [19:0] total_imag;

    assign candidate_decision = 2'(candidate);

    fde_feedback_term u_tap_1 (
      .tap        (tap_1),
      .decision   (candidate_decision),
      .enable     (1'b1),
      .real_value (tap_real),
      .real_carry (tap_real_carry),
      .imag_value (tap_imag),
      .imag_carry (tap_imag_carry)
    );

    assign sum_real = b_first_sum_real ^ b_first_carry_real ^ tap_real;
    assign sum_imag = b_first_sum_imag ^ b_first_carry_imag ^ tap_imag;
    assign carry_real = {((b_first_sum_real[18:0] & b_first_carry_real[18:0]) | (b_first_sum_real[18:0] & tap_real[18:0]) | (b_first_carry_real[18:0] & tap_real[18:0])), tap_real_carry};
    assign carry_imag = {((b_first_sum_imag[18:0] & b_first_carry_imag[18:0]) | (b_first_sum_imag[18:0] & tap_imag[18:0]) | (b_first_carry_imag[18:0] & tap_imag[18:0])), tap_imag_carry};

    fde_prefix_adder #(.WIDTH(20)) u_real_adder (
      .left     (sum_real),
      .right    (carry_real),
      .carry_in (b_tap_3_real_carry),
      .sum      (total_real)
    );

    fde_prefix_adder #(.WIDTH(20)) u_imag_adder (
      .left     (sum_imag),
      .right    (carry_imag),
      .carry_in (b_tap_3_imag_carry),
      .sum      (total_imag)
    );

    assign candidate_real[candidate] = total_real[19];
    assign candidate_imag[candidate] = total_imag[19];
  end

  assign decision_b[0] = candidate_real[decision_a];
  assign decision_b[1] = modulation ? candidate_imag[decision_a] : candidate_real[decision_a];

  // loop registers
  always_ff @(posedge clk) begin
    decision_q <= {decision_b, decision_a};
    decision_inverted_q <= ~{decision_b, decision_a};
    soft_a_real <= soft_a_real_next;
    soft_a_imag <= soft_a_imag_next;
    b_sum_real <= b_first_sum_real;
    b_sum_imag <= b_first_sum_imag;
    b_carry_real <= b_first_carry_real;
    b_carry_imag <= b_first_carry_imag;
    b_carry_in <= {b_tap_3_imag_carry, b_tap_3_real_carry};
  end

  // The older taps read their own copy of the decisions, so the loop
  // registers drive only the three loop taps. The copy is stored inverted
  // so that synthesis does not merge it with the loop registers.
  logic [3:0] history_copy_q;
  logic [3:0] history_1_q;
  logic [3:0] history_2_q;

  always_ff @(posedge clk) begin
    history_copy_q <= ~{decision_b, decision_a};
    history_1_q <= ~history_copy_q;
    history_2_q <= history_1_q;
  end

  assign history_0 = ~history_copy_q;
  assign history_1 = history_1_q;
  assign history_2 = history_2_q;

endmodule

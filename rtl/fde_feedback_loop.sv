module fde_feedback_loop (
  input  logic        clk,
  input  logic        next_first,
  input  logic        modulation,
  input  logic [19:0] partial_a_real,
  input  logic [19:0] partial_a_imag,
  input  logic [19:0] partial_b_real,
  input  logic [19:0] partial_b_imag,
  input  logic [31:0] tap_1,
  input  logic [31:0] tap_2,
  input  logic [31:0] tap_3,
  output logic [19:0] a_sum_real,
  output logic [19:0] a_sum_imag,
  output logic [19:0] a_carry_real,
  output logic [19:0] a_carry_imag,
  output logic [1:0]  a_carry_in,
  output logic [19:0] b_sum_real,
  output logic [19:0] b_sum_imag,
  output logic [19:0] b_carry_real,
  output logic [19:0] b_carry_imag,
  output logic [1:0]  b_carry_in,
  output logic [3:0]  decision_next,
  output logic [3:0]  decision
);

  // The decisions of the previous pair are held as term selects, already
  // masked for the first pair of a block, so that a loop register drives a
  // term multiplexer directly. Symbol 2k+1 reads an inverted copy,
  // which halves the load on each register and is not merged by synthesis.
  logic [3:0] select_a_q;
  logic [3:0] select_b_q;
  logic [3:0] select_a_inverted_q;
  logic [3:0] select_b_inverted_q;

  // symbol 2k, tap 1 over symbol 2k-1 and tap 2 over symbol 2k-2
  logic [19:0] a_tap_1_real;
  logic [19:0] a_tap_1_imag;
  logic        a_tap_1_real_carry;
  logic        a_tap_1_imag_carry;
  logic [19:0] a_tap_2_real;
  logic [19:0] a_tap_2_imag;
  logic        a_tap_2_real_carry;
  logic        a_tap_2_imag_carry;

  fde_feedback_term u_a_tap_1 (
    .tap        (tap_1),
    .select     (select_b_q),
    .real_value (a_tap_1_real),
    .real_carry (a_tap_1_real_carry),
    .imag_value (a_tap_1_imag),
    .imag_carry (a_tap_1_imag_carry)
  );

  fde_feedback_term u_a_tap_2 (
    .tap        (tap_2),
    .select     (select_a_q),
    .real_value (a_tap_2_real),
    .real_carry (a_tap_2_real_carry),
    .imag_value (a_tap_2_imag),
    .imag_carry (a_tap_2_imag_carry)
  );

  // The carry-save rows are kept as nets so that synthesis builds each
  // sign tree on them as written instead of restructuring the whole loop.
  (* keep *) logic [19:0] a_next_sum_real;
  (* keep *) logic [19:0] a_next_sum_imag;
  (* keep *) logic [19:0] a_next_carry_real;
  (* keep *) logic [19:0] a_next_carry_imag;
  logic [19:0] a_total_real;
  logic [19:0] a_total_imag;

  assign a_next_sum_real = partial_a_real ^ a_tap_1_real ^ a_tap_2_real;
  assign a_next_sum_imag = partial_a_imag ^ a_tap_1_imag ^ a_tap_2_imag;
  assign a_next_carry_real = {((partial_a_real[18:0] & a_tap_1_real[18:0]) | (partial_a_real[18:0] & a_tap_2_real[18:0]) | (a_tap_1_real[18:0] & a_tap_2_real[18:0])), a_tap_1_real_carry};
  assign a_next_carry_imag = {((partial_a_imag[18:0] & a_tap_1_imag[18:0]) | (partial_a_imag[18:0] & a_tap_2_imag[18:0]) | (a_tap_1_imag[18:0] & a_tap_2_imag[18:0])), a_tap_1_imag_carry};

  // only the sign bits are used, so synthesis keeps just their carry trees
  fde_prefix_adder #(.WIDTH(20)) u_a_real_sign (
    .left     (a_next_sum_real),
    .right    (a_next_carry_real),
    .carry_in (a_tap_2_real_carry),
    .sum      (a_total_real)
  );

  fde_prefix_adder #(.WIDTH(20)) u_a_imag_sign (
    .left     (a_next_sum_imag),
    .right    (a_next_carry_imag),
    .carry_in (a_tap_2_imag_carry),
    .sum      (a_total_imag)
  );

  logic [1:0] decision_a;

  assign decision_a[0] = a_total_real[19];
  assign decision_a[1] = modulation ? a_total_imag[19] : a_total_real[19];

  // symbol 2k+1, tap 2 over symbol 2k-1 and tap 3 over symbol 2k-2
  logic [19:0] b_tap_2_real;
  logic [19:0] b_tap_2_imag;
  logic        b_tap_2_real_carry;
  logic        b_tap_2_imag_carry;
  logic [19:0] b_tap_3_real;
  logic [19:0] b_tap_3_imag;
  logic        b_tap_3_real_carry;
  logic        b_tap_3_imag_carry;

  fde_feedback_term u_b_tap_2 (
    .tap        (tap_2),
    .select     (~select_b_inverted_q),
    .real_value (b_tap_2_real),
    .real_carry (b_tap_2_real_carry),
    .imag_value (b_tap_2_imag),
    .imag_carry (b_tap_2_imag_carry)
  );

  fde_feedback_term u_b_tap_3 (
    .tap        (tap_3),
    .select     (~select_a_inverted_q),
    .real_value (b_tap_3_real),
    .real_carry (b_tap_3_real_carry),
    .imag_value (b_tap_3_imag),
    .imag_carry (b_tap_3_imag_carry)
  );

  logic [19:0] b_next_sum_real;
  logic [19:0] b_next_sum_imag;
  logic [19:0] b_next_carry_real;
  logic [19:0] b_next_carry_imag;

  assign b_next_sum_real = partial_b_real ^ b_tap_2_real ^ b_tap_3_real;
  assign b_next_sum_imag = partial_b_imag ^ b_tap_2_imag ^ b_tap_3_imag;
  assign b_next_carry_real = {((partial_b_real[18:0] & b_tap_2_real[18:0]) | (partial_b_real[18:0] & b_tap_3_real[18:0]) | (b_tap_2_real[18:0] & b_tap_3_real[18:0])), b_tap_2_real_carry};
  assign b_next_carry_imag = {((partial_b_imag[18:0] & b_tap_2_imag[18:0]) | (partial_b_imag[18:0] & b_tap_3_imag[18:0]) | (b_tap_2_imag[18:0] & b_tap_3_imag[18:0])), b_tap_2_imag_carry};

  // Tap 1 over symbol 2k is added for each of its four possible decisions,
  // and the decision of 2k only picks the sign, so the loop holds one sign
  // path instead of two in series.
  logic [3:0] candidate_real;
  logic [3:0] candidate_imag;

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
    localparam logic [1:0] DECISION = 2'(candidate);
    localparam logic [3:0] SELECT = {~DECISION[1], ~DECISION[0], DECISION[0] ^ DECISION[1], ~(DECISION[0] ^ DECISION[1])};
    logic [19:0] tap_real;
    logic [19:0] tap_imag;
    logic        tap_real_carry;
    logic        tap_imag_carry;
    (* keep *) logic [19:0] sum_real;
    (* keep *) logic [19:0] sum_imag;
    (* keep *) logic [19:0] carry_real;
    (* keep *) logic [19:0] carry_imag;
    logic [19:0] total_real;
    logic [19:0] total_imag;

    fde_feedback_term u_tap_1 (
      .tap        (tap_1),
      .select     (SELECT),
      .real_value (tap_real),
      .real_carry (tap_real_carry),
      .imag_value (tap_imag),
      .imag_carry (tap_imag_carry)
    );

    assign sum_real = b_next_sum_real ^ b_next_carry_real ^ tap_real;
    assign sum_imag = b_next_sum_imag ^ b_next_carry_imag ^ tap_imag;
    assign carry_real = {((b_next_sum_real[18:0] & b_next_carry_real[18:0]) | (b_next_sum_real[18:0] & tap_real[18:0]) | (b_next_carry_real[18:0] & tap_real[18:0])), tap_real_carry};
    assign carry_imag = {((b_next_sum_imag[18:0] & b_next_carry_imag[18:0]) | (b_next_sum_imag[18:0] & tap_imag[18:0]) | (b_next_carry_imag[18:0] & tap_imag[18:0])), tap_imag_carry};

    fde_prefix_adder #(.WIDTH(20)) u_real_sign (
      .left     (sum_real),
      .right    (carry_real),
      .carry_in (b_tap_3_real_carry),
      .sum      (total_real)
    );

    fde_prefix_adder #(.WIDTH(20)) u_imag_sign (
      .left     (sum_imag),
      .right    (carry_imag),
      .carry_in (b_tap_3_imag_carry),
      .sum      (total_imag)
    );

    assign candidate_real[candidate] = total_real[19];
    assign candidate_imag[candidate] = total_imag[19];
  end

  logic [1:0] decision_b;

  assign decision_b[0] = candidate_real[decision_a];
  assign decision_b[1] = modulation ? candidate_imag[decision_a] : candidate_real[decision_a];

  assign decision_next = {decision_b, decision_a};

  // loop registers
  logic [3:0] select_a_next;
  logic [3:0] select_b_next;

  assign select_a_next = next_first ? 4'd0 : {~decision_a[1], ~decision_a[0], decision_a[0] ^ decision_a[1], ~(decision_a[0] ^ decision_a[1])};
  assign select_b_next = next_first ? 4'd0 : {~decision_b[1], ~decision_b[0], decision_b[0] ^ decision_b[1], ~(decision_b[0] ^ decision_b[1])};

  always_ff @(posedge clk) begin
    select_a_q <= select_a_next;
    select_b_q <= select_b_next;
    select_a_inverted_q <= ~select_a_next;
    select_b_inverted_q <= ~select_b_next;
  end

  // carry-save sums and decisions for the soft-value stage and older taps
  always_ff @(posedge clk) begin
    decision <= decision_next;
    a_sum_real <= a_next_sum_real;
    a_sum_imag <= a_next_sum_imag;
    a_carry_real <= a_next_carry_real;
    a_carry_imag <= a_next_carry_imag;
    a_carry_in <= {a_tap_2_imag_carry, a_tap_2_real_carry};
    b_sum_real <= b_next_sum_real;
    b_sum_imag <= b_next_sum_imag;
    b_carry_real <= b_next_carry_real;
    b_carry_imag <= b_next_carry_imag;
    b_carry_in <= {b_tap_3_imag_carry, b_tap_3_real_carry};
  end

endmodule

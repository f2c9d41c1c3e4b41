module fde_feedback_soft (
  input  logic        clk,
  input  logic [19:0] a_sum_real,
  input  logic [19:0] a_sum_imag,
  input  logic [19:0] a_carry_real,
  input  logic [19:0] a_carry_imag,
  input  logic [1:0]  a_carry_in,
  input  logic [19:0] b_sum_real,
  input  logic [19:0] b_sum_imag,
  input  logic [19:0] b_carry_real,
  input  logic [19:0] b_carry_imag,
  input  logic [1:0]  b_carry_in,
  input  logic [31:0] tap_1,
  input  logic [3:0]  tap_select,
  output logic [19:0] soft_a_real,
  output logic [19:0] soft_a_imag,
  output logic [19:0] soft_b_real,
  output logic [19:0] soft_b_imag
);

  // tap 1 over the decision of symbol 2k completes symbol 2k+1
  logic [19:0] tap_real;
  logic [19:0] tap_imag;
  logic        tap_real_carry;
  logic        tap_imag_carry;

  fde_feedback_term u_tap_1 (
    .tap        (tap_1),
    .select     (tap_select),
    .real_value (tap_real),
    .real_carry (tap_real_carry),
    .imag_value (tap_imag),
    .imag_carry (tap_imag_carry)
  );

  // One carry-save level for symbol 2k+1, the term's carry in the empty low
  // bit. The rows are kept as nets so that the adders are built as written.
  (* keep *) logic [19:0] b_row_real;
  (* keep *) logic [19:0] b_row_imag;
  (* keep *) logic [19:0] b_majority_real;
  (* keep *) logic [19:0] b_majority_imag;

  assign b_row_real = b_sum_real ^ b_carry_real ^ tap_real;
  assign b_row_imag = b_sum_imag ^ b_carry_imag ^ tap_imag;
  assign b_majority_real = (b_sum_real & b_carry_real) | (b_sum_real & tap_real) | (b_carry_real & tap_real);
  assign b_majority_imag = (b_sum_imag & b_carry_imag) | (b_sum_imag & tap_imag) | (b_carry_imag & tap_imag);

  logic [19:0] total_a_real;
  logic [19:0] total_a_imag;
  logic [19:0] total_b_real;
  logic [19:0] total_b_imag;

  fde_prefix_adder #(.WIDTH(20)) u_a_real (
    .left     (a_sum_real),
    .right    (a_carry_real),
    .carry_in (a_carry_in[0]),
    .sum      (total_a_real)
  );

  fde_prefix_adder #(.WIDTH(20)) u_a_imag (
    .left     (a_sum_imag),
    .right    (a_carry_imag),
    .carry_in (a_carry_in[1]),
    .sum      (total_a_imag)
  );

  fde_prefix_adder #(.WIDTH(20)) u_b_real (
    .left     (b_row_real),
    .right    ({b_majority_real[18:0], tap_real_carry}),
    .carry_in (b_carry_in[0]),
    .sum      (total_b_real)
  );

  fde_prefix_adder #(.WIDTH(20)) u_b_imag (
    .left     (b_row_imag),
    .right    ({b_majority_imag[18:0], tap_imag_carry}),
    .carry_in (b_carry_in[1]),
    .sum      (total_b_imag)
  );

  always_ff @(posedge clk) begin
    soft_a_real <= total_a_real;
    soft_a_imag <= total_a_imag;
    soft_b_real <= total_b_real;
    soft_b_imag <= total_b_imag;
  end

endmodule

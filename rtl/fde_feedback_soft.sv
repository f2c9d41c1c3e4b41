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
  input  logic [1:0]  decision_a,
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
    .select     (4'd1 << decision_a),
    .real_value (tap_real),
    .real_carry (tap_real_carry),
    .imag_value (tap_imag),
    .imag_carry (tap_imag_carry)
  );

  always_ff @(posedge clk) begin
    soft_a_real <= a_sum_real + a_carry_real + 20'(a_carry_in[0]);
    soft_a_imag <= a_sum_imag + a_carry_imag + 20'(a_carry_in[1]);
    soft_b_real <= b_sum_real + b_carry_real + tap_real + 20'(tap_real_carry) + 20'(b_carry_in[0]);
    soft_b_imag <= b_sum_imag + b_carry_imag + tap_imag + 20'(tap_imag_carry) + 20'(b_carry_in[1]);
  end

endmodule

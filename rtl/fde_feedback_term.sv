module fde_feedback_term (
  input  logic [31:0] tap,
  input  logic [1:0]  decision,
  input  logic        enable,
  output logic [19:0] real_value,
  output logic        real_carry,
  output logic [19:0] imag_value,
  output logic        imag_carry
);

  // The negated term is value + carry, so a sign change costs no adder.
  // Decision bit 0 is the real sign and bit 1 the imaginary sign.
  logic [19:0] tap_real;
  logic [19:0] tap_imag;
  logic        select_plus;
  logic        select_minus;
  logic        select_plus_j;
  logic        select_minus_j;

  assign tap_real = {{4{tap[15]}}, tap[15:0]};
  assign tap_imag = {{4{tap[31]}}, tap[31:16]};

  // one-hot decoded decision, all low when disabled
  assign select_plus = enable & ~decision[0] & ~decision[1];
  assign select_plus_j = enable & decision[0] & ~decision[1];
  assign select_minus = enable & decision[0] & decision[1];
  assign select_minus_j = enable & ~decision[0] & decision[1];

  assign real_value = ({20{select_plus}} & ~tap_real)
                    | ({20{select_plus_j}} & tap_imag)
                    | ({20{select_minus}} & tap_real)
                    | ({20{select_minus_j}} & ~tap_imag);
  assign real_carry = enable & ~decision[0];

  assign imag_value = ({20{select_plus}} & ~tap_imag)
                    | ({20{select_plus_j}} & ~tap_real)
                    | ({20{select_minus}} & tap_imag)
                    | ({20{select_minus_j}} & tap_real);
  assign imag_carry = enable & ~decision[1];

endmodule

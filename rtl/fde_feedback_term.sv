module fde_feedback_term (
  input  logic [31:0] tap,
  input  logic [3:0]  select,
  output logic [19:0] real_value,
  output logic        real_carry,
  output logic [19:0] imag_value,
  output logic        imag_carry
);

  // The select is {negate imaginary, negate real, swap, straight} and all
  // low when the term is masked. Straight takes (Tr, Ti) and swap (Ti, Tr).
  // The negated term is value + carry, so a sign change costs no adder.
  logic [19:0] tap_real;
  logic [19:0] tap_imag;

  assign tap_real = {{4{tap[15]}}, tap[15:0]};
  assign tap_imag = {{4{tap[31]}}, tap[31:16]};

  assign real_value = (({20{select[0]}} & tap_real) | ({20{select[1]}} & tap_imag)) ^ {20{select[2]}};
  assign real_carry = select[2];

  assign imag_value = (({20{select[0]}} & tap_imag) | ({20{select[1]}} & tap_real)) ^ {20{select[3]}};
  assign imag_carry = select[3];

endmodule

module fde_feedback_term (
  input  logic [31:0] tap,
  input  logic [3:0]  select,
  output logic [19:0] real_value,
  output logic        real_carry,
  output logic [19:0] imag_value,
  output logic        imag_carry
);

  // The negated term is value + carry, so a sign change costs no adder.
  // The select is one-hot by decision {imag sign, real sign} and all low
  // when the term is masked.
  logic [19:0] tap_real;
  logic [19:0] tap_imag;

  assign tap_real = {{4{tap[15]}}, tap[15:0]};
  assign tap_imag = {{4{tap[31]}}, tap[31:16]};

  assign real_value = ({20{select[0]}} & ~tap_real)
                    | ({20{select[1]}} & tap_imag)
                    | ({20{select[3]}} & tap_real)
                    | ({20{select[2]}} & ~tap_imag);
  assign real_carry = select[0] | select[2];

  assign imag_value = ({20{select[0]}} & ~tap_imag)
                    | ({20{select[1]}} & ~tap_real)
                    | ({20{select[3]}} & tap_imag)
                    | ({20{select[2]}} & tap_real);
  assign imag_carry = select[0] | select[1];

endmodule

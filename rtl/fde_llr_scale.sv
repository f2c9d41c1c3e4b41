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

  // products, registered
  logic signed [35:0] product_q [4];
  logic signed [19:0] soft_value [4];
  logic signed [16:0] scale_signed;

  assign soft_value[0] = soft_a_real;
  assign soft_value[1] = soft_a_imag;
  assign soft_value[2] = soft_b_real;
  assign soft_value[3] = soft_b_imag;
  assign scale_signed = {1'b0, scale};

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic signed [36:0] product;
    assign product = soft_value[index] * scale_signed;

    always_ff @(posedge clk) begin
      product_q[index] <= product[35:0];
    end
  end

  // round half to even at bit 16, then saturate to 8 bits
  logic [7:0] llr [4];

  for (genvar index = 0; index < 4; index++) begin : g_round
    logic signed [19:0] truncated;
    logic               round_up;
    logic signed [20:0] rounded;

    assign truncated = product_q[index][35:16];
    assign round_up = product_q[index][15] & ((|product_q[index][14:0]) | truncated[0]);
    assign rounded = 21'(truncated) + 21'(round_up);

    assign llr[index] = (rounded > 21'sd127) ? 8'h7f : (rounded < -21'sd128) ? 8'h80 : rounded[7:0];
  end

  // the second LLR of a pi/2-BPSK symbol is zero
  assign llr_word = {llr[3] & {8{modulation}}, llr[2], llr[1] & {8{modulation}}, llr[0]};

endmodule

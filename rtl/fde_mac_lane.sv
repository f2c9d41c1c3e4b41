module fde_mac_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic               first,
  input  logic signed [20:0] operand_real,
  input  logic signed [20:0] operand_imag,
  input  logic signed [16:0] cosine,
  input  logic signed [16:0] sine,
  output logic signed [45:0] sum_real,
  output logic signed [45:0] sum_imag
);

  logic signed [37:0] real_cosine;
  logic signed [37:0] imag_sine;
  logic signed [37:0] imag_cosine;
  logic signed [37:0] real_sine;
  logic [1:0]         valid_delay;
  logic [1:0]         first_delay;
  logic signed [45:0] term_real;
  logic signed [45:0] term_imag;

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(17)) u_real_cosine (
    .clk     (clk),
    .a       (operand_real),
    .b       (cosine),
    .product (real_cosine)
  );

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(17)) u_imag_sine (
    .clk     (clk),
    .a       (operand_imag),
    .b       (sine),
    .product (imag_sine)
  );

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(17)) u_imag_cosine (
    .clk     (clk),
    .a       (operand_imag),
    .b       (cosine),
    .product (imag_cosine)
  );

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(17)) u_real_sine (
    .clk     (clk),
    .a       (operand_real),
    .b       (sine),
    .product (real_sine)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= 2'b00;
      first_delay <= 2'b00;
    end else begin
      valid_delay <= {valid_delay[0], valid};
      first_delay <= {first_delay[0], first};
    end
  end

  // operand times conjugate twiddle, W = cosine - j sine
  assign term_real = 46'(real_cosine) + 46'(imag_sine);
  assign term_imag = 46'(imag_cosine) - 46'(real_sine);

  always_ff @(posedge clk) begin
    if (valid_delay[1]) begin
      if (first_delay[1]) begin
        sum_real <= term_real;
        sum_imag <= term_imag;
      end else begin
        sum_real <= sum_real + term_real;
        sum_imag <= sum_imag + term_imag;
      end
    end
  end

endmodule

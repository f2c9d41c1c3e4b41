module fde_mac_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic               first,
  input  logic signed [20:0] operand_real,
  input  logic signed [20:0] operand_imag,
  input  logic signed [21:0] operand_sum,
  input  logic signed [16:0] cosine,
  input  logic signed [17:0] cosine_plus_sine,
  input  logic signed [17:0] cosine_minus_sine,
  output logic [1:0][45:0]   real_rows,
  output logic [1:0][45:0]   imag_rows,
  output logic signed [45:0] sum_real,
  output logic signed [45:0] sum_imag
);

  localparam int CHUNK = 16;

  logic [45:0] common_save;
  logic [45:0] common_carry;
  logic [45:0] imag_save;
  logic [45:0] imag_carry;
  logic [45:0] real_save;
  logic [45:0] real_carry;
  logic        valid_q;
  logic        first_q;
  logic [45:0] real_next [2];
  logic [45:0] imag_next [2];
  logic [47:0] wide_real [2];
  logic [47:0] wide_imag [2];
  logic [47:0] partial_real;
  logic [47:0] partial_imag;
  logic [47:0] increment_real;
  logic [47:0] increment_imag;
  logic [47:0] total_real;
  logic [47:0] total_imag;
  logic [2:0]  carry_real;
  logic [2:0]  carry_imag;
  logic [2:0]  carry_increment_real;
  logic [2:0]  carry_increment_imag;

  // operand times conjugate twiddle W = c - j s from three products, so that
  // real = c (xr + xi) - xi (c - s) and imag = c (xr + xi) - xr (c + s)
  fde_multiplier #(.A_WIDTH(22), .B_WIDTH(17), .WIDTH(46), .CARRY_SAVE(1'b1)) u_common (
    .clk           (clk),
    .a             (operand_sum),
    .b             (cosine),
    .product       (common_save),
    .product_carry (common_carry)
  );

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(18), .WIDTH(46), .CARRY_SAVE(1'b1)) u_imag_part (
    .clk           (clk),
    .a             (operand_imag),
    .b             (cosine_minus_sine),
    .product       (imag_save),
    .product_carry (imag_carry)
  );

  fde_multiplier #(.A_WIDTH(21), .B_WIDTH(18), .WIDTH(46), .CARRY_SAVE(1'b1)) u_real_part (
    .clk           (clk),
    .a             (operand_real),
    .b             (cosine_plus_sine),
    .product       (real_save),
    .product_carry (real_carry)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= valid;
      first_q <= first;
    end
  end

  // the accumulators stay in carry-save form, and the two subtrahend rows' plus ones
  // enter at the free low bits of the first carries
  always_comb begin
    logic [45:0] minus [2][2];
    logic [45:0] base [2][2];
    logic [45:0] majority;
    logic [45:0] save_1;
    logic [45:0] carry_1;
    logic [45:0] save_2;
    logic [45:0] carry_2;
    logic [45:0] save_3;
    logic [45:0] carry_3;
    logic [45:0] next [2][2];
    minus[0][0] = ~imag_save;
    minus[0][1] = ~imag_carry;
    minus[1][0] = ~real_save;
    minus[1][1] = ~real_carry;
    for (int row = 0; row < 2; row++) begin
      base[0][row] = first_q ? 46'd0 : real_rows[row];
      base[1][row] = first_q ? 46'd0 : imag_rows[row];
    end

    for (int part = 0; part < 2; part++) begin
      save_1 = common_save ^ common_carry ^ minus[part][0];
      majority = (common_save & common_carry) | (common_save & minus[part][0]) | (common_carry & minus[part][0]);
      carry_1 = {majority[44:0], 1'b1};
      save_2 = minus[part][1] ^ base[part][0] ^ base[part][1];
      majority = (minus[part][1] & base[part][0]) | (minus[part][1] & base[part][1]) | (base[part][0] & base[part][1]);
      carry_2 = {majority[44:0], 1'b1};
      save_3 = save_1 ^ carry_1 ^ save_2;
      majority = (save_1 & carry_1) | (save_1 & save_2) | (carry_1 & save_2);
      carry_3 = {majority[44:0], 1'b0};
      next[part][0] = save_3 ^ carry_3 ^ carry_2;
      majority = (save_3 & carry_3) | (save_3 & carry_2) | (carry_3 & carry_2);
      next[part][1] = {majority[44:0], 1'b0};
    end

    for (int row = 0; row < 2; row++) begin
      real_next[row] = next[0][row];
      imag_next[row] = next[1][row];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      for (int row = 0; row < 2; row++) begin
        real_rows[row] <= real_next[row];
        imag_rows[row] <= imag_next[row];
      end
    end
  end

  // final sums in two stages, chunk sums with and without a carry first, then a select
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      wide_real[row] = 48'(real_rows[row]);
      wide_imag[row] = 48'(imag_rows[row]);
    end
  end

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < 3; chunk++) begin
      logic [CHUNK-1:0] left;
      logic [CHUNK-1:0] right;
      logic [CHUNK+1:0] raised;
      left = wide_real[0][CHUNK*chunk +: CHUNK];
      right = wide_real[1][CHUNK*chunk +: CHUNK];
      raised = {1'b0, left, 1'b1} + {1'b0, right, 1'b1};
      {carry_real[chunk], partial_real[CHUNK*chunk +: CHUNK]} <= 17'(left) + 17'(right);
      {carry_increment_real[chunk], increment_real[CHUNK*chunk +: CHUNK]} <= raised[CHUNK+1:1];
      left = wide_imag[0][CHUNK*chunk +: CHUNK];
      right = wide_imag[1][CHUNK*chunk +: CHUNK];
      raised = {1'b0, left, 1'b1} + {1'b0, right, 1'b1};
      {carry_imag[chunk], partial_imag[CHUNK*chunk +: CHUNK]} <= 17'(left) + 17'(right);
      {carry_increment_imag[chunk], increment_imag[CHUNK*chunk +: CHUNK]} <= raised[CHUNK+1:1];
    end
  end

  always_ff @(posedge clk) begin
    logic carry_in_real;
    logic carry_in_imag;
    carry_in_real = 1'b0;
    carry_in_imag = 1'b0;
    for (int chunk = 0; chunk < 3; chunk++) begin
      total_real[CHUNK*chunk +: CHUNK] <= carry_in_real ? increment_real[CHUNK*chunk +: CHUNK] :
                                                          partial_real[CHUNK*chunk +: CHUNK];
      total_imag[CHUNK*chunk +: CHUNK] <= carry_in_imag ? increment_imag[CHUNK*chunk +: CHUNK] :
                                                          partial_imag[CHUNK*chunk +: CHUNK];
      carry_in_real = carry_in_real ? carry_increment_real[chunk] : carry_real[chunk];
      carry_in_imag = carry_in_imag ? carry_increment_imag[chunk] : carry_imag[chunk];
    end
  end

  assign sum_real = total_real[45:0];
  assign sum_imag = total_imag[45:0];

endmodule

module fde_prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carry tree, so the sign bit settles in log2(WIDTH) levels
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = left ^ right;
  assign generate_bits[0][0] = (left[0] & right[0]) | (half_sum[0] & carry_in);
  assign generate_bits[0][WIDTH-1:1] = left[WIDTH-1:1] & right[WIDTH-1:1];
  assign propagate_bits[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index]
                                                 | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-SPAN]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule

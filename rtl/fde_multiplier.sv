module fde_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH,
  parameter bit CARRY_SAVE = 1'b0,
  parameter bit SPLIT_SUM = 1'b0
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [WIDTH-1:0]   product,
  output logic [WIDTH-1:0]          product_carry
);

  localparam int ROWS = (B_WIDTH + 1) / 2;
  localparam int TOTAL = ROWS + 2;

  // the rows are summed as unsigned values, and this constant removes their sign offsets
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int row = 0; row < ROWS; row++)
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * row));
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset();

  logic [2*ROWS:0]   digits;
  logic [WIDTH-1:0]  rows [TOTAL];
  logic [WIDTH-1:0]  sum;
  logic [WIDTH-1:0]  carry;
  logic [WIDTH-1:0]  sum_q;
  logic [WIDTH-1:0]  carry_q;
  logic [WIDTH-1:0]  total;

  // radix-4 Booth rows of a, each kept as its unsigned offset form
  assign digits = {(2*ROWS)'(b), 1'b0};

  always_comb begin
    logic [WIDTH-1:0] negative;
    negative = '0;
    for (int row = 0; row < ROWS; row++) begin
      logic [2:0]       triple;
      logic             one;
      logic             two;
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] value;
      triple = digits[2*row +: 3];
      one = triple[0] ^ triple[1];
      two = (triple == 3'b011) || (triple == 3'b100);
      negative[2*row] = triple[2] && !(triple[1] && triple[0]);
      magnitude = one ? {a[A_WIDTH-1], a} : (two ? {a, 1'b0} : '0);
      value = negative[2*row] ? ~magnitude : magnitude;
      rows[row] = WIDTH'({~value[A_WIDTH], value[A_WIDTH-1:0]}) << (2 * row);
    end
    rows[ROWS] = negative;
    rows[ROWS+1] = OFFSET;
  end

  // carry-save tree down to two rows
  always_comb begin
    logic [WIDTH-1:0] work [TOTAL];
    logic [WIDTH-1:0] next [TOTAL];
    int               count;
    int               made;
    for (int row = 0; row < TOTAL; row++)
      work[row] = rows[row];
    count = TOTAL;
    for (int level = 0; level < 8; level++) begin
      made = 0;
      for (int group = 0; group < TOTAL; group++) begin
        if (3 * group + 2 < count) begin
          next[made] = work[3*group] ^ work[3*group+1] ^ work[3*group+2];
          next[made+1] = ((work[3*group] & work[3*group+1]) | (work[3*group] & work[3*group+2]) |
                          (work[3*group+1] & work[3*group+2])) << 1;
          made = made + 2;
        end else if (3 * group < count) begin
          for (int rest = 0; rest < 2; rest++) begin
            if (3 * group + rest < count) begin
              next[made] = work[3*group+rest];
              made = made + 1;
            end
          end
        end
      end
      if (count > 2) begin
        for (int row = 0; row < TOTAL; row++)
          if (row < made)
            work[row] = next[row];
        count = made;
      end
    end
    sum = work[0];
    carry = work[1];
  end

  always_ff @(posedge clk) begin
    sum_q   <= sum;
    carry_q <= carry;
  end

  // with CARRY_SAVE the two rows leave after the first stage, modulo 2^WIDTH
  if (CARRY_SAVE) begin : g_rows
    assign product = sum_q;
    assign product_carry = carry_q;
    assign total = '0;
  end else if (SPLIT_SUM) begin : g_split
    localparam int CHUNK = 16;
    localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

    logic [CHUNK*CHUNKS-1:0] partial;
    logic [CHUNK*CHUNKS-1:0] increment;
    logic [CHUNKS-1:0]       chunk_carry;
    logic [CHUNKS-1:0]       increment_carry;

    // the sum in chunks over two stages, each chunk with and without a carry first, then a
    // select along the chunk carries
    always_ff @(posedge clk) begin
      logic [CHUNK*CHUNKS-1:0] left;
      logic [CHUNK*CHUNKS-1:0] right;
      logic [CHUNK+1:0]        raised;
      left = (CHUNK*CHUNKS)'(sum_q);
      right = (CHUNK*CHUNKS)'(carry_q);
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        {chunk_carry[chunk], partial[CHUNK*chunk +: CHUNK]} <=
          (CHUNK+1)'(left[CHUNK*chunk +: CHUNK]) + (CHUNK+1)'(right[CHUNK*chunk +: CHUNK]);
        raised = {1'b0, left[CHUNK*chunk +: CHUNK], 1'b1} + {1'b0, right[CHUNK*chunk +: CHUNK], 1'b1};
        {increment_carry[chunk], increment[CHUNK*chunk +: CHUNK]} <= raised[CHUNK+1:1];
      end
    end

    always_ff @(posedge clk) begin
      logic                    carry_in;
      logic [CHUNK*CHUNKS-1:0] joined;
      carry_in = 1'b0;
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        joined[CHUNK*chunk +: CHUNK] = carry_in ? increment[CHUNK*chunk +: CHUNK] : partial[CHUNK*chunk +: CHUNK];
        carry_in = carry_in ? increment_carry[chunk] : chunk_carry[chunk];
      end
      product <= joined[WIDTH-1:0];
    end

    assign total = '0;
    assign product_carry = '0;
  end else begin : g_sum
    fde_prefix_adder #(.WIDTH(WIDTH)) u_sum (
      .left     (sum_q),
      .right    (carry_q),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge clk) begin
      product <= total;
    end

    assign product_carry = '0;
  end

endmodule

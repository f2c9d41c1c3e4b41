module fde_feedforward (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        eng_bin_valid,
  input  logic        eng_bin_first,
  input  logic [47:0] eng_bin_data,
  input  logic        eng_prod_ready,
  output logic        eng_bin_ready,
  output logic        eng_prod_valid,
  output logic        eng_prod_first,
  output logic [55:0] eng_prod_data,
  output logic [7:0]  coef_read_address,
  output logic        coef_read_tag,
  input  logic [55:0] coef_read_data,
  output logic        block_start,
  input  logic        start_tag,
  output logic        tag_push,
  output logic        tag_push_value,
  input  logic        tag_pop
);

  localparam int WIDTH = 27;
  localparam int ROWS = 13;
  localparam int RESERVED_BLOCKS = 4;

  // booth sign-extension constants of twelve rows, two per product term
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(1365 << 15));

  typedef logic [WIDTH-1:0] word_t;

  function automatic logic [2*WIDTH-1:0] add3(word_t a, word_t b, word_t c);
    word_t sum;
    word_t carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // radix-4 booth rows of multiplier times multiplicand, negated on request
  // The negate bit of each row is folded into a free position of the next row,
  // and the last one is returned in the top bit for the constant row.
  function automatic logic [6*WIDTH:0] booth_rows(
    logic [11:0] multiplier,
    logic [13:0] multiplicand,
    logic        negate
  );
    logic [12:0]        extended;
    logic [14:0]        single;
    logic [14:0]        double;
    logic [2:0]         triplet;
    logic               one;
    logic               two;
    logic               negative;
    logic               previous_negative;
    logic [14:0]        selected;
    word_t              row;
    logic [6*WIDTH-1:0] rows;

    extended = {multiplier, 1'b0};
    single = {multiplicand[13], multiplicand};
    double = {multiplicand, 1'b0};
    previous_negative = 1'b0;
    rows = '0;
    for (int index = 0; index < 6; index++) begin
      triplet = extended[2*index +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b011) | (triplet == 3'b100);
      negative = triplet[2] ^ negate;
      selected = (({15{one}} & single) | ({15{two}} & double)) ^ {15{negative}};
      row = '0;
      row[2*index +: 15] = {~selected[14], selected[13:0]};
      if (index > 0)
        row[2*index-2] = previous_negative;
      rows[index*WIDTH +: WIDTH] = row;
      previous_negative = negative;
    end
    return {previous_negative, rows};
  endfunction

  // two products and the rounding constant, reduced to three carry-save rows
  function automatic logic [3*WIDTH-1:0] multiply_add(
    logic [11:0] first_bin,
    logic [13:0] first_coefficient,
    logic [11:0] second_bin,
    logic [13:0] second_coefficient,
    logic        negate_second
  );
    logic [6*WIDTH:0]   first_rows;
    logic [6*WIDTH:0]   second_rows;
    logic [1:0]         last_negative;
    logic [2*WIDTH-1:0] level1 [4];
    logic [2*WIDTH-1:0] level2 [3];
    logic [2*WIDTH-1:0] level3 [2];
    logic [2*WIDTH-1:0] level4;
    word_t              row [ROWS];

    first_rows = booth_rows(first_bin, first_coefficient, 1'b0);
    second_rows = booth_rows(second_bin, second_coefficient, negate_second);
    last_negative = {1'b0, first_rows[6*WIDTH]} + {1'b0, second_rows[6*WIDTH]} + 2'd1;
    for (int index = 0; index < 6; index++) begin
      row[index] = first_rows[index*WIDTH +: WIDTH];
      row[6+index] = second_rows[index*WIDTH +: WIDTH];
    end
    row[12] = SIGN_CONSTANT | (word_t'(last_negative) << 10);

    // wallace reduction, 13 rows to 3
    for (int index = 0; index < 4; index++)
      level1[index] = add3(row[3*index], row[3*index+1], row[3*index+2]);
    level2[0] = add3(level1[0][WIDTH-1:0], level1[0][2*WIDTH-1:WIDTH], level1[1][WIDTH-1:0]);
    level2[1] = add3(level1[1][2*WIDTH-1:WIDTH], level1[2][WIDTH-1:0], level1[2][2*WIDTH-1:WIDTH]);
    level2[2] = add3(level1[3][WIDTH-1:0], level1[3][2*WIDTH-1:WIDTH], row[12]);
    level3[0] = add3(level2[0][WIDTH-1:0], level2[0][2*WIDTH-1:WIDTH], level2[1][WIDTH-1:0]);
    level3[1] = add3(level2[1][2*WIDTH-1:WIDTH], level2[2][WIDTH-1:0], level2[2][2*WIDTH-1:WIDTH]);
    level4 = add3(level3[0][WIDTH-1:0], level3[0][2*WIDTH-1:WIDTH], level3[1][WIDTH-1:0]);
    return {level3[1][2*WIDTH-1:WIDTH], level4};
  endfunction

  // rounding and saturation of the final sum
  // The rows already carry the rounding constant 2^10, so a tie leaves the low
  // eleven bits of the sum at zero and only the even result remains to be forced.
  function automatic logic [13:0] round_saturate(word_t total);
    logic [15:0] rounded;

    rounded = total[WIDTH-1:11];
    if (total[10:0] == 11'd0)
      rounded[0] = 1'b0;
    if (rounded[15:13] == 3'b000 || rounded[15:13] == 3'b111)
      return rounded[13:0];
    else if (rounded[15])
      return 14'h2000;
    else
      return 14'h1fff;
  endfunction

  logic prod_ready_q;
  logic head_valid;
  logic advance;

  assign advance = prod_ready_q | ~head_valid | reset;

  // stage clocks
  logic input_clk;
  logic coefficient_clk;
  logic multiply_clk;
  logic round_clk;

  fde_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  fde_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  fde_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  fde_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // block admission
  logic       expect_first;
  logic [7:0] pair_count;
  logic [7:0] pair_index;
  logic       admit;
  logic       expect_first_next;
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic       block_tag;
  logic       head_valid_next;

  assign pair_index = eng_bin_first ? 8'd0 : pair_count;
  assign admit = eng_bin_valid & eng_bin_ready & (eng_bin_first | ~expect_first);
  assign expect_first_next = admit ? (pair_index == 8'd255) : expect_first;
  assign reserved_next = reserved + {2'b00, block_start} - {2'b00, tag_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      pair_count <= 8'd0;
      block_start <= 1'b0;
      block_tag <= 1'b0;
      reserved <= 3'd0;
      prod_ready_q <= 1'b0;
      eng_bin_ready <= 1'b0;
    end else begin
      expect_first <= expect_first_next;
      if (admit)
        pair_count <= pair_index + 8'd1;
      block_start <= admit & eng_bin_first;
      if (block_start)
        block_tag <= start_tag;
      reserved <= reserved_next;
      prod_ready_q <= eng_prod_ready;
      eng_bin_ready <= (eng_prod_ready | ~head_valid_next)
                     & ~(expect_first_next & (reserved_next >= 3'(RESERVED_BLOCKS)));
    end
  end

  // input stage, registered at the pins
  logic        input_valid;
  logic        input_first;
  logic [7:0]  input_address;
  logic [47:0] input_data;
  logic        input_tag;

  always_ff @(posedge input_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_address <= 8'd0;
    end else begin
      input_valid <= admit;
      input_first <= eng_bin_first;
      input_address <= pair_index;
    end
  end

  always_ff @(posedge input_clk)
    input_data <= eng_bin_data;

  assign input_tag = block_start ? start_tag : block_tag;

  // read stage, the bank samples the address at the end of the input stage
  logic        read_valid;
  logic        read_first;
  logic        read_tag;
  logic [7:0]  read_address;
  logic [47:0] read_data;

  always_ff @(posedge input_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_tag <= 1'b0;
      read_address <= 8'd0;
    end else begin
      read_valid <= input_valid;
      read_first <= input_first;
      read_tag <= input_tag;
      read_address <= input_address;
    end
  end

  always_ff @(posedge input_clk)
    read_data <= input_data;

  // The bank clock is never gated, so a frozen cycle presents the word in
  // flight again to keep it on the read data.
  assign coef_read_address = advance ? input_address : read_address;
  assign coef_read_tag = advance ? input_tag : read_tag;

  // coefficient stage
  logic        coefficient_valid;
  logic        coefficient_first;
  logic        coefficient_tag;
  logic [47:0] coefficient_bins;
  logic [55:0] coefficient_word;

  always_ff @(posedge coefficient_clk) begin
    if (reset) begin
      coefficient_valid <= 1'b0;
      coefficient_first <= 1'b0;
      coefficient_tag <= 1'b0;
    end else begin
      coefficient_valid <= read_valid;
      coefficient_first <= read_first;
      coefficient_tag <= read_tag;
    end
  end

  always_ff @(posedge coefficient_clk) begin
    coefficient_bins <= read_data;
    coefficient_word <= coef_read_data;
  end

  // partial products to three carry-save rows
  logic [3*WIDTH-1:0] multiply_next [4];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      multiply_next[2*index] = multiply_add(
        coefficient_bins[24*index +: 12], coefficient_word[28*index +: 14],
        coefficient_bins[24*index+12 +: 12], coefficient_word[28*index+14 +: 14], 1'b1);
      multiply_next[2*index+1] = multiply_add(
        coefficient_bins[24*index +: 12], coefficient_word[28*index+14 +: 14],
        coefficient_bins[24*index+12 +: 12], coefficient_word[28*index +: 14], 1'b0);
    end
  end

  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_tag;
  logic [3*WIDTH-1:0] multiply_terms [4];

  always_ff @(posedge multiply_clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_tag <= 1'b0;
    end else begin
      multiply_valid <= coefficient_valid;
      multiply_first <= coefficient_first;
      multiply_tag <= coefficient_tag;
    end
  end

  always_ff @(posedge multiply_clk)
    for (int index = 0; index < 4; index++)
      multiply_terms[index] <= multiply_next[index];

  // final add, rounding and saturation
  logic        round_valid;
  logic        round_first;
  logic        round_tag;
  logic [55:0] round_data;

  always_ff @(posedge round_clk) begin
    if (reset) begin
      round_valid <= 1'b0;
      round_first <= 1'b0;
      round_tag <= 1'b0;
    end else begin
      round_valid <= multiply_valid;
      round_first <= multiply_first;
      round_tag <= multiply_tag;
    end
  end

  // three rows to two, then a prefix adder, so the sum settles in log depth
  word_t round_total [4];

  for (genvar index = 0; index < 4; index++) begin : g_round
    logic [2*WIDTH-1:0] rows;

    assign rows = add3(multiply_terms[index][0 +: WIDTH], multiply_terms[index][WIDTH +: WIDTH],
                       multiply_terms[index][2*WIDTH +: WIDTH]);

    fde_prefix_adder #(.WIDTH(WIDTH)) u_adder (
      .left     (rows[WIDTH-1:0]),
      .right    (rows[2*WIDTH-1:WIDTH]),
      .carry_in (1'b0),
      .sum      (round_total[index])
    );
  end

  always_ff @(posedge round_clk)
    for (int index = 0; index < 4; index++)
      round_data[14*index +: 14] <= round_saturate(round_total[index]);

  // output skid buffer, the head drives the pins
  logic        push;
  logic        pop;
  logic        head_load;
  logic        skid_load;
  logic        head_tag;
  logic        skid_valid;
  logic        skid_first;
  logic        skid_tag;
  logic [55:0] skid_data;
  logic        head_clk;
  logic        skid_clk;
  logic        skid_valid_next;

  // The head must move on in the cycle after a transfer, so the pop takes
  // eng_prod_ready from the pin, while the stages see only prod_ready_q.
  assign push = advance & round_valid;
  assign pop = head_valid & eng_prod_ready;
  assign head_load = (~head_valid | pop) & (skid_valid | push);
  assign skid_load = push & head_valid & (~pop | skid_valid);
  assign head_valid_next = head_valid ? (~pop | skid_valid | push) : push;
  assign skid_valid_next = head_valid & (pop ? (skid_valid & push) : (skid_valid | push));

  fde_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  fde_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      tag_push <= 1'b0;
      tag_push_value <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      tag_push <= pop & eng_prod_first;
      tag_push_value <= head_tag;
    end
  end

  always_ff @(posedge head_clk) begin
    if (reset) begin
      eng_prod_first <= 1'b0;
      head_tag <= 1'b0;
    end else if (skid_valid) begin
      eng_prod_first <= skid_first;
      head_tag <= skid_tag;
    end else begin
      eng_prod_first <= round_first;
      head_tag <= round_tag;
    end
  end

  always_ff @(posedge head_clk)
    eng_prod_data <= skid_valid ? skid_data : round_data;

  always_ff @(posedge skid_clk) begin
    skid_first <= round_first;
    skid_tag <= round_tag;
    skid_data <= round_data;
  end

  assign eng_prod_valid = head_valid;

endmodule

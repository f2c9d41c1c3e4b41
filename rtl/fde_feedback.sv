module fde_feedback (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [7:0]   read_pair,
  input  logic         read_tag,
  input  logic [63:0]  read_data,
  output logic         advance,
  input  logic         dec_ready,
  output logic         dec_valid,
  output logic         dec_first,
  output logic [31:0]  dec_llr,
  input  logic         tapset_valid,
  input  logic         tapset_target,
  input  logic [255:0] tapset_taps,
  input  logic [255:0] tapset_share,
  input  logic [15:0]  tapset_scale,
  input  logic         tapset_modulation,
  output logic         block_done,
  output logic         block_done_tag
);

  // stall register at the decoder pin
  logic dec_ready_q;
  logic output_empty;

  always_ff @(posedge clk) begin
    dec_ready_q <= dec_ready;
  end

  assign advance = dec_ready_q | output_empty | reset;

  // tap-set input register
  logic         tapset_load_q;
  logic         tapset_target_q;
  logic [255:0] tapset_taps_q;
  logic [255:0] tapset_share_q;
  logic [15:0]  tapset_scale_q;
  logic         tapset_modulation_q;
  logic         tapset_input_clk;

  fde_clock_gate u_gate_tapset_input (
    .clk         (clk),
    .enable      (tapset_valid),
    .test_enable (scan_en),
    .gated_clk   (tapset_input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      tapset_load_q <= 1'b0;
    end else begin
      tapset_load_q <= tapset_valid;
    end
  end

  always_ff @(posedge tapset_input_clk) begin
    tapset_target_q <= tapset_target;
    tapset_taps_q <= tapset_taps;
    tapset_share_q <= tapset_share;
    tapset_scale_q <= tapset_scale;
    tapset_modulation_q <= tapset_modulation;
  end

  // Two tap sets. A set never loaded since reset reads as the default set
  // (zero taps and share, scale 256, BPSK) through its written flag, which
  // sits behind the set's own clock gate like the rest of the set.
  logic [1:0]   set_written;
  logic [255:0] set_taps [2];
  logic [255:0] set_share [2];
  logic [15:0]  set_scale [2];
  logic         set_modulation [2];

  for (genvar tag = 0; tag < 2; tag++) begin : g_set
    logic         load;
    logic         set_clk;
    logic         written_q;
    logic [255:0] taps_q;
    logic [255:0] share_q;
    logic [15:0]  scale_q;
    logic         modulation_q;

    assign load = tapset_load_q & (tapset_target_q == tag);

    fde_clock_gate u_gate_set (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (reset) begin
        written_q <= 1'b0;
      end else begin
        written_q <= 1'b1;
      end
      taps_q <= tapset_taps_q;
      share_q <= tapset_share_q;
      scale_q <= tapset_scale_q;
      modulation_q <= tapset_modulation_q;
    end

    assign set_written[tag] = written_q;
    assign set_taps[tag] = taps_q;
    assign set_share[tag] = share_q;
    assign set_scale[tag] = scale_q;
    assign set_modulation[tag] = modulation_q;
  end

  // stage clocks, held by the stall
  logic capture_clk;
  logic presum_clk;
  logic partial_clk;
  logic loop_clk;
  logic soft_clk;
  logic product_clk;

  fde_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  fde_clock_gate u_gate_presum (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (presum_clk)
  );

  fde_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  fde_clock_gate u_gate_loop (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  fde_clock_gate u_gate_soft (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (soft_clk)
  );

  fde_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Each stage reads its own pair's set through a registered one-hot set
  // select, all low for a set never loaded.
  logic [1:0] read_use;

  assign read_use = {read_tag & set_written[1], ~read_tag & set_written[0]};

  // capture stage
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [7:0]  capture_pair;
  logic        capture_tag;
  logic [1:0]  capture_use;
  logic [63:0] capture_data;

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_first <= read_first;
      capture_last <= read_last;
    end
    capture_pair <= read_pair;
    capture_tag <= read_tag;
    capture_use <= read_use;
    capture_data <= read_data;
  end

  // Term selects, one register per term and lag, each masked at D for
  // the first pairs of a block. Terms that share a decision take opposite
  // polarities so that synthesis keeps both copies and no decision bit
  // drives more than one term.
  function automatic logic [3:0] term_select(input logic [1:0] symbol_decision, input logic enable);
    logic swap;
    swap = symbol_decision[0] ^ symbol_decision[1];
    return enable ? {~symbol_decision[1], ~symbol_decision[0], swap, ~swap} : 4'd0;
  endfunction

  logic [3:0] decision_next;
  logic [3:0] decision;
  logic [3:0] lag_3_select_a_q;
  logic [3:0] lag_3_select_b_q;
  logic [3:0] lag_3_select_a_inverted_q;
  logic [3:0] lag_3_select_b_inverted_q;
  logic [3:0] lag_4_select_a_q;
  logic [3:0] lag_4_select_b_q;
  logic [3:0] lag_4_select_b_inverted_q;

  always_ff @(posedge capture_clk) begin
    lag_3_select_a_q <= term_select(decision_next[1:0], read_pair >= 8'd3);
    lag_3_select_b_q <= term_select(decision_next[3:2], read_pair >= 8'd3);
    lag_3_select_a_inverted_q <= ~term_select(decision_next[1:0], read_pair >= 8'd3);
    lag_3_select_b_inverted_q <= ~term_select(decision_next[3:2], read_pair >= 8'd3);
    lag_4_select_a_q <= term_select(decision[1:0], read_pair >= 8'd4);
    lag_4_select_b_q <= term_select(decision[3:2], read_pair >= 8'd4);
    lag_4_select_b_inverted_q <= ~term_select(decision[3:2], read_pair >= 8'd4);
  end

  logic [3:0] lag_2_select_a_q;
  logic [3:0] lag_2_select_b_q;
  logic [3:0] lag_2_select_a_inverted_q;
  logic [3:0] lag_2_select_b_inverted_q;

  always_ff @(posedge presum_clk) begin
    lag_2_select_a_q <= term_select(decision_next[1:0], capture_pair >= 8'd2);
    lag_2_select_b_q <= term_select(decision_next[3:2], capture_pair >= 8'd2);
    lag_2_select_a_inverted_q <= ~term_select(decision_next[1:0], capture_pair >= 8'd2);
    lag_2_select_b_inverted_q <= ~term_select(decision_next[3:2], capture_pair >= 8'd2);
  end

  logic [3:0] soft_select_q;

  always_ff @(posedge loop_clk) begin
    soft_select_q <= term_select(decision_next[1:0], 1'b1);
  end

  // partial sum over pairs k-3 and k-4, with derotation and share
  logic [255:0] capture_taps;
  logic [255:0] capture_share;
  logic         capture_modulation;
  logic [1:0][19:0] presum_a_sum;
  logic [1:0][19:0] presum_a_carry;
  logic [1:0][19:0] presum_b_sum;
  logic [1:0][19:0] presum_b_carry;
  logic [6:0][3:0] older_select;

  assign capture_taps = ({256{capture_use[0]}} & set_taps[0]) | ({256{capture_use[1]}} & set_taps[1]);
  assign capture_share = ({256{capture_use[0]}} & set_share[0]) | ({256{capture_use[1]}} & set_share[1]);
  assign capture_modulation = (capture_use[0] & set_modulation[0]) | (capture_use[1] & set_modulation[1]);
  assign older_select = {~lag_4_select_b_inverted_q, ~lag_3_select_a_inverted_q, ~lag_3_select_b_inverted_q,
                         lag_4_select_a_q, lag_4_select_b_q, lag_3_select_a_q, lag_3_select_b_q};

  fde_feedback_partial u_partial (
    .samples        (capture_data),
    .pair           (capture_pair),
    .taps           (capture_taps),
    .share          (capture_share),
    .select         (older_select),
    .a_sum_real     (presum_a_sum[0]),
    .a_sum_imag     (presum_a_sum[1]),
    .a_carry_real   (presum_a_carry[0]),
    .a_carry_imag   (presum_a_carry[1]),
    .b_sum_real     (presum_b_sum[0]),
    .b_sum_imag     (presum_b_sum[1]),
    .b_carry_real   (presum_b_carry[0]),
    .b_carry_imag   (presum_b_carry[1])
  );

  logic        presum_valid;
  logic        presum_first;
  logic        presum_last;
  logic        presum_tag;
  logic [1:0]  presum_use;
  logic        presum_modulation;
  logic [1:0][19:0] presum_a_sum_q;
  logic [1:0][19:0] presum_a_carry_q;
  logic [1:0][19:0] presum_b_sum_q;
  logic [1:0][19:0] presum_b_carry_q;

  always_ff @(posedge presum_clk) begin
    if (reset) begin
      presum_valid <= 1'b0;
      presum_first <= 1'b0;
      presum_last <= 1'b0;
    end else begin
      presum_valid <= capture_valid;
      presum_first <= capture_first;
      presum_last <= capture_last;
    end
    presum_tag <= capture_tag;
    presum_use <= capture_use;
    presum_modulation <= capture_modulation;
    presum_a_sum_q <= presum_a_sum;
    presum_a_carry_q <= presum_a_carry;
    presum_b_sum_q <= presum_b_sum;
    presum_b_carry_q <= presum_b_carry;
  end

  // Taps over pair k-2 (taps 3 and 4 for symbol 2k, 4 and 5 for 2k+1). The
  // taps of this stage and the next two are registered with their pair, so
  // no set select fans out into the loop.
  logic [31:0] presum_tap_3;
  logic [31:0] presum_tap_4;
  logic [31:0] presum_tap_5;

  always_ff @(posedge presum_clk) begin
    presum_tap_3 <= capture_taps[95:64];
    presum_tap_4 <= capture_taps[127:96];
    presum_tap_5 <= capture_taps[159:128];
  end

  logic [19:0] recent_real [4];
  logic [19:0] recent_imag [4];
  logic [3:0]  recent_real_carry;
  logic [3:0]  recent_imag_carry;

  fde_feedback_term u_a_tap_3 (
    .tap        (presum_tap_3),
    .select     (lag_2_select_b_q),
    .real_value (recent_real[0]),
    .real_carry (recent_real_carry[0]),
    .imag_value (recent_imag[0]),
    .imag_carry (recent_imag_carry[0])
  );

  fde_feedback_term u_a_tap_4 (
    .tap        (presum_tap_4),
    .select     (lag_2_select_a_q),
    .real_value (recent_real[1]),
    .real_carry (recent_real_carry[1]),
    .imag_value (recent_imag[1]),
    .imag_carry (recent_imag_carry[1])
  );

  fde_feedback_term u_b_tap_4 (
    .tap        (presum_tap_4),
    .select     (~lag_2_select_b_inverted_q),
    .real_value (recent_real[2]),
    .real_carry (recent_real_carry[2]),
    .imag_value (recent_imag[2]),
    .imag_carry (recent_imag_carry[2])
  );

  fde_feedback_term u_b_tap_5 (
    .tap        (presum_tap_5),
    .select     (~lag_2_select_a_inverted_q),
    .real_value (recent_real[3]),
    .real_carry (recent_real_carry[3]),
    .imag_value (recent_imag[3]),
    .imag_carry (recent_imag_carry[3])
  );

  // Two carry-save levels, each carry row taking one term's carry in its
  // empty low bit, then the carry-propagate adder. The adder's input rows
  // are kept as nets so that synthesis builds it as written.
  function automatic logic [39:0] compress(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z, input logic carry_in);
    logic [19:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[18:0], carry_in, x ^ y ^ z};
  endfunction

  logic [19:0] partial_sum [4];

  for (genvar part = 0; part < 4; part++) begin : g_recent
    logic [19:0] sum_row;
    logic [19:0] carry_row;
    logic [19:0] first_term;
    logic [19:0] second_term;
    logic        first_carry;
    logic        second_carry;
    logic [39:0] level_1;
    (* keep *) logic [39:0] level_2;

    if (part == 0) begin : g_a_real
      assign {sum_row, carry_row} = {presum_a_sum_q[0], presum_a_carry_q[0]};
      assign {first_term, second_term} = {recent_real[0], recent_real[1]};
      assign {first_carry, second_carry} = {recent_real_carry[0], recent_real_carry[1]};
    end else if (part == 1) begin : g_a_imag
      assign {sum_row, carry_row} = {presum_a_sum_q[1], presum_a_carry_q[1]};
      assign {first_term, second_term} = {recent_imag[0], recent_imag[1]};
      assign {first_carry, second_carry} = {recent_imag_carry[0], recent_imag_carry[1]};
    end else if (part == 2) begin : g_b_real
      assign {sum_row, carry_row} = {presum_b_sum_q[0], presum_b_carry_q[0]};
      assign {first_term, second_term} = {recent_real[2], recent_real[3]};
      assign {first_carry, second_carry} = {recent_real_carry[2], recent_real_carry[3]};
    end else begin : g_b_imag
      assign {sum_row, carry_row} = {presum_b_sum_q[1], presum_b_carry_q[1]};
      assign {first_term, second_term} = {recent_imag[2], recent_imag[3]};
      assign {first_carry, second_carry} = {recent_imag_carry[2], recent_imag_carry[3]};
    end

    assign level_1 = compress(sum_row, carry_row, first_term, first_carry);
    assign level_2 = compress(level_1[19:0], level_1[39:20], second_term, second_carry);

    fde_prefix_adder #(.WIDTH(20)) u_adder (
      .left     (level_2[19:0]),
      .right    (level_2[39:20]),
      .carry_in (1'b0),
      .sum      (partial_sum[part])
    );
  end

  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic        partial_tag;
  logic [1:0]  partial_use;
  logic        partial_modulation;
  logic [19:0] partial_a_real_q;
  logic [19:0] partial_a_imag_q;
  logic [19:0] partial_b_real_q;
  logic [19:0] partial_b_imag_q;

  always_ff @(posedge partial_clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= presum_valid;
      partial_first <= presum_first;
      partial_last <= presum_last;
    end
    partial_tag <= presum_tag;
    partial_use <= presum_use;
    partial_modulation <= presum_modulation;
    partial_a_real_q <= partial_sum[0];
    partial_a_imag_q <= partial_sum[1];
    partial_b_real_q <= partial_sum[2];
    partial_b_imag_q <= partial_sum[3];
  end

  // loop stage
  logic [31:0] partial_tap_1;
  logic [31:0] partial_tap_2;
  logic [31:0] partial_tap_3;
  logic [19:0] loop_a_sum_real;
  logic [19:0] loop_a_sum_imag;
  logic [19:0] loop_a_carry_real;
  logic [19:0] loop_a_carry_imag;
  logic [1:0]  loop_a_carry_in;
  logic [19:0] loop_b_sum_real;
  logic [19:0] loop_b_sum_imag;
  logic [19:0] loop_b_carry_real;
  logic [19:0] loop_b_carry_imag;
  logic [1:0]  loop_b_carry_in;

  always_ff @(posedge partial_clk) begin
    partial_tap_1 <= ({32{presum_use[0]}} & set_taps[0][31:0]) | ({32{presum_use[1]}} & set_taps[1][31:0]);
    partial_tap_2 <= ({32{presum_use[0]}} & set_taps[0][63:32]) | ({32{presum_use[1]}} & set_taps[1][63:32]);
    partial_tap_3 <= presum_tap_3;
  end

  fde_feedback_loop u_loop (
    .clk            (loop_clk),
    .next_first     (presum_first),
    .modulation     (partial_modulation),
    .partial_a_real (partial_a_real_q),
    .partial_a_imag (partial_a_imag_q),
    .partial_b_real (partial_b_real_q),
    .partial_b_imag (partial_b_imag_q),
    .tap_1          (partial_tap_1),
    .tap_2          (partial_tap_2),
    .tap_3          (partial_tap_3),
    .a_sum_real     (loop_a_sum_real),
    .a_sum_imag     (loop_a_sum_imag),
    .a_carry_real   (loop_a_carry_real),
    .a_carry_imag   (loop_a_carry_imag),
    .a_carry_in     (loop_a_carry_in),
    .b_sum_real     (loop_b_sum_real),
    .b_sum_imag     (loop_b_sum_imag),
    .b_carry_real   (loop_b_carry_real),
    .b_carry_imag   (loop_b_carry_imag),
    .b_carry_in     (loop_b_carry_in),
    .decision_next  (decision_next),
    .decision       (decision)
  );

  logic       loop_valid;
  logic       loop_first;
  logic       loop_last;
  logic       loop_tag;
  logic [1:0] loop_use;
  logic       loop_modulation;

  always_ff @(posedge loop_clk) begin
    if (reset) begin
      loop_valid <= 1'b0;
      loop_first <= 1'b0;
      loop_last <= 1'b0;
    end else begin
      loop_valid <= partial_valid;
      loop_first <= partial_first;
      loop_last <= partial_last;
    end
    loop_tag <= partial_tag;
    loop_use <= partial_use;
    loop_modulation <= partial_modulation;
  end

  // soft-value stage
  logic [31:0] loop_tap_1;
  logic [19:0] soft_a_real;
  logic [19:0] soft_a_imag;
  logic [19:0] soft_b_real;
  logic [19:0] soft_b_imag;

  always_ff @(posedge loop_clk) begin
    loop_tap_1 <= partial_tap_1;
  end

  fde_feedback_soft u_soft (
    .clk          (soft_clk),
    .a_sum_real   (loop_a_sum_real),
    .a_sum_imag   (loop_a_sum_imag),
    .a_carry_real (loop_a_carry_real),
    .a_carry_imag (loop_a_carry_imag),
    .a_carry_in   (loop_a_carry_in),
    .b_sum_real   (loop_b_sum_real),
    .b_sum_imag   (loop_b_sum_imag),
    .b_carry_real (loop_b_carry_real),
    .b_carry_imag (loop_b_carry_imag),
    .b_carry_in   (loop_b_carry_in),
    .tap_1        (loop_tap_1),
    .tap_select   (soft_select_q),
    .soft_a_real  (soft_a_real),
    .soft_a_imag  (soft_a_imag),
    .soft_b_real  (soft_b_real),
    .soft_b_imag  (soft_b_imag)
  );

  logic       soft_valid;
  logic       soft_first;
  logic       soft_last;
  logic       soft_tag;
  logic [1:0] soft_use;
  logic       soft_modulation;

  always_ff @(posedge soft_clk) begin
    if (reset) begin
      soft_valid <= 1'b0;
      soft_first <= 1'b0;
      soft_last <= 1'b0;
    end else begin
      soft_valid <= loop_valid;
      soft_first <= loop_first;
      soft_last <= loop_last;
    end
    soft_tag <= loop_tag;
    soft_use <= loop_use;
    soft_modulation <= loop_modulation;
  end

  // LLR products over two stages, the second ending in the skid buffer
  logic [15:0] soft_scale;
  logic        llr_valid;
  logic        llr_first;
  logic        llr_last;
  logic        llr_tag;
  logic        llr_modulation;
  logic [31:0] llr_word;

  assign soft_scale = ({16{soft_use[0]}} & set_scale[0])
                    | ({16{soft_use[1]}} & set_scale[1])
                    | ((soft_use == 2'b00) ? 16'd256 : 16'd0);

  fde_llr_scale u_llr_scale (
    .clk         (product_clk),
    .soft_a_real (soft_a_real),
    .soft_a_imag (soft_a_imag),
    .soft_b_real (soft_b_real),
    .soft_b_imag (soft_b_imag),
    .scale       (soft_scale),
    .modulation  (llr_modulation),
    .llr_word    (llr_word)
  );

  always_ff @(posedge product_clk) begin
    if (reset) begin
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      llr_valid <= soft_valid;
      llr_first <= soft_first;
      llr_last <= soft_last;
    end
    llr_tag <= soft_tag;
    llr_modulation <= soft_modulation;
  end

  // output skid buffer and decoder registers
  fde_skid_buffer #(.WIDTH(33)) u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (advance & llr_valid),
    .push_data ({llr_first, llr_word}),
    .ready     (dec_ready),
    .out_valid (dec_valid),
    .out_data  ({dec_first, dec_llr}),
    .empty     (output_empty)
  );

  // a block is done when its last pair, or the marker of a dropped block, leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      block_done <= 1'b0;
    end else begin
      block_done <= advance & llr_last;
    end
    block_done_tag <= llr_tag;
  end

endmodule

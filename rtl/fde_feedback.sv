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
  // (zero taps and share, scale 256, BPSK) through its written flag.
  logic [1:0]   set_written;
  logic [255:0] set_taps [2];
  logic [255:0] set_share [2];
  logic [15:0]  set_scale [2];
  logic         set_modulation [2];

  for (genvar tag = 0; tag < 2; tag++) begin : g_set
    logic         load;
    logic         set_clk;
    logic [255:0] taps_q;
    logic [255:0] share_q;
    logic [15:0]  scale_q;
    logic         modulation_q;

    assign load = tapset_load_q & (tapset_target_q == tag);

    fde_clock_gate u_gate_set (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        set_written[tag] <= 1'b0;
      end else if (load) begin
        set_written[tag] <= 1'b1;
      end
    end

    always_ff @(posedge set_clk) begin
      taps_q <= tapset_taps_q;
      share_q <= tapset_share_q;
      scale_q <= tapset_scale_q;
      modulation_q <= tapset_modulation_q;
    end

    assign set_taps[tag] = taps_q;
    assign set_share[tag] = share_q;
    assign set_scale[tag] = scale_q;
    assign set_modulation[tag] = modulation_q;
  end

  // stage clocks, held by the stall
  logic capture_clk;
  logic partial_clk;
  logic loop_clk;
  logic soft_clk;
  logic scale_clk;

  fde_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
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

  fde_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // capture stage
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [7:0]  capture_pair;
  logic        capture_tag;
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
    capture_data <= read_data;
  end

  // partial-sum stage
  logic [255:0] capture_taps;
  logic [255:0] capture_share;
  logic [19:0]  partial_a_real;
  logic [19:0]  partial_a_imag;
  logic [19:0]  partial_b_real;
  logic [19:0]  partial_b_imag;
  logic [3:0]   history_0;
  logic [3:0]   history_1;
  logic [3:0]   history_2;

  // the capture stage reads its own pair's set
  logic capture_select_0;
  logic capture_select_1;
  logic capture_modulation;

  assign capture_select_0 = ~capture_tag & set_written[0];
  assign capture_select_1 = capture_tag & set_written[1];
  assign capture_taps = ({256{capture_select_0}} & set_taps[0]) | ({256{capture_select_1}} & set_taps[1]);
  assign capture_share = ({256{capture_select_0}} & set_share[0]) | ({256{capture_select_1}} & set_share[1]);
  assign capture_modulation = (capture_select_0 & set_modulation[0]) | (capture_select_1 & set_modulation[1]);

  fde_feedback_partial u_partial (
    .samples        (capture_data),
    .pair           (capture_pair),
    .taps           (capture_taps),
    .share          (capture_share),
    .history_0      (history_0),
    .history_1      (history_1),
    .history_2      (history_2),
    .partial_a_real (partial_a_real),
    .partial_a_imag (partial_a_imag),
    .partial_b_real (partial_b_real),
    .partial_b_imag (partial_b_imag)
  );

  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic        partial_tag;
  logic        partial_modulation;
  logic [19:0] partial_a_real_q;
  logic [19:0] partial_a_imag_q;
  logic [19:0] partial_b_real_q;
  logic [19:0] partial_b_imag_q;
  logic [31:0] partial_tap_1;
  logic [31:0] partial_tap_2;
  logic [31:0] partial_tap_3;

  always_ff @(posedge partial_clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= capture_valid;
      partial_first <= capture_first;
      partial_last <= capture_last;
    end
    partial_tag <= capture_tag;
    partial_modulation <= capture_modulation;
    partial_a_real_q <= partial_a_real;
    partial_a_imag_q <= partial_a_imag;
    partial_b_real_q <= partial_b_real;
    partial_b_imag_q <= partial_b_imag;
    partial_tap_1 <= capture_taps[31:0];
    partial_tap_2 <= capture_taps[63:32];
    partial_tap_3 <= capture_taps[95:64];
  end

  // loop stage
  logic [19:0] loop_a_real;
  logic [19:0] loop_a_imag;
  logic [19:0] loop_b_sum_real;
  logic [19:0] loop_b_sum_imag;
  logic [19:0] loop_b_carry_real;
  logic [19:0] loop_b_carry_imag;
  logic [1:0]  loop_b_carry_in;

  fde_feedback_loop u_loop (
    .clk            (loop_clk),
    .first          (partial_first),
    .modulation     (partial_modulation),
    .partial_a_real (partial_a_real_q),
    .partial_a_imag (partial_a_imag_q),
    .partial_b_real (partial_b_real_q),
    .partial_b_imag (partial_b_imag_q),
    .tap_1          (partial_tap_1),
    .tap_2          (partial_tap_2),
    .tap_3          (partial_tap_3),
    .soft_a_real    (loop_a_real),
    .soft_a_imag    (loop_a_imag),
    .b_sum_real     (loop_b_sum_real),
    .b_sum_imag     (loop_b_sum_imag),
    .b_carry_real   (loop_b_carry_real),
    .b_carry_imag   (loop_b_carry_imag),
    .b_carry_in     (loop_b_carry_in),
    .history_0      (history_0),
    .history_1      (history_1),
    .history_2      (history_2)
  );

  logic loop_valid;
  logic loop_first;
  logic loop_last;
  logic loop_tag;
  logic loop_modulation;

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
    loop_modulation <= partial_modulation;
  end

  // soft-value stage, reading its own pair's tap 1 and scale
  logic        loop_select_0;
  logic        loop_select_1;
  logic [31:0] loop_tap_1;
  logic [15:0] loop_scale;
  logic [19:0] soft_a_real;
  logic [19:0] soft_a_imag;
  logic [19:0] soft_b_real;
  logic [19:0] soft_b_imag;

  assign loop_select_0 = ~loop_tag & set_written[0];
  assign loop_select_1 = loop_tag & set_written[1];
  assign loop_tap_1 = ({32{loop_select_0}} & set_taps[0][31:0]) | ({32{loop_select_1}} & set_taps[1][31:0]);
  assign loop_scale = ({16{loop_select_0}} & set_scale[0])
                    | ({16{loop_select_1}} & set_scale[1])
                    | ((loop_select_0 | loop_select_1) ? 16'd0 : 16'd256);

  // history_0 holds the decisions of the pair in this stage
  fde_feedback_soft u_soft (
    .clk          (soft_clk),
    .a_real       (loop_a_real),
    .a_imag       (loop_a_imag),
    .b_sum_real   (loop_b_sum_real),
    .b_sum_imag   (loop_b_sum_imag),
    .b_carry_real (loop_b_carry_real),
    .b_carry_imag (loop_b_carry_imag),
    .b_carry_in   (loop_b_carry_in),
    .tap_1        (loop_tap_1),
    .decision_a   (history_0[1:0]),
    .soft_a_real  (soft_a_real),
    .soft_a_imag  (soft_a_imag),
    .soft_b_real  (soft_b_real),
    .soft_b_imag  (soft_b_imag)
  );

  logic        soft_valid;
  logic        soft_first;
  logic        soft_last;
  logic        soft_tag;
  logic        soft_modulation;
  logic [15:0] soft_scale;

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
    soft_modulation <= loop_modulation;
    soft_scale <= loop_scale;
  end

  // LLR stage
  logic        llr_valid;
  logic        llr_first;
  logic        llr_last;
  logic        llr_tag;
  logic        llr_modulation;
  logic [31:0] llr_word;

  fde_llr_scale u_llr_scale (
    .clk         (scale_clk),
    .soft_a_real (soft_a_real),
    .soft_a_imag (soft_a_imag),
    .soft_b_real (soft_b_real),
    .soft_b_imag (soft_b_imag),
    .scale       (soft_scale),
    .modulation  (llr_modulation),
    .llr_word    (llr_word)
  );

  always_ff @(posedge scale_clk) begin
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

module fde_solver #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         est_valid,
  input  logic         est_first,
  input  logic [63:0]  est_data,
  output logic         est_ready,

  input  logic         settings_valid,
  input  logic         modulation,
  input  logic         feedback_enable,
  input  logic [31:0]  noise_variance,

  output logic         bank_write_enable,
  output logic [7:0]   bank_write_address,
  output logic [55:0]  bank_write_data,

  output logic         write_request,
  input  logic         write_grant,
  input  logic         write_target,

  output logic         set_done,

  output logic         tapset_valid,
  output logic         tapset_target,
  output logic [255:0] tapset_taps,
  output logic [255:0] tapset_share,
  output logic [15:0]  tapset_scale,
  output logic         tapset_modulation,

  output logic         solve_running,
  output logic [15:0]  solve_count,
  output logic [3:0]   solve_order
);

  localparam int SWEEPS = (8 + LANES - 1) / LANES;
  localparam logic [31:0] NOISE_FLOOR = 32'h0004_0000;

  typedef enum logic [3:0] {
    LOAD,
    WAIT_SETTINGS,
    RECIPROCALS,
    LAG_BINS,
    LAG_SEND,
    RECURSION,
    REQUEST,
    COEFFICIENTS,
    TAP_SET,
    FINISH
  } state_t;

  state_t state;

  // estimate port, registered at the pins
  logic        est_valid_q;
  logic        est_first_q;
  logic [63:0] est_data_q;
  logic        est_ready_q;
  logic        est_accept;
  logic        est_synced;
  logic [8:0]  est_count;
  logic        est_store;
  logic [7:0]  est_address;
  logic        est_last;
  logic        synced_next;
  logic [8:0]  count_next;

  // captured settings
  logic        modulation_q;
  logic        feedback_q;
  logic [31:0] variance;

  // memories
  logic        channel_enable;
  logic        channel_write;
  logic [7:0]  channel_address;
  logic [63:0] channel_read;
  logic        reciprocal_enable;
  logic        reciprocal_write;
  logic [7:0]  reciprocal_address;
  logic [31:0] reciprocal_write_data;
  logic [31:0] reciprocal_read;
  logic [63:0] channel_word;
  logic [31:0] reciprocal_word;

  // sequencing
  logic [9:0]  bin;
  logic        issuing;
  logic [3:0]  step;
  logic [3:0]  sweep;
  logic [3:0]  drain;
  logic [3:0]  send_index;
  logic        target;

  // reciprocal pass
  logic [6:0]          recip_valid;
  logic [4:0]          recip_parity;
  logic signed [15:0]  square_input_real;
  logic signed [15:0]  square_input_imag;
  logic [33:0]         square_sums;
  logic signed [16:0]  square_input_sum;
  logic                unit_start;
  logic [47:0]         unit_value;
  logic                unit_done;
  logic [12:0]         unit_quotient;
  logic [5:0]          unit_exponent;
  logic                pass_start;
  logic [33:0]         pass_value;
  logic [9:0]          result_count;
  logic [15:0]         result_low;
  logic [15:0]         result_word;
  logic [3:0]          smallest;
  logic [3:0]          result_exponent;

  // lanes and twiddles
  logic [3:0]          lane_valid;
  logic [3:0]          lane_first;
  logic [2:0]          lane_parity;
  logic [2:0]          lane_taps;
  logic [8:0]          issue_bin;
  logic [9*LANES-1:0]  twiddle_index;
  logic [17*LANES-1:0] twiddle_cosine;
  logic [17*LANES-1:0] twiddle_sine;
  logic [19:0]         aligned;
  logic [19:0]         aligned_shifted;
  logic                aligned_round;
  logic [19:0]         aligned_sum;
  logic                zero_clear;
  logic                zero_enable;
  logic [28:0]         zero_save;
  logic [28:0]         zero_carry;
  logic [28:0]         zero_next;
  logic                zero_low_carry;
  logic [28:15]        zero_increment;
  logic [28:0]         zero_sum;
  logic [33:0]         power_save;
  logic [33:0]         power_carry_row;
  logic [33:0]         power_partial;
  logic [33:17]        power_increment;
  logic                power_carry;
  logic [41:0]         response_real_partial;
  logic [41:0]         response_imag_partial;
  logic [41:0]         response_real_increment;
  logic [41:0]         response_imag_increment;
  logic [2:0]          response_real_carry;
  logic [2:0]          response_imag_carry;
  logic [2:0]          response_real_carry_increment;
  logic [2:0]          response_imag_carry_increment;
  logic [1:0][45:0]    rows_real [LANES];
  logic [1:0][45:0]    rows_imag [LANES];
  logic [41:0]         response_rows_real [6];
  logic [41:0]         reduced_real [2];
  logic [41:0]         reduced_imag [2];
  logic [41:0]         response_rows_imag [6];
  logic [3:0]          lane_tap [LANES][2];
  logic signed [20:0]  operand_real [LANES];
  logic signed [20:0]  operand_imag [LANES];
  logic signed [45:0]  sum_real [LANES];
  logic signed [45:0]  sum_imag [LANES];

  // recursion
  logic                recursion_start;
  logic                recursion_started;
  logic                lag_write;
  logic [3:0]          lag_index;
  logic signed [45:0]  lag_real;
  logic signed [45:0]  send_real;
  logic signed [45:0]  send_imag;
  logic signed [45:0]  lag_imag;
  logic                levinson_recip_start;
  logic [47:0]         levinson_recip_value;
  logic                recursion_done;
  logic [3:0]          recursion_reached;
  logic [287:0]        feedback;

  // coefficient pass
  logic [8:0]          coef_last;
  logic [8:0]          coef_parity;
  logic [7:0]          coef_address [9];
  logic signed [47:0]  response_real;
  logic signed [47:0]  response_imag;
  logic                coefficient_valid;
  logic signed [13:0]  coefficient_real;
  logic signed [13:0]  coefficient_imag;
  logic                coefficient_odd;
  logic [27:0]         coefficient_low;
  logic [8:0]          written;
  logic [15:0]         channel_half_real;
  logic [33:0]         channel_negative;
  logic [16:0]         channel_half_negative;
  logic [15:0]         reciprocal_half;

  fde_sram_256x64 u_channel (
    .clk          (clk),
    .chip_enable  (channel_enable),
    .write_enable (channel_write),
    .address      (channel_address),
    .write_data   (est_data_q),
    .read_data    (channel_read)
  );

  fde_sram_256x32 u_reciprocal (
    .clk          (clk),
    .chip_enable  (reciprocal_enable),
    .write_enable (reciprocal_write),
    .address      (reciprocal_address),
    .write_data   (reciprocal_write_data),
    .read_data    (reciprocal_read)
  );

  // estimate input
  always_ff @(posedge clk) begin
    est_first_q <= est_first;
    est_data_q  <= est_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      est_valid_q <= 1'b0;
      est_ready_q <= 1'b0;
    end else begin
      est_valid_q <= est_valid;
      est_ready_q <= est_ready;
    end
  end

  assign est_accept = est_valid_q && est_ready_q;
  assign est_store = est_accept && (est_first_q || est_synced);
  assign est_address = est_first_q ? 8'd0 : est_count[7:0];
  assign est_last = est_store && (est_address == 8'd255);

  always_comb begin
    synced_next = est_synced;
    count_next = est_count;
    if (est_store) begin
      synced_next = 1'b1;
      count_next = 9'(est_address) + 9'd1;
    end
  end

  // memory ports
  always_comb begin
    channel_enable = 1'b0;
    channel_write = 1'b0;
    channel_address = bin[8:1];
    reciprocal_enable = 1'b0;
    reciprocal_write = 1'b0;
    reciprocal_address = bin[8:1];
    reciprocal_write_data = {result_word, result_low};
    case (state)
      LOAD: begin
        channel_enable = est_store;
        channel_write = est_store;
        channel_address = est_address;
      end
      RECIPROCALS: begin
        channel_enable = issuing && !bin[0];
        reciprocal_enable = unit_done && result_count[0];
        reciprocal_write = unit_done && result_count[0];
        reciprocal_address = result_count[8:1];
      end
      LAG_BINS: begin
        reciprocal_enable = issuing && !bin[0];
      end
      COEFFICIENTS: begin
        channel_enable = coef_last[6] && !coef_parity[6];
        channel_address = coef_address[6];
        reciprocal_enable = coef_last[6] && !coef_parity[6];
        reciprocal_address = coef_address[6];
      end
      default: ;
    endcase
  end

  // main sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= LOAD;
      est_ready       <= 1'b0;
      est_synced      <= 1'b0;
      est_count       <= 9'd0;
      issuing         <= 1'b0;
      write_request   <= 1'b0;
      set_done        <= 1'b0;
      tapset_valid    <= 1'b0;
      solve_running   <= 1'b0;
      solve_count     <= 16'd0;
      solve_order     <= 4'd0;
      recursion_start <= 1'b0;
      lag_write       <= 1'b0;
    end else begin
      recursion_start <= 1'b0;
      lag_write       <= 1'b0;
      tapset_valid    <= 1'b0;
      set_done        <= 1'b0;

      case (state)
        LOAD: begin
          est_synced <= synced_next;
          est_count  <= count_next;
          if (est_last) begin
            est_ready  <= 1'b0;
            est_synced <= 1'b0;
            est_count  <= 9'd0;
            state      <= WAIT_SETTINGS;
          end else begin
            // the word in flight at the pin may be the last one
            est_ready <= !(est_ready && synced_next && count_next == 9'd255);
          end
        end

        WAIT_SETTINGS: begin
          if (settings_valid) begin
            modulation_q  <= modulation;
            feedback_q    <= feedback_enable;
            variance      <= (noise_variance > NOISE_FLOOR) ? noise_variance : NOISE_FLOOR;
            solve_running <= 1'b1;
            bin           <= 10'd0;
            issuing       <= 1'b1;
            state         <= RECIPROCALS;
          end
        end

        RECIPROCALS: begin
          if (issuing) begin
            bin <= bin + 10'd1;
            if (bin == 10'd511)
              issuing <= 1'b0;
          end
          if (unit_done && result_count == 10'd511) begin
            bin     <= 10'd0;
            sweep   <= 4'd0;
            issuing <= 1'b1;
            state   <= LAG_BINS;
          end
        end

        LAG_BINS: begin
          if (issuing) begin
            bin <= bin + 10'd1;
            drain <= 4'd0;
            if (bin == 10'd511)
              issuing <= 1'b0;
          end else begin
            drain <= drain + 4'd1;
            if (drain == 4'd8) begin
              send_index <= (sweep == 4'd0) ? 4'd0 : 4'd1;
              drain      <= 4'd0;
              state      <= LAG_SEND;
            end
          end
        end

        // one lag every eighth cycle, the pace of the recursion's lag intake
        LAG_SEND: begin
          drain <= drain + 4'd1;
          if (drain == 4'd0) begin
            if (send_index == 4'd0) begin
              lag_write <= 1'b1;
              lag_index <= 4'd0;
              lag_real  <= 46'(zero_sum) <<< 15;
              lag_imag  <= '0;
            end else if (int'(send_index) <= LANES && int'(sweep) * LANES + int'(send_index) <= 8) begin
              lag_write <= 1'b1;
              lag_index <= 4'(int'(sweep) * LANES + int'(send_index));
              lag_real  <= send_real;
              lag_imag  <= send_imag;
            end
          end
          if (drain == 4'd7) begin
            drain      <= 4'd0;
            send_index <= send_index + 4'd1;
            if (int'(send_index) == LANES) begin
              if (int'(sweep) == SWEEPS - 1) begin
                recursion_started <= 1'b0;
                state             <= RECURSION;
              end else begin
                sweep   <= sweep + 4'd1;
                bin     <= 10'd0;
                issuing <= 1'b1;
                state   <= LAG_BINS;
              end
            end
          end
        end

        // the recursion takes its start after its last lag intake
        RECURSION: begin
          recursion_started <= 1'b1;
          recursion_start   <= !recursion_started;
          if (recursion_done) begin
            write_request <= 1'b1;
            state         <= REQUEST;
          end
        end

        REQUEST: begin
          if (write_grant) begin
            write_request <= 1'b0;
            target        <= write_target;
            bin           <= 10'd0;
            step          <= 4'd0;
            issuing       <= 1'b1;
            state         <= COEFFICIENTS;
          end
        end

        COEFFICIENTS: begin
          if (issuing) begin
            step <= step + 4'd1;
            if (int'(step) == SWEEPS - 1) begin
              step <= 4'd0;
              bin  <= bin + 10'd1;
              if (bin == 10'd511)
                issuing <= 1'b0;
            end
          end
          if (bank_write_enable && bank_write_address == 8'd255) begin
            tapset_valid <= 1'b1;
            state        <= TAP_SET;
          end
        end

        TAP_SET: begin
          set_done <= 1'b1;
          state    <= FINISH;
        end

        FINISH: begin
          est_ready     <= 1'b1;
          solve_running <= 1'b0;
          solve_count   <= solve_count + 16'd1;
          solve_order   <= recursion_reached;
          state         <= LOAD;
        end

        default: state <= LOAD;
      endcase
    end
  end

  // reciprocal pass: channel word, squares, power
  always_ff @(posedge clk) begin
    if (reset) begin
      recip_valid <= '0;
      pass_start  <= 1'b0;
    end else begin
      recip_valid <= {recip_valid[5:0], state == RECIPROCALS && issuing};
      pass_start  <= recip_valid[6];
    end
  end

  // Hr + Hi of both bins of the word, so that no adder lies ahead of the lane input
  always_ff @(posedge clk) begin
    if (recip_valid[0] && !recip_parity[0]) begin
      square_sums[16:0]  <= 17'($signed(channel_read[15:0])) + 17'($signed(channel_read[31:16]));
      square_sums[33:17] <= 17'($signed(channel_read[47:32])) + 17'($signed(channel_read[63:48]));
    end
  end

  always_ff @(posedge clk) begin
    recip_parity <= {recip_parity[3:0], bin[0]};
    if (recip_valid[0] && !recip_parity[0])
      channel_word <= channel_read;
    if (coef_last[7] && !coef_parity[7])
      channel_word <= channel_read;
  end

  // the gain takes -Hi, negated here so that no carry chain lies ahead of its multiplier
  always_ff @(posedge clk) begin
    if (coef_last[7] && !coef_parity[7]) begin
      channel_negative[16:0]  <= -17'($signed(channel_read[31:16]));
      channel_negative[33:17] <= -17'($signed(channel_read[63:48]));
    end
  end

  assign square_input_real = recip_parity[1] ? channel_word[47:32] : channel_word[15:0];
  assign square_input_imag = recip_parity[1] ? channel_word[63:48] : channel_word[31:16];
  assign square_input_sum = recip_parity[1] ? square_sums[33:17] : square_sums[16:0];

  // abs(H)^2 plus the noise variance stays below 2^34, so the rows of lane 0 are added
  // on 34 bits in two chunks, the upper one with and without the carry
  always_ff @(posedge clk) begin
    logic [33:0] majority;
    power_save <= rows_real[0][0][33:0] ^ rows_real[0][1][33:0] ^ 34'(variance);
    majority = (rows_real[0][0][33:0] & rows_real[0][1][33:0]) | (rows_real[0][0][33:0] & 34'(variance)) |
               (rows_real[0][1][33:0] & 34'(variance));
    power_carry_row <= {majority[32:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    logic [33:0] save;
    logic [33:0] carry;
    save = power_save;
    carry = power_carry_row;
    {power_carry, power_partial[16:0]} <= 18'(save[16:0]) + 18'(carry[16:0]);
    power_partial[33:17] <= save[33:17] + carry[33:17];
    power_increment <= save[33:17] + carry[33:17] + 17'd1;
  end

  always_ff @(posedge clk) begin
    pass_value <= {power_carry ? power_increment : power_partial[33:17], power_partial[16:0]};
  end

  assign unit_start = (state == RECURSION) ? levinson_recip_start : pass_start;
  assign unit_value = (state == RECURSION) ? levinson_recip_value : 48'(pass_value);

  fde_reciprocal u_reciprocal_unit (
    .clk      (clk),
    .reset    (reset),
    .start    (unit_start),
    .value    (unit_value),
    .done     (unit_done),
    .quotient (unit_quotient),
    .exponent (unit_exponent)
  );

  // reciprocal words, two bins a word
  assign result_exponent = 4'(unit_exponent - 6'd18);
  assign result_word = {result_exponent, unit_quotient[11:0]};

  always_ff @(posedge clk) begin
    if (state == WAIT_SETTINGS) begin
      result_count <= 10'd0;
      smallest     <= 4'd15;
    end else if (state == RECIPROCALS && unit_done) begin
      result_count <= result_count + 10'd1;
      if (!result_count[0])
        result_low <= result_word;
      if (result_exponent < smallest)
        smallest <= result_exponent;
    end
  end

  // lane sum to send, through a decoded select
  always_comb begin
    logic [15:0] select;
    select = 16'd1 << send_index;
    send_real = '0;
    send_imag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      send_real = send_real | (sum_real[lane] & {46{select[lane+1]}});
      send_imag = send_imag | (sum_imag[lane] & {46{select[lane+1]}});
    end
  end

  // lanes: lag bins or feedback taps
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      lane_first <= '0;
    end else begin
      lane_valid <= {lane_valid[2:0], (state == LAG_BINS || state == COEFFICIENTS) && issuing};
      lane_first <= {lane_first[2:0], (state == LAG_BINS) ? bin == 10'd0 : step == 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    lane_parity <= {lane_parity[1:0], bin[0]};
    lane_taps   <= {lane_taps[1:0], state == COEFFICIENTS};
    issue_bin   <= bin[8:0];
    if (lane_valid[0] && !lane_taps[0] && !lane_parity[0])
      reciprocal_word <= reciprocal_read;
    if (coef_last[7] && !coef_parity[7])
      reciprocal_word <= reciprocal_read;
    aligned <= aligned_sum;
  end

  // reciprocal aligned to the smallest exponent of the pass
  always_comb begin
    logic [15:0] half;
    logic [3:0]  amount;
    logic [19:0] value;
    logic [19:0] mask;
    logic        guard;
    logic        sticky;
    half = lane_parity[1] ? reciprocal_word[31:16] : reciprocal_word[15:0];
    amount = half[15:12] - smallest;
    value = {1'b1, half[11:0], 7'd0};
    aligned_shifted = value >> amount;
    guard = (amount != 4'd0) && value[amount - 4'd1];
    mask = (20'd1 << (amount - 4'd1)) - 20'd1;
    sticky = |(value & mask);
    aligned_round = guard && (sticky || aligned_shifted[0]);
  end

  fde_prefix_adder #(.WIDTH(20)) u_aligned (
    .left     (aligned_shifted),
    .right    (20'd0),
    .carry_in (aligned_round),
    .sum      (aligned_sum)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]         tap;
    logic signed [17:0] tap_real;
    logic signed [17:0] tap_imag;
    logic signed [18:0] tap_sum;
    logic signed [16:0] cosine;
    logic signed [17:0] cosine_plus_sine;
    logic signed [17:0] cosine_minus_sine;
    logic signed [21:0] operand_sum;
    logic signed [20:0] next_real;
    logic signed [20:0] next_imag;
    logic signed [16:0] next_cosine;
    logic signed [16:0] next_sine;
    logic signed [45:0] lane_real;
    logic signed [45:0] lane_imag;
    logic               squares;
    logic [21:0]        next_sum;
    logic [17:0]        next_plus;
    logic [17:0]        next_minus;

    assign squares = (lane == 0);
    assign tap = (state == LAG_BINS) ? 4'(int'(sweep) * LANES + lane + 1) : 4'(int'(step) * LANES + lane + 1);

    always_ff @(posedge clk) begin
      lane_tap[lane][0] <= tap;
      lane_tap[lane][1] <= lane_tap[lane][0];
      twiddle_index[9*lane +: 9] <= (lane_tap[lane][0] > 4'd8) ? 9'd0 : 9'(issue_bin * lane_tap[lane][0]);
    end

    // tap select a cycle ahead of the lane input register, through a decoded select
    always_ff @(posedge clk) begin
      logic [15:0] select;
      logic [17:0] real_read;
      logic [17:0] imag_read;
      select = 16'd1 << lane_tap[lane][1];
      real_read = '0;
      imag_read = '0;
      for (int lag = 1; lag <= 8; lag++) begin
        real_read = real_read | (feedback[36*(lag-1) +: 18] & {18{select[lag]}});
        imag_read = imag_read | (feedback[36*(lag-1) + 18 +: 18] & {18{select[lag]}});
      end
      tap_real <= $signed(real_read);
      tap_imag <= $signed(imag_read);
      tap_sum  <= 19'($signed(real_read)) + 19'($signed(imag_read));
    end

    // lane input register and its sums, lane 0 also squares the channel in the reciprocal pass
    always_comb begin
      if (squares && recip_valid[1]) begin
        next_real   = 21'(square_input_real);
        next_imag   = 21'(square_input_imag);
        next_cosine = 17'(square_input_real);
        next_sine   = 17'(square_input_imag);
      end else begin
        next_real   = lane_taps[2] ? 21'(tap_real) : $signed({1'b0, aligned});
        next_imag   = lane_taps[2] ? 21'(tap_imag) : 21'sd0;
        next_cosine = twiddle_cosine[17*lane +: 17];
        next_sine   = twiddle_sine[17*lane +: 17];
      end
    end

    // the operand sum xr + xi is formed ahead, and in the lag sweeps xi is zero
    always_comb begin
      if (squares && recip_valid[1])
        next_sum = 22'(square_input_sum);
      else if (lane_taps[2])
        next_sum = 22'(tap_sum);
      else
        next_sum = 22'({1'b0, aligned});
    end

    fde_prefix_adder #(.WIDTH(18)) u_plus (
      .left     (18'(next_cosine)),
      .right    (18'(next_sine)),
      .carry_in (1'b0),
      .sum      (next_plus)
    );

    fde_prefix_adder #(.WIDTH(18)) u_minus (
      .left     (18'(next_cosine)),
      .right    (~18'(next_sine)),
      .carry_in (1'b1),
      .sum      (next_minus)
    );

    always_ff @(posedge clk) begin
      operand_real[lane] <= next_real;
      operand_imag[lane] <= next_imag;
      operand_sum        <= next_sum;
      cosine             <= next_cosine;
      cosine_plus_sine   <= next_plus;
      cosine_minus_sine  <= next_minus;
    end

    fde_mac_lane u_lane (
      .clk               (clk),
      .reset             (reset),
      .valid             ((squares && recip_valid[2]) || lane_valid[3]),
      .first             ((squares && recip_valid[2]) || lane_first[3]),
      .operand_real      (operand_real[lane]),
      .operand_imag      (operand_imag[lane]),
      .operand_sum       (operand_sum),
      .cosine            (cosine),
      .cosine_plus_sine  (cosine_plus_sine),
      .cosine_minus_sine (cosine_minus_sine),
      .real_rows         (rows_real[lane]),
      .imag_rows         (rows_imag[lane]),
      .sum_real          (lane_real),
      .sum_imag          (lane_imag)
    );

    assign response_rows_real[2*lane] = rows_real[lane][0][41:0];
    assign response_rows_real[2*lane+1] = rows_real[lane][1][41:0];
    assign response_rows_imag[2*lane] = rows_imag[lane][0][41:0];
    assign response_rows_imag[2*lane+1] = rows_imag[lane][1][41:0];
    assign sum_real[lane] = lane_real;
    assign sum_imag[lane] = lane_imag;
  end

  for (genvar row = 2 * LANES; row < 6; row++) begin : g_unused_row
    assign response_rows_real[row] = '0;
    assign response_rows_imag[row] = '0;
  end

  fde_twiddle #(.PORTS(LANES)) u_twiddle (
    .clk    (clk),
    .index  (twiddle_index),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine)
  );

  // sum of the aligned reciprocals for r_0, in carry-save form
  always_ff @(posedge clk) begin
    if (reset) begin
      zero_clear  <= 1'b0;
      zero_enable <= 1'b0;
    end else begin
      zero_clear  <= lane_first[1];
      zero_enable <= state == LAG_BINS && sweep == 4'd0 && lane_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    logic [28:0] save;
    logic [28:0] carry;
    logic [28:0] majority;
    save = zero_clear ? 29'd0 : zero_save;
    carry = zero_clear ? 29'd0 : zero_carry;
    majority = (save & carry) | (save & 29'(aligned)) | (carry & 29'(aligned));
    if (zero_enable) begin
      zero_save  <= save ^ carry ^ 29'(aligned);
      zero_carry <= {majority[27:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    {zero_low_carry, zero_next[14:0]} <= 16'(zero_save[14:0]) + 16'(zero_carry[14:0]);
    zero_next[28:15] <= zero_save[28:15] + zero_carry[28:15];
    zero_increment <= zero_save[28:15] + zero_carry[28:15] + 14'd1;
    zero_sum <= {zero_low_carry ? zero_increment : zero_next[28:15], zero_next[14:0]};
  end

  fde_levinson u_levinson (
    .clk            (clk),
    .reset          (reset),
    .lag_write      (lag_write),
    .lag_index      (lag_index),
    .lag_real       (lag_real),
    .lag_imag       (lag_imag),
    .start          (recursion_start),
    .max_order      (feedback_q ? 4'd8 : 4'd0),
    .modulation     (modulation_q),
    .variance       (variance),
    .smallest       (smallest),
    .recip_start    (levinson_recip_start),
    .recip_value    (levinson_recip_value),
    .recip_done     (unit_done),
    .recip_quotient (unit_quotient),
    .recip_exponent (unit_exponent),
    .done           (recursion_done),
    .reached        (recursion_reached),
    .taps           (tapset_taps),
    .share          (tapset_share),
    .scale          (tapset_scale),
    .feedback       (feedback)
  );

  // coefficient pass: bin sums, words, coefficients, bank words
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_last <= '0;
    end else begin
      coef_last <= {coef_last[7:0], state == COEFFICIENTS && issuing && int'(step) == SWEEPS - 1};
    end
  end

  always_ff @(posedge clk) begin
    coef_parity     <= {coef_parity[7:0], bin[0]};
    coef_address[0] <= bin[8:1];
    for (int stage = 1; stage < 9; stage++)
      coef_address[stage] <= coef_address[stage-1];
  end

  // bin response from the rows of every lane, on 42 bits because it stays below 2^38 in
  // magnitude, reduced to two registered rows and added in chunks of 14 bits, each chunk
  // with and without a carry in one stage and selected in the next
  always_ff @(posedge clk) begin
    logic [41:0] work_real [6];
    logic [41:0] work_imag [6];
    logic [41:0] majority;
    int          count;
    for (int row = 0; row < 6; row++) begin
      work_real[row] = response_rows_real[row];
      work_imag[row] = response_rows_imag[row];
    end
    count = 2 * LANES;
    for (int level = 0; level < 4; level++) begin
      if (count > 2) begin
        majority = (work_real[0] & work_real[1]) | (work_real[0] & work_real[2]) | (work_real[1] & work_real[2]);
        work_real[0] = work_real[0] ^ work_real[1] ^ work_real[2];
        work_real[1] = {majority[40:0], 1'b0};
        majority = (work_imag[0] & work_imag[1]) | (work_imag[0] & work_imag[2]) | (work_imag[1] & work_imag[2]);
        work_imag[0] = work_imag[0] ^ work_imag[1] ^ work_imag[2];
        work_imag[1] = {majority[40:0], 1'b0};
        for (int row = 2; row < 5; row++) begin
          work_real[row] = work_real[row+1];
          work_imag[row] = work_imag[row+1];
        end
        count = count - 1;
      end
    end
    for (int row = 0; row < 2; row++) begin
      reduced_real[row] <= work_real[row];
      reduced_imag[row] <= work_imag[row];
    end
  end

  always_ff @(posedge clk) begin
    logic [41:0] work_real [2];
    logic [41:0] work_imag [2];
    for (int row = 0; row < 2; row++) begin
      work_real[row] = reduced_real[row];
      work_imag[row] = reduced_imag[row];
    end
    for (int chunk = 0; chunk < 3; chunk++) begin
      logic [15:0] raised;
      {response_real_carry[chunk], response_real_partial[14*chunk +: 14]} <=
        15'(work_real[0][14*chunk +: 14]) + 15'(work_real[1][14*chunk +: 14]);
      raised = {1'b0, work_real[0][14*chunk +: 14], 1'b1} + {1'b0, work_real[1][14*chunk +: 14], 1'b1};
      {response_real_carry_increment[chunk], response_real_increment[14*chunk +: 14]} <= raised[15:1];
      {response_imag_carry[chunk], response_imag_partial[14*chunk +: 14]} <=
        15'(work_imag[0][14*chunk +: 14]) + 15'(work_imag[1][14*chunk +: 14]);
      raised = {1'b0, work_imag[0][14*chunk +: 14], 1'b1} + {1'b0, work_imag[1][14*chunk +: 14], 1'b1};
      {response_imag_carry_increment[chunk], response_imag_increment[14*chunk +: 14]} <= raised[15:1];
    end
  end

  always_ff @(posedge clk) begin
    logic        carry_real;
    logic        carry_imag;
    logic [41:0] total_real;
    logic [41:0] total_imag;
    carry_real = 1'b0;
    carry_imag = 1'b0;
    for (int chunk = 0; chunk < 3; chunk++) begin
      total_real[14*chunk +: 14] = carry_real ? response_real_increment[14*chunk +: 14] :
                                                response_real_partial[14*chunk +: 14];
      total_imag[14*chunk +: 14] = carry_imag ? response_imag_increment[14*chunk +: 14] :
                                                response_imag_partial[14*chunk +: 14];
      carry_real = carry_real ? response_real_carry_increment[chunk] : response_real_carry[chunk];
      carry_imag = carry_imag ? response_imag_carry_increment[chunk] : response_imag_carry[chunk];
    end
    response_real <= 48'($signed(total_real));
    response_imag <= 48'($signed(total_imag));
  end

  assign channel_half_real = coef_parity[8] ? channel_word[47:32] : channel_word[15:0];
  assign channel_half_negative = coef_parity[8] ? channel_negative[33:17] : channel_negative[16:0];
  assign reciprocal_half = coef_parity[8] ? reciprocal_word[31:16] : reciprocal_word[15:0];

  fde_solver_coefficient #(.SPACING(SWEEPS)) u_coefficient (
    .clk               (clk),
    .reset             (reset),
    .valid             (coef_last[8]),
    .response_real     (response_real),
    .response_imag     (response_imag),
    .channel_real      (channel_half_real),
    .channel_negative  (channel_half_negative),
    .quotient          ({1'b1, reciprocal_half[11:0]}),
    .exponent          (reciprocal_half[15:12]),
    .coefficient_valid (coefficient_valid),
    .coefficient_real  (coefficient_real),
    .coefficient_imag  (coefficient_imag)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_enable <= 1'b0;
      coefficient_odd   <= 1'b0;
      written           <= 9'd0;
    end else begin
      bank_write_enable <= 1'b0;
      if (state == REQUEST) begin
        coefficient_odd <= 1'b0;
        written         <= 9'd0;
      end else if (coefficient_valid) begin
        coefficient_odd <= !coefficient_odd;
        if (coefficient_odd) begin
          bank_write_enable <= 1'b1;
          written           <= written + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_valid && !coefficient_odd)
      coefficient_low <= {coefficient_imag, coefficient_real};
    if (coefficient_valid && coefficient_odd) begin
      bank_write_address <= written[7:0];
      bank_write_data    <= {8'd0, coefficient_imag, coefficient_real, coefficient_low};
    end
  end

  always_ff @(posedge clk) begin
    if (state == REQUEST && write_grant)
      tapset_target <= write_target;
    if (state == WAIT_SETTINGS && settings_valid)
      tapset_modulation <= modulation;
  end

endmodule

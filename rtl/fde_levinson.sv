module fde_levinson (
  input  logic               clk,
  input  logic               reset,

  input  logic               lag_write,
  input  logic [3:0]         lag_index,
  input  logic signed [45:0] lag_real,
  input  logic signed [45:0] lag_imag,

  input  logic               start,
  input  logic [3:0]         max_order,
  input  logic               modulation,
  input  logic [31:0]        variance,
  input  logic [3:0]         smallest,

  output logic               recip_start,
  output logic [47:0]        recip_value,
  input  logic               recip_done,
  input  logic [12:0]        recip_quotient,
  input  logic [5:0]         recip_exponent,

  output logic               done,
  output logic [255:0]       taps,
  output logic [255:0]       share,
  output logic [15:0]        scale,
  output logic [287:0]       feedback
);

  localparam logic [63:0] UNIQUE_WORD = 64'hE414_E4EB_1BEB_E4EB;
  localparam logic signed [23:0] QPSK_POINT = 24'sd23170;
  localparam logic signed [23:0] UNIT_POINT = 24'sd32768;

  typedef enum logic [5:0] {
    IDLE,
    LAG_REAL,
    LAG_IMAG,
    ORDER,
    ACCUMULATE,
    WAIT_RECIPROCAL,
    NORMALIZE_ERROR,
    NORMALIZE_REAL,
    NORMALIZE_IMAG,
    ESTIMATE,
    INVERSE,
    REFLECT,
    MAGNITUDE,
    ERROR_PRODUCT,
    UPDATE_FIRST,
    UPDATE_SECOND,
    NEXT_ORDER,
    FINAL_TAPS,
    BINARY_TAPS,
    SHARE_SUM,
    QPSK_TAPS,
    LLR_ERROR,
    LLR_VARIANCE,
    LLR_PRODUCT,
    LLR_POINT,
    FINISH
  } state_t;

  typedef struct packed {
    logic valid;
    logic imag;
    logic load;
    logic negate;
    logic shifted;
  } tag_t;

  function automatic logic signed [67:0] round_shift(input logic signed [67:0] value, input logic [6:0] amount);
    logic signed [67:0] quotient;
    logic [67:0]        mask;
    logic               guard;
    logic               sticky;
    if (amount == 7'd0)
      return value;
    quotient = value >>> amount;
    guard = value[amount - 7'd1];
    mask = (68'd1 << (amount - 7'd1)) - 68'd1;
    sticky = |(value & mask);
    return quotient + 68'(guard && (sticky || quotient[0]));
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [67:0] value);
    if (value > 68'sd8388607)
      return 24'sd8388607;
    if (value < -68'sd8388608)
      return -24'sd8388608;
    return value[23:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [67:0] value);
    if (value > 68'sd131071)
      return 18'sd131071;
    if (value < -68'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [67:0] value);
    if (value > 68'sd32767)
      return 16'sd32767;
    if (value < -68'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  state_t state;
  logic [3:0] order;
  logic [3:0] index;
  logic [3:0] step;
  logic       issued;
  logic [3:0] limit;

  logic [23:0]        rho_zero;
  logic signed [23:0] rho_real [1:8];
  logic signed [23:0] rho_imag [1:8];
  logic signed [23:0] tap_real [1:8];
  logic signed [23:0] tap_imag [1:8];
  logic [4:0]         lag_shift;
  logic [3:0]         raw_index;
  logic signed [45:0] raw_real;
  logic signed [45:0] raw_imag;
  logic [5:0]         lag_top;

  logic [43:0]        error;
  logic [43:0]        next_error;
  logic signed [67:0] accum_real;
  logic signed [67:0] accum_imag;
  logic [12:0]        quotient;
  logic [5:0]         normal;
  logic               got_reciprocal;
  logic signed [23:0] error_short;
  logic signed [23:0] acc_real_short;
  logic signed [23:0] acc_imag_short;
  logic signed [23:0] inverse;
  logic signed [23:0] reflect_real;
  logic signed [23:0] reflect_imag;
  logic signed [23:0] factor;
  logic signed [23:0] hold_real;
  logic signed [23:0] hold_imag;
  logic [12:0]        error_quotient;
  logic [5:0]         error_exponent;
  logic [12:0]        variance_quotient;
  logic [5:0]         variance_exponent;
  logic signed [19:0] share_real;
  logic signed [19:0] share_imag;

  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  tag_t               mul_tag;
  tag_t               tag_stage;
  tag_t               tag_product;
  logic signed [47:0] product;
  logic signed [67:0] product_term;
  logic signed [67:0] accum_base;
  logic               pipe_empty;

  logic signed [67:0] shift_input;
  logic [6:0]         shift_amount;
  logic signed [67:0] shift_output;

  logic [3:0]         mirror;
  logic signed [17:0] final_real;
  logic signed [17:0] final_imag;
  logic signed [18:0] rotated_real;
  logic signed [18:0] rotated_imag;
  logic signed [15:0] binary_real;
  logic signed [15:0] binary_imag;
  logic               share_sign;
  logic signed [15:0] share_tap_real;
  logic signed [15:0] share_tap_imag;
  logic signed [8:0]  llr_amount;
  logic signed [19:0] share_term_real;
  logic signed [19:0] share_term_imag;
  logic signed [19:0] share_next_real;
  logic signed [19:0] share_next_imag;

  fde_multiplier #(.A_WIDTH(24), .B_WIDTH(24)) u_multiplier (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // product tags
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_stage   <= '0;
      tag_product <= '0;
    end else begin
      tag_stage   <= mul_tag;
      tag_product <= tag_stage;
    end
  end

  assign accum_base = tag_product.load ? 68'sd0 : (tag_product.imag ? accum_imag : accum_real);

  assign pipe_empty = !mul_tag.valid && !tag_stage.valid && !tag_product.valid;

  assign product_term = tag_product.shifted ? 68'(product) <<< 21 : 68'(product);

  // shared rounding shifter
  always_comb begin
    shift_input = 68'(accum_real);
    shift_amount = 7'd0;
    case (state)
      LAG_REAL: begin
        shift_input = 68'(raw_real);
        shift_amount = 7'(lag_shift);
      end
      LAG_IMAG: begin
        shift_input = 68'(raw_imag);
        shift_amount = 7'(lag_shift);
      end
      NORMALIZE_ERROR: begin
        shift_input = $signed({24'd0, error});
        shift_amount = 7'(normal) - 7'd21;
      end
      NORMALIZE_REAL: begin
        shift_input = accum_real;
        shift_amount = 7'(normal) - 7'd22;
      end
      NORMALIZE_IMAG: begin
        shift_input = accum_imag;
        shift_amount = 7'(normal) - 7'd22;
      end
      default: begin
        shift_input = accum_real;
        shift_amount = llr_amount[6:0];
      end
    endcase
    shift_output = round_shift(shift_input, shift_amount);
  end

  always_comb begin
    lag_top = 6'd0;
    for (int bit_index = 0; bit_index < 46; bit_index++)
      if (lag_real[bit_index])
        lag_top = 6'(bit_index);
  end

  // final taps, rotated into the derotated domain
  assign mirror = order - index;
  assign final_real = sat18(round_shift(68'(tap_real[index]), 7'd5));
  assign final_imag = sat18(round_shift(68'(tap_imag[index]), 7'd5));

  always_comb begin
    case (index[1:0])
      2'd0: begin
        rotated_real = 19'(tap_real[index]);
        rotated_imag = 19'(tap_imag[index]);
      end
      2'd1: begin
        rotated_real = 19'(tap_imag[index]);
        rotated_imag = -19'(tap_real[index]);
      end
      2'd2: begin
        rotated_real = -19'(tap_real[index]);
        rotated_imag = -19'(tap_imag[index]);
      end
      default: begin
        rotated_real = -19'(tap_imag[index]);
        rotated_imag = 19'(tap_real[index]);
      end
    endcase
  end

  assign binary_real = sat16(round_shift(68'(rotated_real), 7'd2));
  assign binary_imag = sat16(round_shift(68'(rotated_imag), 7'd2));

  // unique-word symbol 64 + n - l is -1 where its bit is set
  assign share_sign = UNIQUE_WORD[7'd64 + 7'(step) - 7'(index)];
  assign share_tap_real = taps[32*(index-1) +: 16];
  assign share_tap_imag = taps[32*(index-1) + 16 +: 16];

  assign share_term_real = share_sign ? -20'(share_tap_real) : 20'(share_tap_real);
  assign share_term_imag = share_sign ? -20'(share_tap_imag) : 20'(share_tap_imag);
  assign share_next_real = ((index == step + 4'd1) ? 20'sd0 : share_real) + share_term_real;
  assign share_next_imag = ((index == step + 4'd1) ? 20'sd0 : share_imag) + share_term_imag;

  assign llr_amount = 9'(error_exponent) + 9'(variance_exponent) + 9'(lag_shift) - 9'(smallest) - 9'd52;

  for (genvar lag = 1; lag <= 8; lag++) begin : g_feedback
    assign feedback[36*(lag-1) +: 18] = tap_real[lag][17:0];
    assign feedback[36*(lag-1) + 18 +: 18] = tap_imag[lag][17:0];
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      mul_tag     <= '0;
      recip_start <= 1'b0;
      done        <= 1'b0;
      issued      <= 1'b0;
      got_reciprocal <= 1'b0;
    end else begin
      mul_tag     <= '0;
      recip_start <= 1'b0;
      done        <= 1'b0;

      if (tag_product.valid) begin
        if (tag_product.imag)
          accum_imag <= tag_product.negate ? accum_base - product_term : accum_base + product_term;
        else
          accum_real <= tag_product.negate ? accum_base - product_term : accum_base + product_term;
      end

      if (recip_done) begin
        quotient       <= recip_quotient;
        normal         <= recip_exponent - 6'd1;
        got_reciprocal <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (lag_write) begin
            raw_index <= lag_index;
            raw_real  <= lag_real;
            raw_imag  <= lag_imag;
            if (lag_index == 4'd0)
              lag_shift <= 5'(lag_top - 6'd22);
            state <= LAG_REAL;
          end else if (start) begin
            error <= 44'(rho_zero) << 19;
            for (int lag = 1; lag <= 8; lag++) begin
              tap_real[lag] <= '0;
              tap_imag[lag] <= '0;
            end
            limit <= max_order;
            order <= 4'd1;
            state <= ORDER;
          end
        end

        LAG_REAL: begin
          if (raw_index == 4'd0)
            rho_zero <= shift_output[23:0];
          else
            rho_real[raw_index] <= sat24(shift_output);
          state <= LAG_IMAG;
        end

        LAG_IMAG: begin
          if (raw_index != 4'd0)
            rho_imag[raw_index] <= sat24(shift_output);
          state <= IDLE;
        end

        ORDER: begin
          if (order > limit) begin
            index <= 4'd1;
            state <= FINAL_TAPS;
          end else begin
            accum_real     <= 68'(rho_real[order]) <<< 19;
            accum_imag     <= -(68'(rho_imag[order]) <<< 19);
            recip_start    <= 1'b1;
            recip_value    <= 48'(error);
            got_reciprocal <= 1'b0;
            index          <= 4'd1;
            step           <= 4'd0;
            state          <= ACCUMULATE;
          end
        end

        ACCUMULATE: begin
          if (index < order) begin
            mul_tag <= '{valid: 1'b1, imag: step[1], load: 1'b0, negate: step == 4'd3, shifted: 1'b0};
            case (step[1:0])
              2'd0: begin
                mul_a <= tap_real[index];
                mul_b <= rho_real[mirror];
              end
              2'd1: begin
                mul_a <= tap_imag[index];
                mul_b <= rho_imag[mirror];
              end
              2'd2: begin
                mul_a <= tap_imag[index];
                mul_b <= rho_real[mirror];
              end
              default: begin
                mul_a <= tap_real[index];
                mul_b <= rho_imag[mirror];
              end
            endcase
            step <= step + 4'd1;
            if (step == 4'd3) begin
              step  <= 4'd0;
              index <= index + 4'd1;
            end
          end else begin
            state <= WAIT_RECIPROCAL;
          end
        end

        WAIT_RECIPROCAL: begin
          if (got_reciprocal && pipe_empty)
            state <= NORMALIZE_ERROR;
        end

        NORMALIZE_ERROR: begin
          error_short <= shift_output[23:0];
          state <= NORMALIZE_REAL;
        end

        NORMALIZE_REAL: begin
          acc_real_short <= sat24(shift_output);
          state <= NORMALIZE_IMAG;
        end

        NORMALIZE_IMAG: begin
          acc_imag_short <= sat24(shift_output);
          mul_a   <= error_short;
          mul_b   <= 24'(quotient);
          mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
          state   <= ESTIMATE;
        end

        ESTIMATE: begin
          if (pipe_empty) begin
            mul_a   <= 24'(quotient);
            mul_b   <= round_shift((68'sd1 <<< 35) - accum_real, 7'd12)[23:0];
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            state   <= INVERSE;
          end
        end

        INVERSE: begin
          if (pipe_empty && !issued) begin
            inverse <= round_shift(accum_real, 7'd13)[23:0];
            mul_a   <= acc_real_short;
            mul_b   <= round_shift(accum_real, 7'd13)[23:0];
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            issued  <= 1'b1;
          end else if (issued) begin
            mul_a   <= acc_imag_short;
            mul_b   <= inverse;
            mul_tag <= '{valid: 1'b1, imag: 1'b1, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            issued  <= 1'b0;
            state   <= REFLECT;
          end
        end

        REFLECT: begin
          if (pipe_empty && !issued) begin
            reflect_real <= sat24(-round_shift(accum_real, 7'd22));
            reflect_imag <= sat24(-round_shift(accum_imag, 7'd22));
            mul_a   <= sat24(-round_shift(accum_real, 7'd22));
            mul_b   <= sat24(-round_shift(accum_real, 7'd22));
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            issued  <= 1'b1;
          end else if (issued) begin
            mul_a   <= reflect_imag;
            mul_b   <= reflect_imag;
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b0, negate: 1'b0, shifted: 1'b0};
            issued  <= 1'b0;
            state   <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          if (pipe_empty && !issued) begin
            if (accum_real >= (68'sd1 <<< 44)) begin
              index <= 4'd1;
              state <= FINAL_TAPS;
            end else begin
              factor  <= round_shift((68'sd1 <<< 44) - accum_real, 7'd22)[23:0];
              mul_a   <= $signed({3'd0, error[20:0]});
              mul_b   <= round_shift((68'sd1 <<< 44) - accum_real, 7'd22)[23:0];
              mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
              issued  <= 1'b1;
            end
          end else if (issued) begin
            mul_a   <= $signed({1'b0, error[43:21]});
            mul_b   <= factor;
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b0, negate: 1'b0, shifted: 1'b1};
            issued  <= 1'b0;
            state   <= ERROR_PRODUCT;
          end
        end

        ERROR_PRODUCT: begin
          if (pipe_empty) begin
            if (round_shift(accum_real, 7'd22) <= (68'sd1 <<< 26)) begin
              index <= 4'd1;
              state <= FINAL_TAPS;
            end else begin
              next_error <= round_shift(accum_real, 7'd22)[43:0];
              index      <= 4'd1;
              step       <= 4'd0;
              state      <= UPDATE_FIRST;
            end
          end
        end

        // pairs (i, p - i) of the update, the old value of tap i kept aside
        UPDATE_FIRST: begin
          if (2 * index > order) begin
            state <= NEXT_ORDER;
          end else if (step < 4'd4) begin
            if (step == 4'd0) begin
              hold_real <= tap_real[index];
              hold_imag <= tap_imag[index];
            end
            mul_tag <= '{valid: 1'b1, imag: step[1], load: !step[0], negate: step == 4'd3, shifted: 1'b0};
            case (step[1:0])
              2'd0: begin
                mul_a <= reflect_real;
                mul_b <= tap_real[mirror];
              end
              2'd1: begin
                mul_a <= reflect_imag;
                mul_b <= tap_imag[mirror];
              end
              2'd2: begin
                mul_a <= reflect_imag;
                mul_b <= tap_real[mirror];
              end
              default: begin
                mul_a <= reflect_real;
                mul_b <= tap_imag[mirror];
              end
            endcase
            step <= step + 4'd1;
          end else if (pipe_empty) begin
            tap_real[index] <= sat24(68'(hold_real) + round_shift(accum_real, 7'd22));
            tap_imag[index] <= sat24(68'(hold_imag) + round_shift(accum_imag, 7'd22));
            step <= 4'd0;
            if (2 * index == order)
              index <= index + 4'd1;
            else
              state <= UPDATE_SECOND;
          end
        end

        UPDATE_SECOND: begin
          if (step < 4'd4) begin
            mul_tag <= '{valid: 1'b1, imag: step[1], load: !step[0], negate: step == 4'd3, shifted: 1'b0};
            case (step[1:0])
              2'd0: begin
                mul_a <= reflect_real;
                mul_b <= hold_real;
              end
              2'd1: begin
                mul_a <= reflect_imag;
                mul_b <= hold_imag;
              end
              2'd2: begin
                mul_a <= reflect_imag;
                mul_b <= hold_real;
              end
              default: begin
                mul_a <= reflect_real;
                mul_b <= hold_imag;
              end
            endcase
            step <= step + 4'd1;
          end else if (pipe_empty) begin
            tap_real[mirror] <= sat24(68'(tap_real[mirror]) + round_shift(accum_real, 7'd22));
            tap_imag[mirror] <= sat24(68'(tap_imag[mirror]) + round_shift(accum_imag, 7'd22));
            step  <= 4'd0;
            index <= index + 4'd1;
            state <= UPDATE_FIRST;
          end
        end

        NEXT_ORDER: begin
          tap_real[order] <= sat24(round_shift(68'(reflect_real), 7'd3));
          tap_imag[order] <= sat24(round_shift(68'(reflect_imag), 7'd3));
          error <= next_error;
          order <= order + 4'd1;
          state <= ORDER;
        end

        FINAL_TAPS: begin
          tap_real[index] <= 24'(final_real);
          tap_imag[index] <= 24'(final_imag);
          index <= index + 4'd1;
          if (index == 4'd8) begin
            index <= 4'd1;
            state <= BINARY_TAPS;
          end
        end

        BINARY_TAPS: begin
          taps[32*(index-1) +: 16]      <= binary_real;
          taps[32*(index-1) + 16 +: 16] <= binary_imag;
          index <= index + 4'd1;
          if (index == 4'd8) begin
            index <= 4'd1;
            step  <= 4'd0;
            state <= SHARE_SUM;
          end
        end

        SHARE_SUM: begin
          share_real <= share_next_real;
          share_imag <= share_next_imag;
          index <= index + 4'd1;
          if (index == 4'd8) begin
            share[32*step +: 16]      <= sat16(68'(share_next_real));
            share[32*step + 16 +: 16] <= sat16(68'(share_next_imag));
            step  <= step + 4'd1;
            index <= step + 4'd2;
            if (step == 4'd7) begin
              index <= 4'd1;
              step  <= 4'd0;
              state <= modulation ? QPSK_TAPS : LLR_ERROR;
            end
          end
        end

        QPSK_TAPS: begin
          if (step == 4'd0) begin
            mul_a   <= 24'(rotated_real) - 24'(rotated_imag);
            mul_b   <= QPSK_POINT;
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            step    <= 4'd1;
          end else if (step == 4'd1) begin
            mul_a   <= 24'(rotated_real) + 24'(rotated_imag);
            mul_b   <= QPSK_POINT;
            mul_tag <= '{valid: 1'b1, imag: 1'b1, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            step    <= 4'd2;
          end else if (pipe_empty) begin
            taps[32*(index-1) +: 16]      <= sat16(round_shift(accum_real, 7'd17));
            taps[32*(index-1) + 16 +: 16] <= sat16(round_shift(accum_imag, 7'd17));
            step  <= 4'd0;
            index <= index + 4'd1;
            if (index == 4'd8)
              state <= LLR_ERROR;
          end
        end

        LLR_ERROR: begin
          if (!issued) begin
            recip_start    <= 1'b1;
            recip_value    <= 48'(error);
            got_reciprocal <= 1'b0;
            issued         <= 1'b1;
          end else if (got_reciprocal) begin
            error_quotient <= quotient;
            error_exponent <= normal + 6'd1;
            issued         <= 1'b0;
            state          <= LLR_VARIANCE;
          end
        end

        LLR_VARIANCE: begin
          if (!issued) begin
            recip_start    <= 1'b1;
            recip_value    <= 48'(variance);
            got_reciprocal <= 1'b0;
            issued         <= 1'b1;
          end else if (got_reciprocal) begin
            mul_a   <= 24'(error_quotient);
            mul_b   <= 24'(quotient);
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            variance_exponent <= normal + 6'd1;
            issued  <= 1'b0;
            state   <= LLR_PRODUCT;
          end
        end

        LLR_PRODUCT: begin
          if (pipe_empty) begin
            mul_a   <= round_shift(accum_real, 7'd3)[23:0];
            mul_b   <= modulation ? QPSK_POINT : UNIT_POINT;
            mul_tag <= '{valid: 1'b1, imag: 1'b0, load: 1'b1, negate: 1'b0, shifted: 1'b0};
            state   <= LLR_POINT;
          end
        end

        LLR_POINT: begin
          if (pipe_empty) begin
            if (llr_amount < 0 || shift_output > 68'sd65535)
              scale <= 16'hFFFF;
            else
              scale <= shift_output[15:0];
            state <= FINISH;
          end
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

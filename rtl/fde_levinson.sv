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
  output logic [3:0]         reached,
  output logic [255:0]       taps,
  output logic [255:0]       share,
  output logic [15:0]        scale,
  output logic [287:0]       feedback
);

  localparam logic [63:0] UNIQUE_WORD = 64'hE414_E4EB_1BEB_E4EB;
  localparam logic [23:0] QPSK_POINT = 24'd23170;
  localparam logic [23:0] UNIT_POINT = 24'd32768;

  typedef enum logic [4:0] {
    IDLE,
    LAG_REAL,
    LAG_IMAG,
    BEGIN,
    ORDER,
    ACCUMULATE,
    CORRECTION,
    INVERSE,
    REFLECT,
    MAGNITUDE,
    FACTOR,
    CHECK_ERROR,
    UPDATE,
    NEW_TAP,
    UPDATE_ISSUE,
    FINAL_TAPS,
    BINARY_TAPS,
    SHARE_SUM,
    QPSK_TAPS,
    LLR_ERROR,
    LLR_VARIANCE,
    LLR_SCALE,
    FINISH
  } state_t;

  typedef enum logic [3:0] {
    TO_RHO_ZERO,
    TO_RHO_REAL,
    TO_RHO_IMAG,
    TO_ERROR_SHORT,
    TO_VALUE_REAL,
    TO_VALUE_IMAG,
    TO_VALUE,
    TO_NEXT_ERROR,
    TO_TAP_REAL,
    TO_TAP_IMAG,
    TO_BUS_REAL,
    TO_BUS_IMAG,
    TO_SHARE_REAL,
    TO_SHARE_IMAG,
    TO_SCALE
  } target_t;

  typedef enum logic [2:0] {
    EXACT,
    SAT24,
    SAT18,
    SAT16,
    UNSIGNED16
  } limit_t;

  typedef enum logic [2:0] {
    FROM_ZERO,
    FROM_ERROR,
    FROM_LAG_REAL,
    FROM_LAG_IMAG,
    FROM_2_35,
    FROM_2_44
  } load_t;

  typedef enum logic [4:0] {
    S_ZERO,
    S_ONE,
    S_POWER_19,
    S_POWER_22,
    S_QPSK_POINT,
    S_UNIT_POINT,
    S_RHO_REAL,
    S_RHO_IMAG,
    S_TAP_REAL,
    S_TAP_IMAG,
    S_ROTATED_REAL,
    S_ROTATED_IMAG,
    S_BUS_REAL,
    S_BUS_IMAG,
    S_HOLD_REAL,
    S_HOLD_IMAG,
    S_HOLD_MIRROR_REAL,
    S_HOLD_MIRROR_IMAG,
    S_VALUE,
    S_VALUE_REAL,
    S_VALUE_IMAG,
    S_ERROR_SHORT,
    S_QUOTIENT,
    S_ERROR_QUOTIENT
  } source_t;

  // one product or load as issued, with its operands named by source and slot
  typedef struct packed {
    logic        valid;
    source_t     a_source;
    logic [3:0]  a_slot;
    source_t     b_source;
    logic [3:0]  b_slot;
    logic        negate;
    logic        clear;
    load_t       load;
    logic        round;
    logic [5:0]  amount;
    limit_t      limit;
    target_t     target;
    logic [3:0]  slot;
  } request_t;

  // the same with its operand values, its rounding and where the result goes
  typedef struct packed {
    logic        valid;
    logic [23:0] a;
    logic [23:0] b;
    logic        negate;
    logic        clear;
    load_t       load;
    logic        round;
    logic [5:0]  amount;
    limit_t      limit;
    target_t     target;
    logic [3:0]  slot;
  } operation_t;

  typedef struct packed {
    logic       valid;
    logic       high;
    logic       negate;
    logic       clear;
    load_t      load;
    logic       round;
    logic [5:0] amount;
    limit_t     limit;
    target_t    target;
    logic [3:0] slot;
  } pass_t;

  function automatic request_t operation(
    input source_t     a_source,
    input logic [3:0]  a_slot,
    input source_t     b_source,
    input logic [3:0]  b_slot,
    input logic        negate,
    input logic        clear,
    input load_t       load,
    input logic        round,
    input logic [5:0]  amount,
    input limit_t      limit,
    input target_t     target,
    input logic [3:0]  slot
  );
    request_t result;
    result.valid = 1'b1;
    result.a_source = a_source;
    result.a_slot = a_slot;
    result.b_source = b_source;
    result.b_slot = b_slot;
    result.negate = negate;
    result.clear = clear;
    result.load = load;
    result.round = round;
    result.amount = amount;
    result.limit = limit;
    result.target = target;
    result.slot = slot;
    return result;
  endfunction

  state_t state;
  logic [3:0] order;
  logic [3:0] limit;
  logic [3:0] index;
  logic [3:0] mirror;
  logic [3:0] step;
  logic [1:0] part;
  logic       term;
  logic       got_reciprocal;

  // recursion state
  logic [23:0]        rho_zero;
  logic signed [23:0] rho_real [1:8];
  logic signed [23:0] rho_imag [1:8];
  logic signed [23:0] tap_real [1:8];
  logic signed [23:0] tap_imag [1:8];
  logic signed [23:0] hold_real;
  logic signed [23:0] hold_imag;
  logic signed [23:0] hold_mirror_real;
  logic signed [23:0] hold_mirror_imag;
  logic signed [23:0] hold_read_real;
  logic signed [23:0] hold_read_imag;
  logic signed [23:0] hold_read_mirror_real;
  logic signed [23:0] hold_read_mirror_imag;
  logic [4:0]         lag_shift;
  logic [3:0]         raw_index;
  logic signed [15:0] bus_real [0:7];
  logic signed [15:0] bus_imag [0:7];
  logic signed [15:0] share_real [0:7];
  logic signed [15:0] share_imag [0:7];
  logic [5:0]         lag_top;
  logic [43:0]        error;
  logic [43:0]        next_error;
  logic [23:0]        error_short;
  logic signed [23:0] value_real;
  logic signed [23:0] value_imag;
  logic signed [23:0] value;
  logic [12:0]        quotient;
  logic [5:0]         exponent;
  logic [12:0]        error_quotient;
  logic [5:0]         error_exponent;
  logic signed [7:0]  llr_amount;

  // issue, operand select, multiplier and accumulator
  request_t            request;
  logic                request_accept;
  logic [23:0]         request_a;
  logic [23:0]         request_b;
  operation_t          op;
  logic                high_pending;
  logic                need_low;
  logic                need_high;
  logic                op_done;
  logic                issue_ready;
  logic                pipe_idle;
  pass_t               pass;
  pass_t               pass_next;
  logic signed [23:0]  pass_a;
  logic signed [12:0]  pass_b;
  pass_t               product_early;
  pass_t               product_middle;
  pass_t               product_late;
  logic signed [36:0]  product;
  logic signed [51:0]  term_value;
  logic signed [51:0]  base;
  logic signed [51:0]  load_value;
  logic signed [51:0]  load_late;
  logic signed [51:0]  accumulator;

  // rounding unit
  logic                round_valid;
  logic [5:0]          round_amount;
  limit_t              round_limit;
  target_t             round_target;
  logic [3:0]          round_slot;
  logic [5:0]          shift_less;
  logic signed [51:0]  coarse_value;
  logic                coarse_sticky;
  logic                coarse_valid;
  logic                coarse_exact;
  logic [2:0]          coarse_fine;
  limit_t              coarse_limit;
  target_t             coarse_target;
  logic [3:0]          coarse_slot;
  logic signed [51:0]  fine_shifted;
  logic signed [51:0]  fine_quotient;
  logic                fine_valid;
  logic                fine_guard;
  logic                fine_sticky;
  limit_t              fine_limit;
  target_t             fine_target;
  logic [3:0]          fine_slot;
  logic [51:0]         byte_carry;
  logic [6:0]          byte_ones;
  logic                in_range;
  logic                at_maximum;
  logic signed [51:0]  rounded;
  logic                rounded_up;
  logic [51:0]         rounded_carry;
  logic [6:0]          rounded_ones;
  logic                rounded_in_range;
  logic                rounded_maximum;
  logic                rounded_valid;
  limit_t              rounded_limit;
  target_t             rounded_target;
  logic [3:0]          rounded_slot;
  logic [51:0]         accumulator_sum;
  logic [51:0]         accumulator_term;
  logic signed [51:0]  result;
  logic [51:0]         coarse_below;
  logic [51:0]         fine_mask;

  // final taps in the derotated domain
  logic               negate_real;
  logic               negate_imag;

  fde_multiplier #(.A_WIDTH(24), .B_WIDTH(13), .SPLIT_SUM(1'b1)) u_multiplier (
    .clk     (clk),
    .a       (pass_a),
    .b       (pass_b),
    .product (product)
  );

  // two passes a product, low then high twelve bits of b
  assign need_high = op.b[23:12] != 12'd0;
  assign need_low = op.b[11:0] != 12'd0 || !need_high;
  assign op_done = op.valid && (high_pending || !(need_low && need_high));
  assign request_accept = request.valid && (!op.valid || op_done);
  assign issue_ready = !request.valid || request_accept;

  // operand select a cycle after issue, from the sources named in the request. The register
  // files are read through decoded selects, because a binary read address would fan out to
  // every bit of four files.
  always_comb begin
    logic [15:0]        select;
    logic signed [23:0] tap_real_read;
    logic signed [23:0] tap_imag_read;
    logic signed [23:0] rho_real_read;
    logic signed [23:0] rho_imag_read;
    select = 16'd1 << request.a_slot;
    tap_real_read = '0;
    tap_imag_read = '0;
    rho_real_read = '0;
    rho_imag_read = '0;
    for (int lag = 1; lag <= 8; lag++) begin
      tap_real_read = tap_real_read | (tap_real[lag] & {24{select[lag]}});
      tap_imag_read = tap_imag_read | (tap_imag[lag] & {24{select[lag]}});
      rho_real_read = rho_real_read | (rho_real[lag] & {24{select[lag]}});
      rho_imag_read = rho_imag_read | (rho_imag[lag] & {24{select[lag]}});
    end
    case (request.a_source)
      S_RHO_REAL:         request_a = rho_real_read;
      S_RHO_IMAG:         request_a = rho_imag_read;
      S_TAP_REAL:         request_a = tap_real_read;
      S_TAP_IMAG:         request_a = tap_imag_read;
      S_ROTATED_REAL:     request_a = request.a_slot[0] ? tap_imag_read : tap_real_read;
      S_ROTATED_IMAG:     request_a = request.a_slot[0] ? tap_real_read : tap_imag_read;
      S_BUS_REAL:         request_a = 24'(bus_real[request.a_slot[2:0]]);
      S_BUS_IMAG:         request_a = 24'(bus_imag[request.a_slot[2:0]]);
      S_HOLD_REAL:        request_a = hold_real;
      S_HOLD_IMAG:        request_a = hold_imag;
      S_HOLD_MIRROR_REAL: request_a = hold_mirror_real;
      S_HOLD_MIRROR_IMAG: request_a = hold_mirror_imag;
      S_VALUE:            request_a = value;
      S_VALUE_REAL:       request_a = value_real;
      S_VALUE_IMAG:       request_a = value_imag;
      S_ERROR_SHORT:      request_a = error_short;
      S_QUOTIENT:         request_a = 24'(quotient);
      S_ERROR_QUOTIENT:   request_a = 24'(error_quotient);
      default:            request_a = 24'd0;
    endcase
  end

  always_comb begin
    logic [15:0]        select;
    logic signed [23:0] rho_real_read;
    logic signed [23:0] rho_imag_read;
    select = 16'd1 << request.b_slot;
    rho_real_read = '0;
    rho_imag_read = '0;
    for (int lag = 1; lag <= 8; lag++) begin
      rho_real_read = rho_real_read | (rho_real[lag] & {24{select[lag]}});
      rho_imag_read = rho_imag_read | (rho_imag[lag] & {24{select[lag]}});
    end
    case (request.b_source)
      S_ONE:        request_b = 24'd1;
      S_POWER_19:   request_b = 24'd1 << 19;
      S_POWER_22:   request_b = 24'd1 << 22;
      S_QPSK_POINT: request_b = QPSK_POINT;
      S_UNIT_POINT: request_b = UNIT_POINT;
      S_RHO_REAL:   request_b = rho_real_read;
      S_RHO_IMAG:   request_b = rho_imag_read;
      S_VALUE:      request_b = value;
      S_VALUE_REAL: request_b = value_real;
      S_VALUE_IMAG: request_b = value_imag;
      S_QUOTIENT:   request_b = 24'(quotient);
      default:      request_b = 24'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op.valid <= 1'b0;
    end else begin
      if (op_done)
        op.valid <= 1'b0;
      if (request_accept) begin
        op.valid  <= 1'b1;
        op.a      <= request_a;
        op.b      <= request_b;
        op.negate <= request.negate;
        op.clear  <= request.clear;
        op.load   <= request.load;
        op.round  <= request.round;
        op.amount <= request.amount;
        op.limit  <= request.limit;
        op.target <= request.target;
        op.slot   <= request.slot;
      end
    end
  end

  always_comb begin
    pass_next.valid = op.valid;
    pass_next.high = high_pending || !need_low;
    pass_next.negate = op.negate;
    pass_next.clear = op.clear && !high_pending;
    pass_next.load = op.load;
    pass_next.round = op.round && op_done;
    pass_next.amount = op.amount;
    pass_next.limit = op.limit;
    pass_next.target = op.target;
    pass_next.slot = op.slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      high_pending <= 1'b0;
      pass.valid <= 1'b0;
      product_early.valid <= 1'b0;
      product_middle.valid <= 1'b0;
      product_late.valid <= 1'b0;
    end else begin
      high_pending <= op.valid && !op_done;
      pass <= pass_next;
      product_early <= pass;
      product_middle <= product_early;
      product_late <= product_middle;
    end
  end

  always_ff @(posedge clk) begin
    pass_a <= op.a;
    pass_b <= pass_next.high ? $signed({op.b[23], op.b[23:12]}) : $signed({1'b0, op.b[11:0]});
  end

  // accumulator, its load value chosen a stage ahead
  always_comb begin
    case (product_middle.load)
      FROM_ERROR:    load_value = 52'(error);
      FROM_LAG_REAL: load_value = 52'(lag_real);
      FROM_LAG_IMAG: load_value = 52'(lag_imag);
      FROM_2_35:     load_value = 52'sd1 <<< 35;
      FROM_2_44:     load_value = 52'sd1 <<< 44;
      default:       load_value = '0;
    endcase
  end

  assign term_value = product_late.high ? 52'(product) <<< 12 : 52'(product);
  always_ff @(posedge clk) begin
    load_late <= load_value;
  end

  assign base = product_late.clear ? load_late : accumulator;
  assign accumulator_term = product_late.negate ? ~term_value : term_value;

  fde_prefix_adder #(.WIDTH(52)) u_accumulator (
    .left     (base),
    .right    (accumulator_term),
    .carry_in (product_late.negate),
    .sum      (accumulator_sum)
  );

  always_ff @(posedge clk) begin
    if (product_late.valid)
      accumulator <= accumulator_sum;
    round_amount <= product_late.amount;
    round_limit  <= product_late.limit;
    round_target <= product_late.target;
    round_slot   <= product_late.slot;
  end

  always_ff @(posedge clk) begin
    if (reset)
      round_valid <= 1'b0;
    else
      round_valid <= product_late.valid && product_late.round;
  end

  // rounding, first stage: shift by one less than the amount in steps of eight
  assign shift_less = (round_amount == 6'd0) ? 6'd0 : round_amount - 6'd1;
  // prefix or of the accumulator, so that the sticky bit is one select
  always_comb begin
    coarse_below = accumulator;
    for (int level = 0; level < 6; level++)
      coarse_below = coarse_below | (coarse_below << (1 << level));
  end

  always_ff @(posedge clk) begin
    coarse_value  <= accumulator >>> {shift_less[5:3], 3'd0};
    coarse_sticky <= (shift_less[5:3] != 3'd0) && coarse_below[{shift_less[5:3], 3'd0} - 6'd1];
    coarse_fine   <= shift_less[2:0];
    coarse_exact  <= round_amount == 6'd0;
    coarse_limit  <= round_limit;
    coarse_target <= round_target;
    coarse_slot   <= round_slot;
  end

  // second stage: the rest of the shift, guard and sticky bits
  assign fine_mask = ~(52'hF_FFFF_FFFF_FFFF << coarse_fine);
  assign fine_shifted = coarse_value >>> coarse_fine;

  always_ff @(posedge clk) begin
    fine_quotient <= coarse_exact ? fine_shifted : fine_shifted >>> 1;
    fine_guard    <= !coarse_exact && fine_shifted[0];
    fine_sticky   <= coarse_sticky || |(coarse_value & fine_mask);
    fine_limit    <= coarse_limit;
    fine_target   <= coarse_target;
    fine_slot     <= coarse_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid  <= 1'b0;
      fine_valid    <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      coarse_valid  <= round_valid;
      fine_valid    <= coarse_valid;
      rounded_valid <= fine_valid;
    end
  end

  // third stage: the carries of the rounding increment inside each byte and the range of the
  // quotient, so that the fourth stage only joins the bytes, saturates and writes
  always_comb begin
    logic run;
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      run = 1'b1;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (8 * byte_index + bit_index < 52) begin
          byte_carry[8*byte_index + bit_index] = run;
          run = run && fine_quotient[8*byte_index + bit_index];
        end
      end
      byte_ones[byte_index] = run;
    end
    case (fine_limit)
      SAT24: begin
        in_range = fine_quotient[51:23] == {29{fine_quotient[51]}};
        at_maximum = fine_quotient[22:0] == 23'h7F_FFFF;
      end
      SAT18: begin
        in_range = fine_quotient[51:17] == {35{fine_quotient[51]}};
        at_maximum = fine_quotient[16:0] == 17'h1_FFFF;
      end
      SAT16: begin
        in_range = fine_quotient[51:15] == {37{fine_quotient[51]}};
        at_maximum = fine_quotient[14:0] == 15'h7FFF;
      end
      default: begin
        in_range = fine_quotient[51:16] == 36'd0;
        at_maximum = fine_quotient[15:0] == 16'hFFFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    rounded          <= fine_quotient;
    rounded_up       <= fine_guard && (fine_sticky || fine_quotient[0]);
    rounded_carry    <= byte_carry;
    rounded_ones     <= byte_ones;
    rounded_in_range <= in_range;
    rounded_maximum  <= at_maximum;
    rounded_limit    <= fine_limit;
    rounded_target   <= fine_target;
    rounded_slot     <= fine_slot;
  end

  always_comb begin
    logic carry;
    logic [51:0] value;
    logic        overflow;
    carry = rounded_up;
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (8 * byte_index + bit_index < 52)
          value[8*byte_index + bit_index] = rounded[8*byte_index + bit_index] ^
                                            (carry && rounded_carry[8*byte_index + bit_index]);
      carry = carry && rounded_ones[byte_index];
    end
    overflow = !rounded_in_range || (rounded_maximum && rounded_up && !rounded[51]);
    result = value;
    case (rounded_limit)
      SAT24:
        if (overflow)
          result = rounded[51] ? -(52'sd1 <<< 23) : (52'sd1 <<< 23) - 52'sd1;
      SAT18:
        if (overflow)
          result = rounded[51] ? -(52'sd1 <<< 17) : (52'sd1 <<< 17) - 52'sd1;
      SAT16:
        if (overflow)
          result = rounded[51] ? -(52'sd1 <<< 15) : (52'sd1 <<< 15) - 52'sd1;
      UNSIGNED16:
        if (rounded[51])
          result = '0;
        else if (overflow)
          result = 52'sd65535;
      default: ;
    endcase
  end

  assign pipe_idle = !request.valid && !op.valid && !pass.valid && !product_early.valid && !product_middle.valid &&
                     !product_late.valid &&
                     !round_valid && !coarse_valid && !fine_valid && !rounded_valid;

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      case (rounded_target)
        TO_RHO_ZERO:    rho_zero <= result[23:0];
        TO_RHO_REAL:    rho_real[rounded_slot] <= result[23:0];
        TO_RHO_IMAG:    rho_imag[rounded_slot] <= result[23:0];
        TO_ERROR_SHORT: error_short <= result[23:0];
        TO_VALUE_REAL:  value_real <= result[23:0];
        TO_VALUE_IMAG:  value_imag <= result[23:0];
        TO_VALUE:       value <= result[23:0];
        TO_NEXT_ERROR:  next_error <= result[43:0];
        TO_TAP_REAL:    tap_real[rounded_slot] <= result[23:0];
        TO_TAP_IMAG:    tap_imag[rounded_slot] <= result[23:0];
        TO_BUS_REAL:    bus_real[rounded_slot[2:0]] <= result[15:0];
        TO_BUS_IMAG:    bus_imag[rounded_slot[2:0]] <= result[15:0];
        TO_SHARE_REAL:  share_real[rounded_slot[2:0]] <= result[15:0];
        TO_SHARE_IMAG:  share_imag[rounded_slot[2:0]] <= result[15:0];
        TO_SCALE:       scale <= result[15:0];
        default: ;
      endcase
    end
    if (state == BEGIN && pipe_idle) begin
      for (int lag = 1; lag <= 8; lag++) begin
        tap_real[lag] <= '0;
        tap_imag[lag] <= '0;
      end
    end
    if (state == LLR_SCALE && pipe_idle && llr_amount < 0)
      scale <= 16'hFFFF;
  end

  // leading one of the zero lag, by byte and then within the byte
  always_comb begin
    logic [47:0] wide;
    logic [5:0]  byte_any;
    logic [2:0]  byte_top [6];
    logic [2:0]  top_byte;
    wide = {2'b00, lag_real};
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      byte_any[byte_index] = |wide[8*byte_index +: 8];
      byte_top[byte_index] = 3'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (wide[8*byte_index + bit_index])
          byte_top[byte_index] = 3'(bit_index);
    end
    top_byte = 3'd0;
    for (int byte_index = 0; byte_index < 6; byte_index++)
      if (byte_any[byte_index])
        top_byte = 3'(byte_index);
    lag_top = {top_byte, byte_top[top_byte]};
  end

  // taps i and p - i for the update, read through decoded selects
  always_comb begin
    logic [15:0] select;
    logic [15:0] mirror_select;
    select = 16'd1 << index;
    mirror_select = 16'd1 << mirror;
    hold_read_real = '0;
    hold_read_imag = '0;
    hold_read_mirror_real = '0;
    hold_read_mirror_imag = '0;
    for (int lag = 1; lag <= 8; lag++) begin
      hold_read_real = hold_read_real | (tap_real[lag] & {24{select[lag]}});
      hold_read_imag = hold_read_imag | (tap_imag[lag] & {24{select[lag]}});
      hold_read_mirror_real = hold_read_mirror_real | (tap_real[lag] & {24{mirror_select[lag]}});
      hold_read_mirror_imag = hold_read_mirror_imag | (tap_imag[lag] & {24{mirror_select[lag]}});
    end
  end

  // rotation by j^-l of final tap l, the swap is in the operand select
  always_comb begin
    negate_real = index[1:0] == 2'd2 || index[1:0] == 2'd3;
    negate_imag = index[1:0] == 2'd1 || index[1:0] == 2'd2;
  end

  assign mirror = order - index;
  // the last order whose taps were updated: the recursion stops at order > limit, at a reflection coefficient of
  // one or at the prediction-error floor, each before it updates the taps of the order that it stands at
  assign reached = order - 4'd1;
  assign llr_amount = 8'(error_exponent) + 8'(exponent) + 8'(lag_shift) - 8'(smallest) - 8'sd52;

  for (genvar lag = 1; lag <= 8; lag++) begin : g_feedback
    assign feedback[36*(lag-1) +: 18] = tap_real[lag][17:0];
    assign feedback[36*(lag-1) + 18 +: 18] = tap_imag[lag][17:0];
    assign taps[32*(lag-1) +: 16] = bus_real[lag-1];
    assign taps[32*(lag-1) + 16 +: 16] = bus_imag[lag-1];
    assign share[32*(lag-1) +: 16] = share_real[lag-1];
    assign share[32*(lag-1) + 16 +: 16] = share_imag[lag-1];
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      request.valid  <= 1'b0;
      recip_start    <= 1'b0;
      done           <= 1'b0;
      got_reciprocal <= 1'b0;
    end else begin
      recip_start <= 1'b0;
      done        <= 1'b0;
      if (request_accept)
        request.valid <= 1'b0;

      if (recip_done) begin
        quotient       <= recip_quotient;
        exponent       <= recip_exponent;
        got_reciprocal <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (lag_write) begin
            raw_index <= lag_index;
            if (lag_index == 4'd0)
              lag_shift <= 5'(lag_top - 6'd22);
            state <= LAG_REAL;
          end else if (start) begin
            limit <= max_order;
            state <= BEGIN;
          end
        end

        // the lag inputs are taken six and seven cycles after lag_write, so they must hold for eight cycles
        LAG_REAL: begin
          if (raw_index == 4'd0)
            request <= operation(S_ZERO, 4'd0, S_ZERO, 4'd0, 1'b0, 1'b1, FROM_LAG_REAL, 1'b1, 6'(lag_shift), EXACT, TO_RHO_ZERO, 4'd0);
          else
            request <= operation(S_ZERO, 4'd0, S_ZERO, 4'd0, 1'b0, 1'b1, FROM_LAG_REAL, 1'b1, 6'(lag_shift), SAT24, TO_RHO_REAL, raw_index);
          state <= LAG_IMAG;
        end

        LAG_IMAG: begin
          if (raw_index != 4'd0)
            request <= operation(S_ZERO, 4'd0, S_ZERO, 4'd0, 1'b0, 1'b1, FROM_LAG_IMAG, 1'b1, 6'(lag_shift), SAT24, TO_RHO_IMAG, raw_index);
          state <= IDLE;
        end

        BEGIN: begin
          if (pipe_idle) begin
            error          <= 44'(rho_zero) << 19;
            recip_start    <= 1'b1;
            recip_value    <= 48'(rho_zero) << 19;
            got_reciprocal <= 1'b0;
            order          <= 4'd1;
            state          <= ORDER;
          end
        end

        ORDER: begin
          if (order > limit) begin
            index <= 4'd1;
            part  <= 2'd0;
            state <= FINAL_TAPS;
          end else if (got_reciprocal && pipe_idle) begin
            index <= 4'd0;
            part  <= 2'd0;
            term  <= 1'b0;
            state <= ACCUMULATE;
          end
        end

        // conj(rho_p) 2^19 plus the sum of b_i conj(rho_(p-i)), real part then imaginary part
        ACCUMULATE: begin
          if (issue_ready) begin
            if (part == 2'd2) begin
              request <= operation(S_ZERO, 4'd0, S_ZERO, 4'd0, 1'b0, 1'b1, FROM_ERROR, 1'b1, exponent - 6'd22, EXACT, TO_ERROR_SHORT, 4'd0);
              state <= CORRECTION;
            end else if (index == 4'd0) begin
              if (part == 2'd0)
                request <= operation(S_RHO_REAL, order, S_POWER_19, 4'd0, 1'b0, 1'b1, FROM_ZERO, order == 4'd1,
                                exponent - 6'd23, SAT24, TO_VALUE_REAL, 4'd0);
              else
                request <= operation(S_RHO_IMAG, order, S_POWER_19, 4'd0, 1'b1, 1'b1, FROM_ZERO, order == 4'd1,
                                exponent - 6'd23, SAT24, TO_VALUE_IMAG, 4'd0);
              index <= 4'd1;
              if (order == 4'd1) begin
                index <= 4'd0;
                part  <= part + 2'd1;
              end
            end else begin
              case ({part[0], term})
                2'b00: request <= operation(S_TAP_REAL, index, S_RHO_REAL, mirror, 1'b0, 1'b0, FROM_ZERO, 1'b0,
                                       exponent - 6'd23, SAT24, TO_VALUE_REAL, 4'd0);
                2'b01: request <= operation(S_TAP_IMAG, index, S_RHO_IMAG, mirror, 1'b0, 1'b0, FROM_ZERO, index == order - 4'd1,
                                       exponent - 6'd23, SAT24, TO_VALUE_REAL, 4'd0);
                2'b10: request <= operation(S_TAP_IMAG, index, S_RHO_REAL, mirror, 1'b0, 1'b0, FROM_ZERO, 1'b0,
                                       exponent - 6'd23, SAT24, TO_VALUE_IMAG, 4'd0);
                default: request <= operation(S_TAP_REAL, index, S_RHO_IMAG, mirror, 1'b1, 1'b0, FROM_ZERO, index == order - 4'd1,
                                         exponent - 6'd23, SAT24, TO_VALUE_IMAG, 4'd0);
              endcase
              term <= !term;
              if (term) begin
                index <= index + 4'd1;
                if (index == order - 4'd1) begin
                  index <= 4'd0;
                  part  <= part + 2'd1;
                end
              end
            end
          end
        end

        // Newton step on the reciprocal of E'
        CORRECTION: begin
          if (pipe_idle) begin
            request <= operation(S_ERROR_SHORT, 4'd0, S_QUOTIENT, 4'd0, 1'b1, 1'b1, FROM_2_35, 1'b1, 6'd12, EXACT, TO_VALUE, 4'd0);
            state <= INVERSE;
          end
        end

        INVERSE: begin
          if (pipe_idle) begin
            request <= operation(S_QUOTIENT, 4'd0, S_VALUE, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1, 6'd13, EXACT, TO_VALUE, 4'd0);
            term  <= 1'b0;
            state <= REFLECT;
          end
        end

        REFLECT: begin
          if (!term && pipe_idle) begin
            request <= operation(S_VALUE_REAL, 4'd0, S_VALUE, 4'd0, 1'b1, 1'b1, FROM_ZERO, 1'b1, 6'd22, SAT24, TO_VALUE_REAL, 4'd0);
            term <= 1'b1;
          end else if (term && issue_ready) begin
            request <= operation(S_VALUE_IMAG, 4'd0, S_VALUE, 4'd0, 1'b1, 1'b1, FROM_ZERO, 1'b1, 6'd22, SAT24, TO_VALUE_IMAG, 4'd0);
            term  <= 1'b0;
            state <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          if (!term && pipe_idle) begin
            request <= operation(S_VALUE_REAL, 4'd0, S_VALUE_REAL, 4'd0, 1'b1, 1'b1, FROM_2_44, 1'b0, 6'd22, SAT24, TO_VALUE, 4'd0);
            term <= 1'b1;
          end else if (term && issue_ready) begin
            request <= operation(S_VALUE_IMAG, 4'd0, S_VALUE_IMAG, 4'd0, 1'b1, 1'b0, FROM_ZERO, 1'b1, 6'd22, SAT24, TO_VALUE, 4'd0);
            term  <= 1'b0;
            state <= FACTOR;
          end
        end

        // a factor of zero or less means kr^2 + ki^2 reached 2^44 or E_p rounds to zero, and both stop
        FACTOR: begin
          if (pipe_idle) begin
            if (value <= 24'sd0) begin
              index <= 4'd1;
              part  <= 2'd0;
              state <= FINAL_TAPS;
            end else begin
              request <= operation(S_ERROR_SHORT, 4'd0, S_VALUE, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1, 6'd44 - exponent, EXACT, TO_NEXT_ERROR, 4'd0);
              state <= CHECK_ERROR;
            end
          end
        end

        CHECK_ERROR: begin
          if (pipe_idle) begin
            if (next_error <= 44'd1 << 26) begin
              index <= 4'd1;
              part  <= 2'd0;
              state <= FINAL_TAPS;
            end else begin
              recip_start    <= 1'b1;
              recip_value    <= 48'(next_error);
              got_reciprocal <= 1'b0;
              index          <= 4'd1;
              state          <= UPDATE;
            end
          end
        end

        // pairs (i, p - i) from copies of their old values, so the writes cannot meet the reads
        UPDATE: begin
          if (2 * index > order) begin
            term  <= 1'b0;
            state <= NEW_TAP;
          end else if (issue_ready) begin
            hold_real        <= hold_read_real;
            hold_imag        <= hold_read_imag;
            hold_mirror_real <= hold_read_mirror_real;
            hold_mirror_imag <= hold_read_mirror_imag;
            step             <= 4'd0;
            state            <= UPDATE_ISSUE;
          end
        end

        UPDATE_ISSUE: begin
          if (issue_ready) begin
            step <= step + 4'd1;
            case (step)
              4'd0: request <= operation(S_HOLD_REAL, 4'd0, S_POWER_22, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_REAL, index);
              4'd1: request <= operation(S_HOLD_MIRROR_REAL, 4'd0, S_VALUE_REAL, 4'd0, 1'b0, 1'b0, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_REAL, index);
              4'd2: request <= operation(S_HOLD_MIRROR_IMAG, 4'd0, S_VALUE_IMAG, 4'd0, 1'b0, 1'b0, FROM_ZERO, 1'b1, 6'd22, SAT24, TO_TAP_REAL, index);
              4'd3: request <= operation(S_HOLD_IMAG, 4'd0, S_POWER_22, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_IMAG, index);
              4'd4: request <= operation(S_HOLD_MIRROR_REAL, 4'd0, S_VALUE_IMAG, 4'd0, 1'b0, 1'b0, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_IMAG, index);
              4'd5: request <= operation(S_HOLD_MIRROR_IMAG, 4'd0, S_VALUE_REAL, 4'd0, 1'b1, 1'b0, FROM_ZERO, 1'b1, 6'd22, SAT24, TO_TAP_IMAG, index);
              4'd6: request <= operation(S_HOLD_MIRROR_REAL, 4'd0, S_POWER_22, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_REAL, mirror);
              4'd7: request <= operation(S_HOLD_REAL, 4'd0, S_VALUE_REAL, 4'd0, 1'b0, 1'b0, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_REAL, mirror);
              4'd8: request <= operation(S_HOLD_IMAG, 4'd0, S_VALUE_IMAG, 4'd0, 1'b0, 1'b0, FROM_ZERO, 1'b1, 6'd22, SAT24, TO_TAP_REAL, mirror);
              4'd9: request <= operation(S_HOLD_MIRROR_IMAG, 4'd0, S_POWER_22, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_IMAG, mirror);
              4'd10: request <= operation(S_HOLD_REAL, 4'd0, S_VALUE_IMAG, 4'd0, 1'b0, 1'b0, FROM_ZERO, 1'b0, 6'd22, SAT24, TO_TAP_IMAG, mirror);
              default: request <= operation(S_HOLD_IMAG, 4'd0, S_VALUE_REAL, 4'd0, 1'b1, 1'b0, FROM_ZERO, 1'b1, 6'd22, SAT24, TO_TAP_IMAG, mirror);
            endcase
            if (step == 4'd11 || (step == 4'd5 && index == mirror)) begin
              index <= index + 4'd1;
              state <= UPDATE;
            end
          end
        end

        NEW_TAP: begin
          if (issue_ready) begin
            term <= !term;
            if (!term)
              request <= operation(S_VALUE_REAL, 4'd0, S_ONE, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1, 6'd3, SAT24, TO_TAP_REAL, order);
            else
              request <= operation(S_VALUE_IMAG, 4'd0, S_ONE, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1, 6'd3, SAT24, TO_TAP_IMAG, order);
            if (term) begin
              state <= ORDER;
              error <= next_error;
              order <= order + 4'd1;
            end
          end
        end

        // final taps in Q3.14, then the taps as the filter uses them in BPSK
        FINAL_TAPS: begin
          if (pipe_idle || index != 4'd1 || part != 2'd0) begin
            if (issue_ready) begin
              part <= part + 2'd1;
              if (part == 2'd0)
                request <= operation(S_TAP_REAL, index, S_ONE, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1, 6'd5, SAT18, TO_TAP_REAL, index);
              else
                request <= operation(S_TAP_IMAG, index, S_ONE, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1, 6'd5, SAT18, TO_TAP_IMAG, index);
              if (part == 2'd1) begin
                part  <= 2'd0;
                index <= index + 4'd1;
                if (index == 4'd8) begin
                  index <= 4'd1;
                  state <= BINARY_TAPS;
                end
              end
            end
          end
        end

        BINARY_TAPS: begin
          if (pipe_idle || index != 4'd1 || part != 2'd0) begin
            if (issue_ready) begin
              part <= part + 2'd1;
              if (part == 2'd0)
                request <= operation(S_ROTATED_REAL, index, S_ONE, 4'd0, negate_real, 1'b1, FROM_ZERO, 1'b1, 6'd2, SAT16, TO_BUS_REAL, index - 4'd1);
              else
                request <= operation(S_ROTATED_IMAG, index, S_ONE, 4'd0, negate_imag, 1'b1, FROM_ZERO, 1'b1, 6'd2, SAT16, TO_BUS_IMAG, index - 4'd1);
              if (part == 2'd1) begin
                part  <= 2'd0;
                index <= index + 4'd1;
                if (index == 4'd8) begin
                  index <= 4'd1;
                  step  <= 4'd0;
                  state <= SHARE_SUM;
                end
              end
            end
          end
        end

        // share of symbol n (step) from taps n + 1 to 8 (index)
        SHARE_SUM: begin
          if (pipe_idle || index != 4'd1 || part != 2'd0 || step != 4'd0) begin
            if (issue_ready) begin
              if (part == 2'd0)
                request <= operation(S_BUS_REAL, index - 4'd1, S_ONE, 4'd0, UNIQUE_WORD[7'd64 + 7'(step) - 7'(index)],
                                index == step + 4'd1, FROM_ZERO, index == 4'd8, 6'd0, SAT16, TO_SHARE_REAL, step);
              else
                request <= operation(S_BUS_IMAG, index - 4'd1, S_ONE, 4'd0, UNIQUE_WORD[7'd64 + 7'(step) - 7'(index)],
                                index == step + 4'd1, FROM_ZERO, index == 4'd8, 6'd0, SAT16, TO_SHARE_IMAG, step);
              index <= index + 4'd1;
              if (index == 4'd8) begin
                index <= step + 4'd1;
                part  <= part + 2'd1;
                if (part == 2'd1) begin
                  part  <= 2'd0;
                  step  <= step + 4'd1;
                  index <= step + 4'd2;
                  if (step == 4'd7) begin
                    index <= 4'd1;
                    step  <= 4'd0;
                    if (modulation)
                      state <= QPSK_TAPS;
                    else
                      state <= LLR_ERROR;
                  end
                end
              end
            end
          end
        end

        // (xr - xi, xr + xi) times 23170 / 2^17, with x the rotated final tap
        QPSK_TAPS: begin
          if (pipe_idle || index != 4'd1 || step != 4'd0) begin
            if (issue_ready) begin
              step <= step + 4'd1;
              case (step[1:0])
                2'd0: request <= operation(S_ROTATED_REAL, index, S_QPSK_POINT, 4'd0, negate_real, 1'b1, FROM_ZERO, 1'b0, 6'd17, SAT16, TO_BUS_REAL, index - 4'd1);
                2'd1: request <= operation(S_ROTATED_IMAG, index, S_QPSK_POINT, 4'd0, !negate_imag, 1'b0, FROM_ZERO, 1'b1, 6'd17, SAT16, TO_BUS_REAL, index - 4'd1);
                2'd2: request <= operation(S_ROTATED_REAL, index, S_QPSK_POINT, 4'd0, negate_real, 1'b1, FROM_ZERO, 1'b0, 6'd17, SAT16, TO_BUS_IMAG, index - 4'd1);
                default: request <= operation(S_ROTATED_IMAG, index, S_QPSK_POINT, 4'd0, negate_imag, 1'b0, FROM_ZERO, 1'b1, 6'd17, SAT16, TO_BUS_IMAG, index - 4'd1);
              endcase
              if (step == 4'd3) begin
                step  <= 4'd0;
                index <= index + 4'd1;
                if (index == 4'd8) begin
                  index <= 4'd1;
                  state <= LLR_ERROR;
                end
              end
            end
          end
        end

        LLR_ERROR: begin
          if (step == 4'd0 && pipe_idle) begin
            recip_start    <= 1'b1;
            recip_value    <= 48'(error);
            got_reciprocal <= 1'b0;
            step           <= 4'd1;
          end else if (step == 4'd1 && got_reciprocal && !recip_start) begin
            error_quotient <= quotient;
            error_exponent <= exponent;
            recip_start    <= 1'b1;
            recip_value    <= 48'(variance);
            got_reciprocal <= 1'b0;
            step           <= 4'd0;
            state          <= LLR_VARIANCE;
          end
        end

        LLR_VARIANCE: begin
          if (got_reciprocal && !recip_start) begin
            request <= operation(S_ERROR_QUOTIENT, 4'd0, S_QUOTIENT, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1, 6'd3, EXACT, TO_VALUE, 4'd0);
            state <= LLR_SCALE;
          end
        end

        // a negative shift saturates the scale
        LLR_SCALE: begin
          if (step == 4'd0 && pipe_idle) begin
            step <= 4'd1;
            if (llr_amount >= 0 && modulation)
              request <= operation(S_VALUE, 4'd0, S_QPSK_POINT, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1,
                                   llr_amount[5:0], UNSIGNED16, TO_SCALE, 4'd0);
            else if (llr_amount >= 0)
              request <= operation(S_VALUE, 4'd0, S_UNIT_POINT, 4'd0, 1'b0, 1'b1, FROM_ZERO, 1'b1,
                                   llr_amount[5:0], UNSIGNED16, TO_SCALE, 4'd0);
          end else if (step == 4'd1 && pipe_idle) begin
            step  <= 4'd0;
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

// Pipelined divider

module qlsc_divider (
  input  logic        clk,
  // No register here needs a reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_result
);

  // Quotient digits per stage, 16 in all. EX also normalizes and LA corrects, so they take fewer.
  localparam int DIGITS_EX = 3;
  localparam int DIGITS_MA = 5;
  localparam int DIGITS_MD = 5;
  localparam int DIGITS_LA = 3;

  // The residual is held in units of 2^-33 of the normalized divisor's scale, 37 bits with sign.
  typedef struct packed {
    logic [36:0] sum;
    logic [36:0] carry;
    logic [30:0] dividend_low;
    logic [31:0] quotient;
    logic [31:0] quotient_minus;
  } residual_t;

  typedef struct packed {
    logic [31:0] divisor;
    logic [3:0][7:0] offsets;
    logic [4:0]  shift;
    logic        remainder;
    logic        is_unsigned;
    logic        dividend_negative;
    logic        divisor_negative;
    logic        divisor_zero;
  } control_t;

  typedef struct packed {
    logic plus_two;
    logic plus_one;
    logic minus_one;
    logic minus_two;
  } digit_t;

  // Selection limits for the residual estimate in sixteenths, by the divisor's three bits after its
  // leading one. A digit is the number of limits reached, minus two. The limits leave no margin,
  // so the estimate must be the sum of the truncated sum and carry, exactly as formed here.
  localparam logic signed [7:0] LIMIT_MINUS_ONE [8] = '{-13, -15, -16, -18, -20, -21, -23, -25};
  localparam logic signed [7:0] LIMIT_ZERO [8] = '{-5, -6, -6, -7, -8, -8, -9, -10};
  localparam logic signed [7:0] LIMIT_ONE [8] = '{3, 4, 4, 4, 5, 5, 5, 6};
  localparam logic signed [7:0] LIMIT_TWO [8] = '{12, 14, 15, 16, 18, 19, 20, 22};

  // add with a Kogge-Stone carry tree
  function automatic logic [36:0] prefix_add(input logic [36:0] x, input logic [36:0] y);
    logic [36:0] carry_generate;
    logic [36:0] carry_propagate;
    carry_generate = x & y;
    carry_propagate = x ^ y;
    for (int level = 0; level < 6; level++) begin
      for (int i = 36; i >= (1 << level); i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
      end
    end
    return x ^ y ^ {carry_generate[35:0], 1'b0};
  endfunction

  // test whether sum + carry + offset is not negative, in 8 bits
  function automatic logic at_least(input logic [7:0] sum, input logic [7:0] carry, input logic [7:0] offset);
    logic [7:0] half_sum;
    logic [7:0] half_carry;
    logic [6:0] carry_generate;
    logic [6:0] carry_propagate;
    half_sum = sum ^ carry ^ offset;
    half_carry = {(sum[6:0] & carry[6:0]) | (sum[6:0] & offset[6:0]) | (carry[6:0] & offset[6:0]), 1'b0};
    carry_generate = half_sum[6:0] & half_carry[6:0];
    carry_propagate = half_sum[6:0] ^ half_carry[6:0];
    for (int level = 0; level < 3; level++) begin
      for (int i = 6; i >= (1 << level); i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
      end
    end
    return ~(half_sum[7] ^ half_carry[7] ^ carry_generate[6]);
  endfunction

  // select a digit from the top bits of the shifted residual
  function automatic digit_t select_digit(input logic [7:0] sum, input logic [7:0] carry, input logic [3:0][7:0] offsets);
    digit_t digit;
    logic   reach_minus_one;
    logic   reach_zero;
    logic   reach_one;
    logic   reach_two;
    reach_minus_one = at_least(sum, carry, offsets[0]);
    reach_zero = at_least(sum, carry, offsets[1]);
    reach_one = at_least(sum, carry, offsets[2]);
    reach_two = at_least(sum, carry, offsets[3]);
    digit.plus_two = reach_two;
    digit.plus_one = reach_one & ~reach_two;
    digit.minus_one = reach_minus_one & ~reach_zero;
    digit.minus_two = ~reach_minus_one;
    return digit;
  endfunction

  // retire one radix-4 digit
  function automatic residual_t divide_step(input residual_t state, input digit_t digit, input logic [31:0] divisor, input logic negate);
    residual_t   next;
    logic [36:0] shifted_sum;
    logic [36:0] shifted_carry;
    logic [36:0] single;
    logic [36:0] double;
    logic [36:0] multiple;
    logic        digit_positive;
    logic        digit_negative;
    logic        digit_one;
    logic        digit_two;

    // subtract the multiple
    single = {4'b0000, divisor, 1'b0};
    double = {3'b000, divisor, 2'b00};
    shifted_sum = {state.sum[34:0], state.dividend_low[30:29]};
    shifted_carry = {state.carry[34:0], 1'b0, digit.plus_one | digit.plus_two};
    multiple = ({37{digit.plus_one}} & ~single) | ({37{digit.plus_two}} & ~double) | ({37{digit.minus_one}} & single) | ({37{digit.minus_two}} & double);
    next.sum = shifted_sum ^ shifted_carry ^ multiple;
    next.carry = {(shifted_sum[35:0] & shifted_carry[35:0]) | (shifted_sum[35:0] & multiple[35:0]) | (shifted_carry[35:0] & multiple[35:0]), 1'b0};
    next.dividend_low = {state.dividend_low[28:0], 2'b00};

    // append the digit, negated for a negative divisor
    digit_positive = negate ? (digit.minus_one | digit.minus_two) : (digit.plus_one | digit.plus_two);
    digit_negative = negate ? (digit.plus_one | digit.plus_two) : (digit.minus_one | digit.minus_two);
    digit_one = digit.plus_one | digit.minus_one;
    digit_two = digit.plus_two | digit.minus_two;
    next.quotient = {(digit_negative ? state.quotient_minus[29:0] : state.quotient[29:0]), digit_two | (digit_one & digit_negative), digit_one};
    next.quotient_minus = {(digit_positive ? state.quotient[29:0] : state.quotient_minus[29:0]), ~digit_positive & ~digit_two, ~digit_one};
    return next;
  endfunction

  // form the quotient plus one after the last digit
  function automatic logic [31:0] quotient_plus_step(input logic [29:0] quotient, input logic [29:0] quotient_minus, input digit_t digit, input logic negate);
    logic digit_positive;
    logic digit_negative;
    logic digit_one;
    logic digit_two;
    digit_positive = negate ? (digit.minus_one | digit.minus_two) : (digit.plus_one | digit.plus_two);
    digit_negative = negate ? (digit.plus_one | digit.plus_two) : (digit.minus_one | digit.minus_two);
    digit_one = digit.plus_one | digit.minus_one;
    digit_two = digit.plus_two | digit.minus_two;
    return {((digit_negative & digit_two) ? quotient_minus : quotient), digit_positive | digit_two, ~digit_one};
  endfunction

  // count leading zeros with a tree
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0] pair_zero;
    logic [15:0] pair_count;
    logic [7:0]  quad_zero;
    logic [7:0][1:0] quad_count;
    logic [3:0]  octet_zero;
    logic [3:0][2:0] octet_count;
    logic [1:0][3:0] half_count;
    for (int i = 0; i < 16; i++) begin
      pair_zero[i] = ~value[2 * i + 1] & ~value[2 * i];
      pair_count[i] = ~value[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_zero[i] = pair_zero[2 * i + 1] & pair_zero[2 * i];
      quad_count[i] = pair_zero[2 * i + 1] ? {1'b1, pair_count[2 * i]} : {1'b0, pair_count[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      octet_zero[i] = quad_zero[2 * i + 1] & quad_zero[2 * i];
      octet_count[i] = quad_zero[2 * i + 1] ? {1'b1, quad_count[2 * i]} : {1'b0, quad_count[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_count[i] = octet_zero[2 * i + 1] ? {1'b1, octet_count[2 * i]} : {1'b0, octet_count[2 * i + 1]};
    end
    return (octet_zero[3] & octet_zero[2]) ? {1'b1, half_count[0]} : {1'b0, half_count[1]};
  endfunction

  logic        dividend_signed;
  logic        divisor_signed;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] lower_nonzero;
  logic [31:0] b_negated;
  logic        divisor_zero;
  logic [31:0] divisor_magnitude;
  logic [4:0]  shift;
  logic [63:0] dividend_shifted;
  logic [36:0] divisor_negated_shifted;
  control_t    control_ex;
  control_t    control_ma;
  control_t    control_md;
  control_t    control_la;
  residual_t   residual_ex;
  residual_t   residual_ma;
  residual_t   residual_md;
  residual_t   residual_la;
  residual_t   residual_ex_done;
  residual_t   residual_ma_done;
  residual_t   residual_md_done;
  residual_t   residual_la_last;
  digit_t      digit_last;
  /* verilator lint_off UNUSEDSIGNAL */
  residual_t   residual_la_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] quotient_plus;
  logic [36:0] divisor_twice;
  logic [36:0] plus_sum;
  logic [36:0] plus_carry;
  logic [36:0] minus_sum;
  logic [36:0] minus_carry;
  logic [36:0] remainder_scaled;
  logic [36:0] remainder_plus;
  logic [36:0] remainder_minus;
  logic        remainder_zero;
  logic        correct_down;
  logic        correct_up;
  logic [36:0] remainder_corrected;
  logic [31:0] remainder_aligned;
  logic [31:0] quotient_corrected;
  logic [31:0] result;

  // gate operands outside a divide
  assign a = in_a & {32{in_valid}};
  assign b = in_b & {32{in_valid}};
  assign dividend_signed = ~in_op[0] & a[31];
  assign divisor_signed = ~in_op[0] & b[31];

  // negate the divisor by flipping the bits above its lowest one
  always_comb begin
    lower_nonzero = {b[30:0], 1'b0};
    for (int level = 0; level < 5; level++) begin
      lower_nonzero = lower_nonzero | (lower_nonzero << (1 << level));
    end
  end

  assign b_negated = b ^ lower_nonzero;
  assign divisor_zero = ~lower_nonzero[31] & ~b[31];

  // Normalize the divisor. A zero divisor keeps the dividend in place, so that the remainder
  // comes out as the dividend.
  assign divisor_magnitude = divisor_signed ? b_negated : b;
  assign shift = leading_zeros(divisor_magnitude) & {5{~divisor_zero}};

  assign control_ex.divisor = divisor_magnitude << shift;
  assign control_ex.offsets[0] = -LIMIT_MINUS_ONE[control_ex.divisor[30:28]];
  assign control_ex.offsets[1] = -LIMIT_ZERO[control_ex.divisor[30:28]];
  assign control_ex.offsets[2] = -LIMIT_ONE[control_ex.divisor[30:28]];
  assign control_ex.offsets[3] = -LIMIT_TWO[control_ex.divisor[30:28]];
  assign control_ex.shift = shift;
  assign control_ex.remainder = in_op[1];
  assign control_ex.is_unsigned = in_op[0];
  assign control_ex.dividend_negative = dividend_signed;
  assign control_ex.divisor_negative = divisor_signed;
  assign control_ex.divisor_zero = divisor_zero;

  // An unsigned dividend can reach the divisor, so it starts at minus half the divisor and the
  // quotient's bit 31 is flipped at the end. A signed one never passes half the divisor.
  assign dividend_shifted = {{32{dividend_signed}}, a} << shift;
  assign divisor_negated_shifted = {{5{~divisor_zero}}, b_negated} << shift;

  assign residual_ex.sum = {{4{dividend_shifted[63]}}, dividend_shifted[63:31]};
  assign residual_ex.carry = in_op[0] ? divisor_negated_shifted : 37'd0;
  assign residual_ex.dividend_low = dividend_shifted[30:0];
  assign residual_ex.quotient = 32'd0;
  assign residual_ex.quotient_minus = '1;

  // iterate in EX
  always_comb begin
    residual_ex_done = residual_ex;
    for (int i = 0; i < DIGITS_EX; i++) begin
      residual_ex_done = divide_step(residual_ex_done, select_digit(residual_ex_done.sum[34:27], residual_ex_done.carry[34:27], control_ex.offsets), control_ex.divisor, control_ex.divisor_negative);
    end
  end

  always_ff @(posedge clk) begin
    control_ma <= control_ex;
    residual_ma <= residual_ex_done;
  end

  // iterate in MA
  always_comb begin
    residual_ma_done = residual_ma;
    for (int i = 0; i < DIGITS_MA; i++) begin
      residual_ma_done = divide_step(residual_ma_done, select_digit(residual_ma_done.sum[34:27], residual_ma_done.carry[34:27], control_ma.offsets), control_ma.divisor, control_ma.divisor_negative);
    end
  end

  always_ff @(posedge clk) begin
    control_md <= control_ma;
    residual_md <= residual_ma_done;
  end

  // iterate in MD
  always_comb begin
    residual_md_done = residual_md;
    for (int i = 0; i < DIGITS_MD; i++) begin
      residual_md_done = divide_step(residual_md_done, select_digit(residual_md_done.sum[34:27], residual_md_done.carry[34:27], control_md.offsets), control_md.divisor, control_md.divisor_negative);
    end
  end

  always_ff @(posedge clk) begin
    control_la <= control_md;
    residual_la <= residual_md_done;
  end

  // iterate in LA
  always_comb begin
    residual_la_last = residual_la;
    for (int i = 0; i < DIGITS_LA - 1; i++) begin
      residual_la_last = divide_step(residual_la_last, select_digit(residual_la_last.sum[34:27], residual_la_last.carry[34:27], control_la.offsets), control_la.divisor, control_la.divisor_negative);
    end
    digit_last = select_digit(residual_la_last.sum[34:27], residual_la_last.carry[34:27], control_la.offsets);
    residual_la_done = divide_step(residual_la_last, digit_last, control_la.divisor, control_la.divisor_negative);
    quotient_plus = quotient_plus_step(residual_la_last.quotient[29:0], residual_la_last.quotient_minus[29:0], digit_last, control_la.divisor_negative);
  end

  // Form the remainder and its corrections by one divisor. The remainder is twice the true one,
  // shifted left by the normalizing shift.
  assign divisor_twice = {4'b0000, control_la.divisor, 1'b0};
  assign plus_sum = residual_la_done.sum ^ residual_la_done.carry ^ divisor_twice;
  assign plus_carry = {(residual_la_done.sum[35:0] & residual_la_done.carry[35:0]) | (residual_la_done.sum[35:0] & divisor_twice[35:0]) | (residual_la_done.carry[35:0] & divisor_twice[35:0]), 1'b0};
  assign minus_sum = residual_la_done.sum ^ residual_la_done.carry ^ ~divisor_twice;
  assign minus_carry = {(residual_la_done.sum[35:0] & residual_la_done.carry[35:0]) | (residual_la_done.sum[35:0] & ~divisor_twice[35:0]) | (residual_la_done.carry[35:0] & ~divisor_twice[35:0]), 1'b1};

  assign remainder_scaled = prefix_add(residual_la_done.sum, residual_la_done.carry);
  assign remainder_plus = prefix_add(plus_sum, plus_carry);
  assign remainder_minus = prefix_add(minus_sum, minus_carry);
  assign remainder_zero = ((residual_la_done.sum ^ residual_la_done.carry) == {(residual_la_done.sum[35:0] | residual_la_done.carry[35:0]), 1'b0});

  // correct toward the dividend's sign
  assign correct_down = ~control_la.dividend_negative & remainder_scaled[36];
  assign correct_up = control_la.dividend_negative & ~remainder_scaled[36] & ~remainder_zero;

  always_comb begin
    if (correct_down) begin
      remainder_corrected = remainder_plus;
      quotient_corrected = control_la.divisor_negative ? quotient_plus : residual_la_done.quotient_minus;
    end else if (correct_up) begin
      remainder_corrected = remainder_minus;
      quotient_corrected = control_la.divisor_negative ? residual_la_done.quotient_minus : quotient_plus;
    end else begin
      remainder_corrected = remainder_scaled;
      quotient_corrected = residual_la_done.quotient;
    end
  end

  assign remainder_aligned = 32'($signed(remainder_corrected) >>> (control_la.shift + 6'd1));

  // select the result
  always_comb begin
    if (control_la.remainder) begin
      result = remainder_aligned;
    end else if (control_la.divisor_zero) begin
      result = '1;
    end else begin
      result = quotient_corrected ^ {control_la.is_unsigned, 31'd0};
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
  end

endmodule

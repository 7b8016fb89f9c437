// Pipelined divider

module qlsc_divider (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_result
);

  // quotient digits per stage, 16 in all
  localparam int DIGITS_EX = 4;
  localparam int DIGITS_MA = 4;
  localparam int DIGITS_MD = 4;
  localparam int DIGITS_LA = 4;

  // The residual is held in units of 2^-33 of the normalized divisor's scale, 36 bits with sign.
  typedef struct packed {
    logic [35:0] sum;
    logic [35:0] carry;
    logic [30:0] dividend_low;
    logic [31:0] quotient;
    logic [31:0] quotient_minus;
  } residual_t;

  typedef struct packed {
    logic positive;
    logic negative;
    logic one;
    logic two;
  } digit_t;

  typedef struct packed {
    logic [31:0] divisor;
    logic [4:0]  shift;
    logic        remainder;
    logic        is_unsigned;
    logic        dividend_negative;
    logic        divisor_negative;
    logic        divisor_zero;
  } control_t;

  // Selection thresholds for the residual estimate in sixteenths, by the divisor's three bits
  // after its leading one. A digit is the number of thresholds reached, minus two.
  localparam logic signed [6:0] LIMIT_MINUS_ONE [8] = '{-13, -15, -16, -18, -20, -21, -23, -25};
  localparam logic signed [6:0] LIMIT_ZERO [8] = '{-5, -6, -6, -7, -8, -8, -9, -10};
  localparam logic signed [6:0] LIMIT_ONE [8] = '{3, 4, 4, 4, 5, 5, 5, 6};
  localparam logic signed [6:0] LIMIT_TWO [8] = '{12, 14, 15, 16, 18, 19, 20, 22};

  // count leading zeros
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [4:0] count;
    count = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        count = 5'(31 - i);
      end
    end
    return count;
  endfunction

  // select a digit from the residual estimate
  function automatic digit_t select_digit(input logic [6:0] sum, input logic [6:0] carry, input logic [2:0] range);
    digit_t            digit;
    logic signed [6:0] estimate;
    estimate = sum + carry;
    digit.positive = estimate >= LIMIT_ONE[range];
    digit.negative = estimate < LIMIT_ZERO[range];
    digit.two = (estimate >= LIMIT_TWO[range]) | (estimate < LIMIT_MINUS_ONE[range]);
    digit.one = (digit.positive | digit.negative) & ~digit.two;
    return digit;
  endfunction

  // retire one radix-4 digit
  function automatic residual_t divide_step(input residual_t state, input digit_t digit, input logic [31:0] divisor, input logic negate);
    residual_t   next;
    logic [35:0] shifted_sum;
    logic [35:0] shifted_carry;
    logic [35:0] multiple;
    logic        digit_positive;
    logic        digit_negative;

    // subtract the multiple
    shifted_sum = {state.sum[33:0], state.dividend_low[30:29]};
    shifted_carry = {state.carry[33:0], 1'b0, digit.positive};
    multiple = ({36{digit.one}} & {3'b000, divisor, 1'b0}) | ({36{digit.two}} & {2'b00, divisor, 2'b00});
    multiple = multiple ^ {36{digit.positive}};
    next.sum = shifted_sum ^ shifted_carry ^ multiple;
    next.carry = {((shifted_sum[34:0] & shifted_carry[34:0]) | (shifted_sum[34:0] & multiple[34:0]) | (shifted_carry[34:0] & multiple[34:0])), 1'b0};
    next.dividend_low = {state.dividend_low[28:0], 2'b00};

    // append the digit, negated for a negative divisor
    digit_positive = negate ? digit.negative : digit.positive;
    digit_negative = negate ? digit.positive : digit.negative;
    next.quotient = {(digit_negative ? state.quotient_minus[29:0] : state.quotient[29:0]), digit.two | (digit.one & digit_negative), digit.one};
    next.quotient_minus = {(digit_positive ? state.quotient[29:0] : state.quotient_minus[29:0]), ~digit_positive & ~digit.two, ~digit.one};
    return next;
  endfunction

  // form the quotient plus one after the last digit
  function automatic logic [31:0] quotient_plus_step(input logic [29:0] quotient, input logic [29:0] quotient_minus, input digit_t digit, input logic negate);
    logic digit_positive;
    logic digit_negative;
    digit_positive = negate ? digit.negative : digit.positive;
    digit_negative = negate ? digit.positive : digit.negative;
    return {((digit_negative & digit.two) ? quotient_minus : quotient), digit_positive | digit.two, ~digit.one};
  endfunction

  logic        dividend_signed;
  logic        divisor_signed;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] b_negated;
  logic [31:0] divisor_magnitude;
  logic [4:0]  shift;
  logic [63:0] dividend_shifted;
  logic [35:0] divisor_negated_shifted;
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
  logic [35:0] remainder_scaled;
  logic [35:0] remainder_plus;
  logic [35:0] remainder_minus;
  logic        remainder_zero;
  logic        correct_down;
  logic        correct_up;
  logic [35:0] remainder_corrected;
  logic [31:0] remainder_aligned;
  logic [31:0] quotient_corrected;
  logic [31:0] result;

  // gate operands outside a divide
  assign a = in_a & {32{in_valid}};
  assign b = in_b & {32{in_valid}};
  assign dividend_signed = ~in_op[0] & a[31];
  assign divisor_signed = ~in_op[0] & b[31];

  // normalize the divisor
  assign b_negated = -b;
  assign divisor_magnitude = divisor_signed ? b_negated : b;
  assign shift = leading_zeros(divisor_magnitude);

  assign control_ex.divisor = divisor_magnitude << shift;
  assign control_ex.shift = shift;
  assign control_ex.remainder = in_op[1];
  assign control_ex.is_unsigned = in_op[0];
  assign control_ex.dividend_negative = dividend_signed;
  assign control_ex.divisor_negative = divisor_signed;
  assign control_ex.divisor_zero = (b == 32'd0);

  // An unsigned dividend can reach the divisor, so it starts at minus half the divisor and the
  // quotient's bit 31 is flipped at the end. A signed one never passes half the divisor.
  assign dividend_shifted = {{32{dividend_signed}}, a} << shift;
  assign divisor_negated_shifted = {{4{(b != 32'd0)}}, b_negated} << shift;

  assign residual_ex.sum = {{3{dividend_shifted[63]}}, dividend_shifted[63:31]};
  assign residual_ex.carry = in_op[0] ? divisor_negated_shifted : 36'd0;
  assign residual_ex.dividend_low = dividend_shifted[30:0];
  assign residual_ex.quotient = 32'd0;
  assign residual_ex.quotient_minus = '1;

  // iterate in EX
  always_comb begin
    residual_ex_done = residual_ex;
    for (int i = 0; i < DIGITS_EX; i++) begin
      residual_ex_done = divide_step(residual_ex_done, select_digit(residual_ex_done.sum[33:27], residual_ex_done.carry[33:27], control_ex.divisor[30:28]), control_ex.divisor, control_ex.divisor_negative);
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
      residual_ma_done = divide_step(residual_ma_done, select_digit(residual_ma_done.sum[33:27], residual_ma_done.carry[33:27], control_ma.divisor[30:28]), control_ma.divisor, control_ma.divisor_negative);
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
      residual_md_done = divide_step(residual_md_done, select_digit(residual_md_done.sum[33:27], residual_md_done.carry[33:27], control_md.divisor[30:28]), control_md.divisor, control_md.divisor_negative);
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
      residual_la_last = divide_step(residual_la_last, select_digit(residual_la_last.sum[33:27], residual_la_last.carry[33:27], control_la.divisor[30:28]), control_la.divisor, control_la.divisor_negative);
    end
    digit_last = select_digit(residual_la_last.sum[33:27], residual_la_last.carry[33:27], control_la.divisor[30:28]);
    residual_la_done = divide_step(residual_la_last, digit_last, control_la.divisor, control_la.divisor_negative);
    quotient_plus = quotient_plus_step(residual_la_last.quotient[29:0], residual_la_last.quotient_minus[29:0], digit_last, control_la.divisor_negative);
  end

  // Form the remainder and its corrections by one divisor. The remainder is twice the true one,
  // shifted left by the normalizing shift.
  assign remainder_scaled = residual_la_done.sum + residual_la_done.carry;
  assign remainder_plus = residual_la_done.sum + residual_la_done.carry + {3'b000, control_la.divisor, 1'b0};
  assign remainder_minus = residual_la_done.sum + residual_la_done.carry - {3'b000, control_la.divisor, 1'b0};
  assign remainder_zero = ((residual_la_done.sum ^ residual_la_done.carry) == {(residual_la_done.sum[34:0] | residual_la_done.carry[34:0]), 1'b0});

  // correct toward the dividend's sign
  assign correct_down = ~control_la.dividend_negative & remainder_scaled[35];
  assign correct_up = control_la.dividend_negative & ~remainder_scaled[35] & ~remainder_zero;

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

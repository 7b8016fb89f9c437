// Two-pass radix-4 divider

module qlsc_divider (
  input  logic        clk,
  // The operation and both sign decisions come from OP, so that no decode of EX sits in front of
  // the divisor's negation and the normalizing shift.
  input  logic [1:0]  in_op,
  input  logic        in_dividend_negative,
  input  logic        in_divisor_negative,
  input  logic        in_pass,
  // A second pass enters EX exactly eight cycles after its first pass, so it takes its state from
  // the end of a fixed chain of registers and needs no slot number.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  in_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_result
);

  // A digit of zero has no bit set.
  typedef struct packed {
    logic plus_two;
    logic plus_one;
    logic minus_one;
    logic minus_two;
  } digit_t;

  // The residual is held in units of 2^-33 of the normalized divisor's scale, 37 bits with sign.
  // The quotient is converted on the fly, with the quotient minus one beside it. A stage's two
  // digits are appended to the quotient in the next stage, off the residual's path.
  typedef struct packed {
    logic [36:0]  sum;
    logic [36:0]  carry;
    logic [31:0]  quotient;
    logic [31:0]  quotient_minus;
    digit_t [1:0] digits;
  } residual_t;

  typedef struct packed {
    logic [31:0] divisor;
    logic [4:0]  shift;
    logic        remainder;
    logic        is_unsigned;
    logic        dividend_negative;
    logic        divisor_negative;
    logic        divisor_zero;
  } control_t;

  // append a digit to the quotient, negated for a negative divisor
  function automatic logic [63:0] append_digit(input logic [31:0] quotient, input logic [31:0] quotient_minus, input digit_t digit, input logic negate);
    logic        digit_positive;
    logic        digit_negative;
    logic        digit_one;
    logic        digit_two;
    logic [31:0] next_quotient;
    logic [31:0] next_minus;
    digit_positive = negate ? (digit.minus_one | digit.minus_two) : (digit.plus_one | digit.plus_two);
    digit_negative = negate ? (digit.plus_one | digit.plus_two) : (digit.minus_one | digit.minus_two);
    digit_one = digit.plus_one | digit.minus_one;
    digit_two = digit.plus_two | digit.minus_two;
    next_quotient = ((digit_negative ? quotient_minus : quotient) << 2) | {30'd0, digit_two | (digit_one & digit_negative), digit_one};
    next_minus = ((digit_positive ? quotient : quotient_minus) << 2) | {30'd0, ~digit_positive & ~digit_two, ~digit_one};
    return {next_quotient, next_minus};
  endfunction

  // form the quotient plus one with the last digit
  function automatic logic [31:0] append_digit_plus(input logic [31:0] quotient, input logic [31:0] quotient_minus, input digit_t digit, input logic negate);
    logic digit_positive;
    logic digit_negative;
    logic digit_one;
    logic digit_two;
    digit_positive = negate ? (digit.minus_one | digit.minus_two) : (digit.plus_one | digit.plus_two);
    digit_negative = negate ? (digit.plus_one | digit.plus_two) : (digit.minus_one | digit.minus_two);
    digit_one = digit.plus_one | digit.minus_one;
    digit_two = digit.plus_two | digit.minus_two;
    return (((digit_negative & digit_two) ? quotient_minus : quotient) << 2) | {30'd0, digit_positive | digit_two, ~digit_one};
  endfunction

  // append the two digits of the previous stage
  function automatic residual_t settle(input residual_t state, input logic negate);
    residual_t   next;
    logic [63:0] between;
    next = state;
    between = append_digit(state.quotient, state.quotient_minus, state.digits[1], negate);
    {next.quotient, next.quotient_minus} = append_digit(between[63:32], between[31:0], state.digits[0], negate);
    next.digits = '0;
    return next;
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

  // one level of a Kogge-Stone carry tree
  function automatic logic [73:0] prefix_level(input logic [36:0] carry_generate, input logic [36:0] carry_propagate, input int level);
    logic [36:0] next_generate;
    logic [36:0] next_propagate;
    next_generate = carry_generate;
    next_propagate = carry_propagate;
    for (int i = 36; i >= (1 << level); i--) begin
      next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
      next_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
    end
    return {next_generate, next_propagate};
  endfunction

  // EX
  logic        dividend_signed;
  logic        divisor_signed;
  logic [31:0] a;
  logic [31:0] b;
  logic        divisor_zero;
  logic [31:0] b_negated;
  logic [31:0] divisor_magnitude;
  logic        negative_power;
  logic [31:0] complement;
  logic [31:0] count_input;
  logic [4:0]  shift;
  logic [63:0] dividend_shifted;
  logic [36:0] divisor_negated_shifted;
  control_t    control_ex;
  residual_t   start_first;
  logic [36:0] second_start_sum;
  logic [31:0] divisor_second;
  residual_t   second_ex;
  logic [36:0] second_ex_sum;
  logic [36:0] second_ex_carry;
  logic [3:0]  second_ex_first;
  logic [3:0]  second_ex_second;

  // MA, MD, LA
  control_t    control_ma;
  control_t    control_md;
  control_t    control_la;
  residual_t   residual_ma;
  residual_t   residual_md;
  residual_t   residual_la;
  logic [19:0] dividend_ma;
  logic [15:0] dividend_md;
  logic [11:0] dividend_la;
  residual_t   residual_ma_done;
  residual_t   residual_md_done;
  residual_t   first_la_done;
  logic [36:0] ma_sum;
  logic [36:0] ma_carry;
  logic [3:0]  ma_first;
  logic [3:0]  ma_second;
  logic [36:0] md_sum;
  logic [36:0] md_carry;
  logic [3:0]  md_first;
  logic [3:0]  md_second;
  logic [36:0] la_sum;
  logic [36:0] la_carry;
  logic [3:0]  la_first;
  logic [3:0]  la_second;
  // A stage takes only the settled quotients; its sum and carry come from before the settling.
  /* verilator lint_off UNUSEDSIGNAL */
  residual_t   settled_ma;
  residual_t   settled_md;
  residual_t   settled_la;
  residual_t   settled_cycle4;
  residual_t   settled_cycle5;
  /* verilator lint_on UNUSEDSIGNAL */

  // First pass after LA, in registers named by the cycle after EX in which they hold it
  residual_t   first_cycle4;
  logic [7:0]  dividend_cycle4;
  logic [31:0] divisor_cycle4;
  logic        negate_cycle4;
  residual_t   first_cycle4_done;
  logic [36:0] cycle4_sum;
  logic [36:0] cycle4_carry;
  logic [3:0]  cycle4_first;
  logic [3:0]  cycle4_second;
  residual_t   first_cycle5;
  logic [3:0]  dividend_cycle5;
  logic [31:0] divisor_cycle5;
  logic        negate_cycle5;
  residual_t   first_cycle5_done;
  logic [36:0] cycle5_sum;
  logic [36:0] cycle5_carry;
  logic [3:0]  cycle5_first;
  logic [3:0]  cycle5_second;
  residual_t   first_cycle6;
  logic        negate_cycle6;
  logic [30:0] divisor_cycle6;
  // Only the remainder's low 34 bits and the quotient's low 20 bits go on to the second pass.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] remainder_cycle6;
  residual_t   settled_cycle6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] remainder_cycle7;
  logic [19:0] quotient_cycle7;
  logic [30:0] divisor_cycle7;
  logic [33:0] remainder_cycle8;
  logic [19:0] quotient_cycle8;
  logic [30:0] divisor_cycle8;

  // LA, second pass
  logic [63:0] quotient_between;
  logic [31:0] quotient_final;
  logic [31:0] quotient_final_minus;
  logic [31:0] quotient_plus;
  logic [36:0] sum_final;
  logic [36:0] carry_final;
  logic [36:0] divisor_twice;
  logic [36:0] correction;
  logic [36:0] moved_sum;
  logic [36:0] moved_carry;
  logic [36:0] remainder_scaled;
  logic [36:0] remainder_moved;
  logic        remainder_zero;
  logic        correct;
  logic        step_up;
  logic [36:0] remainder_corrected;
  logic [31:0] remainder_aligned;
  logic [31:0] quotient_corrected;
  logic [31:0] result;

  // The operands and the operation arrive as zero outside a divide.
  assign a = in_a;
  assign b = in_b;
  assign dividend_signed = in_dividend_negative;
  assign divisor_signed = in_divisor_negative;
  assign divisor_zero = ~|b;

  // Negate the divisor by flipping the bits above its lowest one. Each level of the OR tree is kept,
  // or the first mapping pass of synthesis folds the tree into a chain.
  for (genvar level = 0; level < 5; level++) begin : negate_tree
    (* keep *) logic [31:0] lower;
    if (level == 0) begin : first
      assign lower = {b[30:0], 1'b0} | {b[29:0], 2'b00};
    end else begin : next
      assign lower = negate_tree[level - 1].lower | (negate_tree[level - 1].lower << (1 << level));
    end
  end

  assign b_negated = b ^ negate_tree[4].lower;
  assign divisor_magnitude = divisor_signed ? b_negated : b;

  // Count the magnitude's leading zeros beside the negation. A negative divisor's complement has
  // the same count, except for minus a power of two, whose complement has one more.
  assign negative_power = divisor_signed & ~|(b[30:0] & ~b[31:1]);
  assign complement = b ^ {32{divisor_signed}};
  assign count_input = negative_power ? {complement[30:0], 1'b1} : complement;

  // Normalize the divisor on both passes. A zero divisor keeps the dividend in place, so that the
  // remainder comes out as the dividend.
  assign shift = leading_zeros(count_input) & {5{~divisor_zero}};

  assign control_ex.divisor = divisor_magnitude << shift;
  assign control_ex.shift = shift;
  assign control_ex.remainder = in_op[1];
  assign control_ex.is_unsigned = in_op[0];
  assign control_ex.dividend_negative = dividend_signed;
  assign control_ex.divisor_negative = divisor_signed;
  assign control_ex.divisor_zero = divisor_zero;

  // Start the first pass. An unsigned dividend can reach the divisor, so it starts at minus half the
  // divisor and the quotient's bit 31 is flipped at the end. A signed one never passes half the
  // divisor.
  assign dividend_shifted = {{32{dividend_signed}}, a} << shift;
  assign divisor_negated_shifted = {{5{~divisor_zero}}, b_negated} << shift;

  assign start_first.sum = {{4{dividend_shifted[63]}}, dividend_shifted[63:31]};
  assign start_first.carry = in_op[0] ? divisor_negated_shifted : 37'd0;
  assign start_first.quotient = 32'd0;
  assign start_first.quotient_minus = '1;
  assign start_first.digits = '0;

  // resume the second pass with two digits
  assign second_start_sum = {{3{remainder_cycle8[33]}}, remainder_cycle8};
  assign divisor_second = {~divisor_zero, divisor_cycle8};

  qlsc_divider_stage second_ex_stage (
    .in_sum      (second_start_sum),
    .in_carry    (37'd0),
    .in_dividend (dividend_shifted[10:7]),
    .in_divisor  (divisor_second),
    .out_sum     (second_ex_sum),
    .out_carry   (second_ex_carry),
    .out_first   (second_ex_first),
    .out_second  (second_ex_second)
  );

  assign second_ex = {second_ex_sum, second_ex_carry, {12'd0, quotient_cycle8}, {12'd0, quotient_cycle8 - 20'd1}, second_ex_first, second_ex_second};

  always_ff @(posedge clk) begin
    control_ma <= control_ex;
    residual_ma <= in_pass ? second_ex : start_first;
    dividend_ma <= in_pass ? {dividend_shifted[6:0], 13'd0} : dividend_shifted[30:11];
  end

  // retire two digits in MA
  assign settled_ma = settle(residual_ma, control_ma.divisor_negative);

  qlsc_divider_stage ma_stage (
    .in_sum      (residual_ma.sum),
    .in_carry    (residual_ma.carry),
    .in_dividend (dividend_ma[19:16]),
    .in_divisor  (control_ma.divisor),
    .out_sum     (ma_sum),
    .out_carry   (ma_carry),
    .out_first   (ma_first),
    .out_second  (ma_second)
  );

  assign residual_ma_done = {ma_sum, ma_carry, settled_ma.quotient, settled_ma.quotient_minus, ma_first, ma_second};

  always_ff @(posedge clk) begin
    control_md <= control_ma;
    residual_md <= residual_ma_done;
    dividend_md <= dividend_ma[15:0];
  end

  // retire two digits in MD
  assign settled_md = settle(residual_md, control_md.divisor_negative);

  qlsc_divider_stage md_stage (
    .in_sum      (residual_md.sum),
    .in_carry    (residual_md.carry),
    .in_dividend (dividend_md[15:12]),
    .in_divisor  (control_md.divisor),
    .out_sum     (md_sum),
    .out_carry   (md_carry),
    .out_first   (md_first),
    .out_second  (md_second)
  );

  assign residual_md_done = {md_sum, md_carry, settled_md.quotient, settled_md.quotient_minus, md_first, md_second};

  always_ff @(posedge clk) begin
    control_la <= control_md;
    residual_la <= residual_md_done;
    dividend_la <= dividend_md[11:0];
  end

  // retire two digits in LA on the first pass
  assign settled_la = settle(residual_la, control_la.divisor_negative);

  qlsc_divider_stage la_stage (
    .in_sum      (residual_la.sum),
    .in_carry    (residual_la.carry),
    .in_dividend (dividend_la[11:8]),
    .in_divisor  (control_la.divisor),
    .out_sum     (la_sum),
    .out_carry   (la_carry),
    .out_first   (la_first),
    .out_second  (la_second)
  );

  assign first_la_done = {la_sum, la_carry, settled_la.quotient, settled_la.quotient_minus, la_first, la_second};

  always_ff @(posedge clk) begin
    first_cycle4 <= first_la_done;
    dividend_cycle4 <= dividend_la[7:0];
    divisor_cycle4 <= control_la.divisor;
    negate_cycle4 <= control_la.divisor_negative;
  end

  // retire two digits in cycle 4
  assign settled_cycle4 = settle(first_cycle4, negate_cycle4);

  qlsc_divider_stage cycle4_stage (
    .in_sum      (first_cycle4.sum),
    .in_carry    (first_cycle4.carry),
    .in_dividend (dividend_cycle4[7:4]),
    .in_divisor  (divisor_cycle4),
    .out_sum     (cycle4_sum),
    .out_carry   (cycle4_carry),
    .out_first   (cycle4_first),
    .out_second  (cycle4_second)
  );

  assign first_cycle4_done = {cycle4_sum, cycle4_carry, settled_cycle4.quotient, settled_cycle4.quotient_minus, cycle4_first, cycle4_second};

  always_ff @(posedge clk) begin
    first_cycle5 <= first_cycle4_done;
    dividend_cycle5 <= dividend_cycle4[3:0];
    divisor_cycle5 <= divisor_cycle4;
    negate_cycle5 <= negate_cycle4;
  end

  // retire two digits in cycle 5
  assign settled_cycle5 = settle(first_cycle5, negate_cycle5);

  qlsc_divider_stage cycle5_stage (
    .in_sum      (first_cycle5.sum),
    .in_carry    (first_cycle5.carry),
    .in_dividend (dividend_cycle5),
    .in_divisor  (divisor_cycle5),
    .out_sum     (cycle5_sum),
    .out_carry   (cycle5_carry),
    .out_first   (cycle5_first),
    .out_second  (cycle5_second)
  );

  assign first_cycle5_done = {cycle5_sum, cycle5_carry, settled_cycle5.quotient, settled_cycle5.quotient_minus, cycle5_first, cycle5_second};

  always_ff @(posedge clk) begin
    first_cycle6 <= first_cycle5_done;
    negate_cycle6 <= negate_cycle5;
    divisor_cycle6 <= divisor_cycle5[30:0];
  end

  // Add up the residual in cycle 6. It stays within two thirds of the divisor, so 34 bits hold it.
  assign remainder_cycle6 = first_cycle6.sum + first_cycle6.carry;
  assign settled_cycle6 = settle(first_cycle6, negate_cycle6);

  always_ff @(posedge clk) begin
    remainder_cycle7 <= remainder_cycle6[33:0];
    quotient_cycle7 <= settled_cycle6.quotient[19:0];
    divisor_cycle7 <= divisor_cycle6;
    remainder_cycle8 <= remainder_cycle7;
    quotient_cycle8 <= quotient_cycle7;
    divisor_cycle8 <= divisor_cycle7;
  end

  // form the final quotient and its neighbours in LA
  assign quotient_between = append_digit(residual_la.quotient, residual_la.quotient_minus, residual_la.digits[1], control_la.divisor_negative);
  assign quotient_final = settled_la.quotient;
  assign quotient_final_minus = settled_la.quotient_minus;
  assign quotient_plus = append_digit_plus(quotient_between[63:32], quotient_between[31:0], residual_la.digits[0], control_la.divisor_negative);

  // The remainder and its correction by one divisor are twice the true ones, shifted left by the
  // normalizing shift. The correction moves the remainder toward the dividend's sign.
  assign sum_final = residual_la.sum;
  assign carry_final = residual_la.carry;
  assign divisor_twice = {4'b0000, control_la.divisor, 1'b0};
  assign correction = control_la.dividend_negative ? ~divisor_twice : divisor_twice;
  assign moved_sum = sum_final ^ carry_final ^ correction;
  assign moved_carry = {(sum_final[35:0] & carry_final[35:0]) | (sum_final[35:0] & correction[35:0]) | (carry_final[35:0] & correction[35:0]), control_la.dividend_negative};

  // Add both with Kogge-Stone trees. Each generate level is kept, as for the OR tree in EX. The
  // top level's propagate and the carry out are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar level = 0; level < 7; level++) begin : remainder_tree
    (* keep *) logic [36:0] carry_generate;
    logic [36:0] carry_propagate;
    if (level == 0) begin : first
      assign carry_generate = sum_final & carry_final;
      assign carry_propagate = sum_final ^ carry_final;
    end else begin : next
      assign {carry_generate, carry_propagate} = prefix_level(remainder_tree[level - 1].carry_generate, remainder_tree[level - 1].carry_propagate, level - 1);
    end
  end

  for (genvar level = 0; level < 7; level++) begin : moved_tree
    (* keep *) logic [36:0] carry_generate;
    logic [36:0] carry_propagate;
    if (level == 0) begin : first
      assign carry_generate = moved_sum & moved_carry;
      assign carry_propagate = moved_sum ^ moved_carry;
    end else begin : next
      assign {carry_generate, carry_propagate} = prefix_level(moved_tree[level - 1].carry_generate, moved_tree[level - 1].carry_propagate, level - 1);
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

  assign remainder_scaled = remainder_tree[0].carry_propagate ^ {remainder_tree[6].carry_generate[35:0], 1'b0};
  assign remainder_moved = moved_tree[0].carry_propagate ^ {moved_tree[6].carry_generate[35:0], 1'b0};
  assign remainder_zero = ((sum_final ^ carry_final) == {(sum_final[35:0] | carry_final[35:0]), 1'b0});

  // correct toward the dividend's sign
  assign correct = control_la.dividend_negative ? (~remainder_scaled[36] & ~remainder_zero) : remainder_scaled[36];
  assign step_up = control_la.dividend_negative ^ control_la.divisor_negative;
  assign remainder_corrected = correct ? remainder_moved : remainder_scaled;

  always_comb begin
    if (!correct) begin
      quotient_corrected = quotient_final;
    end else if (step_up) begin
      quotient_corrected = quotient_plus;
    end else begin
      quotient_corrected = quotient_final_minus;
    end
  end

  assign remainder_aligned = 32'(($signed(remainder_corrected) >>> control_la.shift) >>> 1);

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

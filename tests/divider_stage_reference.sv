// Divider stage of two sequential selections

module divider_stage_reference (
  input  logic [36:0] in_sum,
  input  logic [36:0] in_carry,
  input  logic [3:0]  in_dividend,
  input  logic [31:0] in_divisor,
  output logic [36:0] out_sum,
  output logic [36:0] out_carry,
  output logic [3:0]  out_first,
  output logic [3:0]  out_second
);

  // A digit of zero has no bit set.
  typedef struct packed {
    logic plus_two;
    logic plus_one;
    logic minus_one;
    logic minus_two;
  } digit_t;

  // Selection limits for the residual estimate in sixteenths, by the divisor's three bits after its
  // leading one. A digit is the number of limits reached, minus two. Some limits leave no margin,
  // so the estimate must be the sum of the truncated sum and carry, exactly as formed here.
  // Each table is one packed constant, entry 0 first, because Icarus takes no array parameter.
  localparam logic [63:0] LIMIT_MINUS_ONE = {8'(-13), 8'(-15), 8'(-16), 8'(-18), 8'(-20), 8'(-21), 8'(-23), 8'(-25)};
  localparam logic [63:0] LIMIT_ZERO = {8'(-5), 8'(-6), 8'(-6), 8'(-7), 8'(-8), 8'(-8), 8'(-9), 8'(-10)};
  localparam logic [63:0] LIMIT_ONE = {8'(3), 8'(4), 8'(4), 8'(4), 8'(5), 8'(5), 8'(5), 8'(6)};
  localparam logic [63:0] LIMIT_TWO = {8'(12), 8'(14), 8'(15), 8'(16), 8'(18), 8'(19), 8'(20), 8'(22)};

  // read one entry of a limit table
  function automatic logic [7:0] limit(input logic [63:0] limits, input logic [2:0] index);
    return limits[8 * (7 - index) +: 8];
  endfunction

  // test whether sum + carry + offset is not negative, in 8 bits
  function automatic logic at_least(input logic [7:0] sum, input logic [7:0] carry, input logic [7:0] offset);
    logic [7:0] half_sum;
    logic [7:0] half_carry;
    logic [6:0] carry_generate;
    logic [6:0] carry_propagate;
    half_sum = (sum ^ carry) ^ offset;
    half_carry = {(sum[6:0] & carry[6:0]) | ((sum[6:0] ^ carry[6:0]) & offset[6:0]), 1'b0};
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

  // select a digit from the residual's top bits before its shift
  function automatic digit_t select_digit(input logic [7:0] sum, input logic [7:0] carry, input logic [2:0] index);
    digit_t digit;
    logic   reach_minus_one;
    logic   reach_zero;
    logic   reach_one;
    logic   reach_two;
    reach_minus_one = at_least(sum, carry, -limit(LIMIT_MINUS_ONE, index));
    reach_zero = at_least(sum, carry, -limit(LIMIT_ZERO, index));
    reach_one = at_least(sum, carry, -limit(LIMIT_ONE, index));
    reach_two = at_least(sum, carry, -limit(LIMIT_TWO, index));
    digit.plus_two = reach_two;
    digit.plus_one = reach_one & ~reach_two;
    digit.minus_one = reach_minus_one & ~reach_zero;
    digit.minus_two = ~reach_minus_one;
    return digit;
  endfunction

  // shift in two dividend bits and subtract the digit's multiple
  function automatic logic [73:0] subtract_multiple(input logic [36:0] sum, input logic [36:0] carry, input logic [1:0] dividend_bits, input digit_t digit, input logic [31:0] divisor);
    logic [36:0] shifted_sum;
    logic [36:0] shifted_carry;
    logic [36:0] single;
    logic [36:0] double;
    logic [36:0] multiple;
    logic [36:0] next_sum;
    logic [36:0] next_carry;
    single = {4'b0000, divisor, 1'b0};
    double = {3'b000, divisor, 2'b00};
    shifted_sum = (sum << 2) | {35'd0, dividend_bits};
    shifted_carry = (carry << 2) | {36'd0, digit.plus_one | digit.plus_two};
    multiple = ({37{digit.plus_one}} & ~single) | ({37{digit.plus_two}} & ~double) | ({37{digit.minus_one}} & single) | ({37{digit.minus_two}} & double);
    next_sum = shifted_sum ^ shifted_carry ^ multiple;
    next_carry = ((shifted_sum & shifted_carry) | (shifted_sum & multiple) | (shifted_carry & multiple)) << 1;
    return {next_sum, next_carry};
  endfunction

  digit_t      first_digit;
  digit_t      second_digit;
  logic [36:0] between_sum;
  logic [36:0] between_carry;

  // select each digit after the previous subtraction
  assign first_digit = select_digit(in_sum[34:27], in_carry[34:27], in_divisor[30:28]);
  assign {between_sum, between_carry} = subtract_multiple(in_sum, in_carry, in_dividend[3:2], first_digit, in_divisor);
  assign second_digit = select_digit(between_sum[34:27], between_carry[34:27], in_divisor[30:28]);
  assign {out_sum, out_carry} = subtract_multiple(between_sum, between_carry, in_dividend[1:0], second_digit, in_divisor);

  assign out_first = first_digit;
  assign out_second = second_digit;

endmodule

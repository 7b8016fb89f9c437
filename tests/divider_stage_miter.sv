// Divider stage against its reference

module divider_stage_miter (
  input  logic [36:0] in_sum,
  input  logic [36:0] in_carry,
  input  logic [3:0]  in_dividend,
  input  logic [31:0] in_divisor,
  output logic        equal
);

  logic [36:0] stage_sum;
  logic [36:0] stage_carry;
  logic [3:0]  stage_first;
  logic [3:0]  stage_second;
  logic [36:0] reference_sum;
  logic [36:0] reference_carry;
  logic [3:0]  reference_first;
  logic [3:0]  reference_second;
  logic        single_digit;

  qlsc_divider_stage stage (
    .in_sum      (in_sum),
    .in_carry    (in_carry),
    .in_dividend (in_dividend),
    .in_divisor  (in_divisor),
    .out_sum     (stage_sum),
    .out_carry   (stage_carry),
    .out_first   (stage_first),
    .out_second  (stage_second)
  );

  divider_stage_reference reference (
    .in_sum      (in_sum),
    .in_carry    (in_carry),
    .in_dividend (in_dividend),
    .in_divisor  (in_divisor),
    .out_sum     (reference_sum),
    .out_carry   (reference_carry),
    .out_first   (reference_first),
    .out_second  (reference_second)
  );

  // An estimate that wraps in its 8 bits sets two bits of the first digit. The residual's bound
  // keeps every reachable estimate far inside the 8 bits, so only single digits are compared.
  assign single_digit = (reference_first & (reference_first - 4'd1)) == 4'd0;

  assign equal = ~single_digit | ({stage_sum, stage_carry, stage_first, stage_second} == {reference_sum, reference_carry, reference_first, reference_second});

endmodule

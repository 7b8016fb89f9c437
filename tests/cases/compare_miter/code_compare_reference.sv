// Commit code compare, encoded form

module code_compare_reference (
  input  logic [31:0] result,
  input  logic [31:0] divide_result,
  input  logic        divide,
  input  logic [38:0] entry,
  input  logic        flip_valid,
  input  logic [5:0]  flip_bit,
  output logic        equal
);

  logic [38:0] code;
  logic [38:0] flip;

  // select the WB result, encode it, flip one bit and compare the whole word
  qlsc_secded_enc encoder (
    .data (divide ? divide_result : result),
    .code (code)
  );

  assign flip = flip_valid ? (39'd1 << flip_bit) : 39'd0;
  assign equal = (code ^ flip) == entry;

endmodule

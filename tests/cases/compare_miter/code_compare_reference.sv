// Commit code compare, encoded form

module code_compare_reference (
  input  logic [31:0] data,
  input  logic [38:0] entry,
  input  logic        flip_valid,
  input  logic [5:0]  flip_bit,
  output logic        equal
);

  logic [38:0] code;
  logic [38:0] flip;

  // encode the trailing result, flip one bit and compare the whole word
  qlsc_secded_enc encoder (
    .data (data),
    .code (code)
  );

  assign flip = flip_valid ? (39'd1 << flip_bit) : 39'd0;
  assign equal = (code ^ flip) == entry;

endmodule

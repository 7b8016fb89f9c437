// Commit code compare without the flip's check bits

module qlsc_code_compare (
  input  logic [31:0] result,
  input  logic [31:0] divide_result,
  input  logic        divide,
  input  logic [38:0] entry,
  input  logic        flip_valid,
  input  logic [5:0]  flip_bit,
  output logic        equal
);

  logic [38:0] flip_pattern;
  logic [31:0] flip_data;
  logic [31:0] expected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] entry_recoded;
  logic [38:0] flip_recoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  entry_syndrome;
  logic [6:0]  flip_syndrome;
  logic        result_equal;
  logic        divide_equal;
  logic        data_equal;
  logic        syndrome_equal;

  // A bit number of 39 or more flips nothing.
  assign flip_pattern = 39'd1 << flip_bit;
  assign flip_data = flip_valid ? flip_pattern[31:0] : 32'd0;

  // The trailing word is compared as data only, without its encoder. The code is linear, so with
  // the data equal, its check bits match exactly when the entry's syndrome equals the flip's.
  // The flip is applied to the entry, which comes from registers, and each WB result is compared
  // before the multiplexer, so that the late data meet only the equality and one select.
  assign expected = entry[31:0] ^ flip_data;
  assign result_equal = result == expected;
  assign divide_equal = divide_result == expected;
  assign data_equal = divide ? divide_equal : result_equal;

  // form both syndromes
  qlsc_secded_enc entry_encoder (
    .data (entry[31:0]),
    .code (entry_recoded)
  );

  qlsc_secded_enc flip_encoder (
    .data (flip_pattern[31:0]),
    .code (flip_recoded)
  );

  assign entry_syndrome = entry_recoded[38:32] ^ entry[38:32];
  assign flip_syndrome = flip_valid ? flip_recoded[38:32] : 7'd0;
  assign syndrome_equal = entry_syndrome == flip_syndrome;

  assign equal = data_equal & syndrome_equal;

endmodule

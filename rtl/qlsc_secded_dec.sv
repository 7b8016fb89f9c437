// SEC-DED decoder

module qlsc_secded_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // same rows as qlsc_secded_enc, row 0 first
  localparam logic [223:0] ROW_MASK = {
    32'h00001FFF,
    32'h003FE00F,
    32'h0FC1E0F0,
    32'h71CE2311,
    32'hB6724C22,
    32'hDA949544,
    32'hED291A88
  };

  logic [31:0] code_data;
  logic [6:0]  code_check;
  logic [6:0]  syndrome;
  logic [31:0] data_flip;
  logic [6:0]  check_flip;

  assign code_data = code[31:0];
  assign code_check = code[38:32];

  // form syndrome
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      syndrome[i] = code_check[i] ^ (^(code_data & ROW_MASK[32 * (6 - i) +: 32]));
    end
  end

  // match syndrome against each column
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [6:0] column;
      for (int i = 0; i < 7; i++) begin
        column[i] = ROW_MASK[32 * (6 - i) + j];
      end
      data_flip[j] = (syndrome == column);
    end
    for (int i = 0; i < 7; i++) begin
      check_flip[i] = (syndrome == 7'(1 << i));
    end
  end

  // correct and classify
  assign data = code_data ^ data_flip;
  assign corrected = (|data_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule

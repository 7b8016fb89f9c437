// SEC-DED encoder

module qlsc_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Hsiao rows: 32 distinct weight-3 columns, 13 or 14 bits a row
  // The rows are one packed constant, row 0 first, because Icarus takes no array parameter.
  localparam logic [223:0] ROW_MASK = {
    32'h00001FFF,
    32'h003FE00F,
    32'h0FC1E0F0,
    32'h71CE2311,
    32'hB6724C22,
    32'hDA949544,
    32'hED291A88
  };

  logic [6:0] check;

  // form check bits
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & ROW_MASK[32 * (6 - i) +: 32]);
    end
  end

  assign code = {check, data};

endmodule

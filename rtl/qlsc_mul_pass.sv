// Multiply pass

module qlsc_mul_pass #(
  parameter int MUL_A_WIDTH = 16,
  parameter int MUL_B_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   in_valid,
  input  logic [MUL_A_WIDTH-1:0] in_a,
  input  logic                   in_a_signed,
  input  logic [MUL_B_WIDTH-1:0] in_b,
  input  logic                   in_b_signed,
  input  logic [5:0]             in_shift,
  input  logic [63:0]            acc_in,
  output logic [63:0]            out_acc
);

  localparam int WIDTH = MUL_A_WIDTH + MUL_B_WIDTH;
  localparam int ROWS = MUL_B_WIDTH + 1;

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // count 3:2 levels down to two rows
  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Row r of level l is tree[row_base(l, r) +: WIDTH]. The tree is one flat vector because
  // Icarus takes no variable index into a packed array of more than one dimension.
  function automatic int row_base(int level, int row);
    return (level * ROWS + row) * WIDTH;
  endfunction

  // Negated terms of a signed top bit are complemented, and this row adds their -1 weights.
  localparam logic [WIDTH-1:0] FIX_A = ((WIDTH'(1) << (MUL_B_WIDTH - 1)) - WIDTH'(1)) << (MUL_A_WIDTH - 1);
  localparam logic [WIDTH-1:0] FIX_B = ((WIDTH'(1) << (MUL_A_WIDTH - 1)) - WIDTH'(1)) << (MUL_B_WIDTH - 1);
  localparam logic [WIDTH-1:0] FIX_TOP = WIDTH'(1) << (WIDTH - 2);
  localparam logic [WIDTH-1:0] FIX_SIGNED_A = -(FIX_A + FIX_TOP);
  localparam logic [WIDTH-1:0] FIX_SIGNED_B = -(FIX_B + FIX_TOP);
  localparam logic [WIDTH-1:0] FIX_SIGNED_BOTH = -(FIX_A + FIX_B);

  if (WIDTH > 64) begin : width_check
    $error("qlsc_mul_pass: product wider than the accumulator");
  end

  logic [MUL_A_WIDTH-1:0] a;
  logic [MUL_B_WIDTH-1:0] b;
  logic                   a_signed;
  logic                   b_signed;
  logic [(LEVELS+1)*ROWS*WIDTH-1:0] tree;
  logic [WIDTH-1:0]       product_sum;
  logic [WIDTH-1:0]       product_q;
  logic [5:0]             shift_q;
  logic                   signed_q;
  logic [63:0]            product_extended;
  logic [63:0]            product_shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   product_carry;
  logic                   accumulate_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  // gate operands outside a pass
  assign a = in_a & {MUL_A_WIDTH{in_valid}};
  assign b = in_b & {MUL_B_WIDTH{in_valid}};
  assign a_signed = in_a_signed & in_valid;
  assign b_signed = in_b_signed & in_valid;

  // form partial products and reduce them
  always_comb begin
    tree = '0;

    for (int j = 0; j < MUL_B_WIDTH; j++) begin
      for (int i = 0; i < MUL_A_WIDTH; i++) begin
        logic negate;
        negate = ((i == MUL_A_WIDTH - 1) & a_signed) ^ ((j == MUL_B_WIDTH - 1) & b_signed);
        if (i + j < WIDTH) begin
          tree[row_base(0, j) + i + j] = (a[i] & b[j]) ^ negate;
        end
      end
    end
    case ({a_signed, b_signed})
      2'b10:   tree[row_base(0, MUL_B_WIDTH) +: WIDTH] = FIX_SIGNED_A;
      2'b01:   tree[row_base(0, MUL_B_WIDTH) +: WIDTH] = FIX_SIGNED_B;
      2'b11:   tree[row_base(0, MUL_B_WIDTH) +: WIDTH] = FIX_SIGNED_BOTH;
      default: tree[row_base(0, MUL_B_WIDTH) +: WIDTH] = '0;
    endcase

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < rows_after(level) / 3) begin
          logic [WIDTH-1:0] x;
          logic [WIDTH-1:0] y;
          logic [WIDTH-1:0] z;
          x = tree[row_base(level, 3 * group) +: WIDTH];
          y = tree[row_base(level, 3 * group + 1) +: WIDTH];
          z = tree[row_base(level, 3 * group + 2) +: WIDTH];
          tree[row_base(level + 1, 2 * group) +: WIDTH] = x ^ y ^ z;
          tree[row_base(level + 1, 2 * group + 1) +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int row = 0; row < 2; row++) begin
        if (row < rows_after(level) % 3) begin
          tree[row_base(level + 1, 2 * (rows_after(level) / 3) + row) +: WIDTH] = tree[row_base(level, 3 * (rows_after(level) / 3) + row) +: WIDTH];
        end
      end
    end
  end

  // The pair is added in EX, where the tree leaves time, so that MA only shifts and accumulates.
  // Both additions use the prefix adder with kept levels, since synthesis folds an unkept carry
  // tree into a chain of about 60 gates.
  qlsc_adder #(
    .WIDTH (WIDTH)
  ) product_adder (
    .a         (tree[row_base(LEVELS, 0) +: WIDTH]),
    .b         (tree[row_base(LEVELS, 1) +: WIDTH]),
    .carry_in  (1'b0),
    .sum       (product_sum),
    .carry_out (product_carry)
  );

  // register the product
  always_ff @(posedge clk) begin
    product_q <= product_sum;
    shift_q <= in_shift;
    signed_q <= a_signed | b_signed;
  end

  // extend, shift and accumulate
  assign product_extended = {{(64 - WIDTH){signed_q & product_q[WIDTH-1]}}, product_q};
  assign product_shifted = product_extended << shift_q;

  qlsc_adder #(
    .WIDTH (64)
  ) accumulate_adder (
    .a         (acc_in),
    .b         (product_shifted),
    .carry_in  (1'b0),
    .sum       (out_acc),
    .carry_out (accumulate_carry)
  );

endmodule

// Parallel-prefix adder

module qlsc_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // Sklansky tree: at each level, every bit in the upper half of a group takes the carry of the
  // lower half's top bit. Each level is kept, or the first mapping pass of synthesis folds the
  // tree into a ripple chain.
  (* keep *) logic [LEVELS:0][WIDTH-1:0]   generate_bits;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;

  // The carry in enters as the generate of bit 0.
  assign half_sum = a ^ b;
  assign generate_bits[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum;

  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    for (genvar i = 0; i < WIDTH; i++) begin : bits
      localparam int HALF = 1 << (level - 1);
      localparam int SOURCE = ((i / HALF) * HALF) - 1;
      if ((i / HALF) % 2 == 1) begin : combine
        assign generate_bits[level][i] = generate_bits[level - 1][i] | (propagate_bits[level - 1][i] & generate_bits[level - 1][SOURCE]);
        if (level < LEVELS) begin : span
          assign propagate_bits[level][i] = propagate_bits[level - 1][i] & propagate_bits[level - 1][SOURCE];
        end
      end else begin : pass
        assign generate_bits[level][i] = generate_bits[level - 1][i];
        if (level < LEVELS) begin : span
          assign propagate_bits[level][i] = propagate_bits[level - 1][i];
        end
      end
    end
  end

  assign carry = {generate_bits[LEVELS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule

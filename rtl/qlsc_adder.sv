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

  logic [WIDTH-1:0] generate_bits [LEVELS + 1];
  logic [WIDTH-1:0] propagate_bits [LEVELS + 1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;

  // Kogge-Stone tree; the carry in enters as the generate of bit 0
  always_comb begin
    half_sum = a ^ b;
    generate_bits[0] = a & b;
    propagate_bits[0] = half_sum;
    generate_bits[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_bits[level + 1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i - (1 << level)]);
          propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - (1 << level)];
        end else begin
          generate_bits[level + 1][i] = generate_bits[level][i];
          propagate_bits[level + 1][i] = propagate_bits[level][i];
        end
      end
    end
  end

  assign carry = {generate_bits[LEVELS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule

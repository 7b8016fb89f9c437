// Feed-through registers

module qlsc_feedthrough (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [143:0] in_data,
  output logic         out_valid,
  output logic [143:0] out_data
);

  logic         west_valid;
  logic [143:0] west_data;

  // Two stages without reset
  // The stream must pass a core reset without a gap, so neither stage is reset.
  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    west_data <= in_data;
    out_valid <= west_valid;
    out_data <= west_data;
  end

endmodule

// Quail-LSC lockstep cluster

module quail_lsc #(
  parameter int MUL_A_WIDTH = 16,
  parameter int MUL_B_WIDTH = 16
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  // feed-through
  input  logic         ft_in_valid,
  input  logic [143:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [143:0] ft_out_data,
  // AHB-Lite slave (clk_fabric)
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  // events (clk_core)
  output logic         fault,
  output logic [7:0]   irq,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_rst_n;
  logic fabric_rst_n;

  // Reset synchronizers
  qlsc_reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  qlsc_reset_sync fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // Feed-through
  qlsc_feedthrough feedthrough (
    .clk       (clk_core),
    .in_valid  (ft_in_valid),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_data  (ft_out_data)
  );

  // Outputs not yet driven by their units
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign hrdata = 32'h0;
  assign fault = 1'b0;
  assign irq = 8'h00;

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

endmodule

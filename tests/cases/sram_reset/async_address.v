// SRAM address register with an asynchronous reset

module sram_reset_case (clk_core, rst_core_n, address, enable);
  input clk_core;
  input rst_core_n;
  input address;
  input enable;
  wire high;
  wire low;
  wire address_q;
  wire address_n;
  wire enable_q;
  wire [47:0] dout;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  // Address bit reset by the port, which the check must refuse
  sg13g2_dfrbpq_1 address_reg (.CLK(clk_core), .D(address), .RESET_B(rst_core_n), .Q(address_q));
  sg13g2_inv_1 address_inv (.A(address_q), .Y(address_n));

  // Enable with its reset tied off
  sg13g2_dfrbpq_1 enable_reg (.CLK(clk_core), .D(enable), .RESET_B(high), .Q(enable_q));

  RM_IHPSG13_1P_256x48_c2_bm_bist memory (
    .A_CLK(clk_core),
    .A_MEN(enable_q),
    .A_WEN(low),
    .A_REN(enable_q),
    .A_ADDR({low, low, low, low, low, low, low, address_n}),
    .A_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_DLY(high),
    .A_DOUT(dout),
    .A_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_BIST_CLK(clk_core),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .A_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_BIST_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low})
  );

endmodule

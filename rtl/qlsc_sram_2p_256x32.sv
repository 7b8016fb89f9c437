// Two-port 256x32 SRAM wrapper

module qlsc_sram_2p_256x32 (
  input  logic        clk,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rdata,
  input  logic        mbist_en,
  input  logic        mbist_clear,
  input  logic        mbist_valid,
  input  logic        mbist_port,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_check,
  output logic        mbist_fail
);

  logic        bist_en;
  logic        bist_men_a;
  logic        bist_men_b;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic [31:0] bist_rdata_a;

  // Memory BIST collar
  qlsc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) collar (
    .clk         (clk),
    .mbist_en    (mbist_en),
    .mbist_clear (mbist_clear),
    .mbist_valid (mbist_valid),
    .mbist_port  (mbist_port),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .mbist_check (mbist_check),
    .bist_en     (bist_en),
    .bist_men_a  (bist_men_a),
    .bist_men_b  (bist_men_b),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .rdata_a     (bist_rdata_a),
    .rdata_b     (rdata),
    .mbist_fail  (mbist_fail)
  );

  // Kit macro, port A writes and port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (wr_req),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men_a),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm),
    .B_CLK       (clk),
    .B_MEN       (rd_req),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men_b),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   (bist_bm)
  );

  // Read data registers at the macro pins
  // Port A is read only by memory BIST, so it has its own capture register.
  always_ff @(posedge clk) begin
    rdata <= dout_b;
    bist_rdata_a <= dout_a;
  end

endmodule

// Single-port 256x48 SRAM wrapper

module qlsc_sram_1p_256x48 (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic [47:0] wmask,
  output logic [47:0] rdata,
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
  logic        bist_men;
  logic        bist_men_unused;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [47:0] bist_din;
  logic [47:0] bist_bm;
  logic [47:0] dout;

  // Memory BIST collar
  qlsc_mbist_collar #(
    .WIDTH    (48),
    .TWO_PORT (1'b0)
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
    .bist_men_a  (bist_men),
    .bist_men_b  (bist_men_unused),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .rdata_a     (rdata),
    .rdata_b     (rdata),
    .mbist_fail  (mbist_fail)
  );

  // Kit macro
  RM_IHPSG13_1P_256x48_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Read data register at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule

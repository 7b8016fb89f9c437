// Register file of one pipeline

module qlsc_regfile (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clear_busy,
  // read, port B of each set
  input  logic        rd_req,
  input  logic [7:0]  rs1_addr,
  input  logic [7:0]  rs2_addr,
  output logic [38:0] rs1_code,
  output logic [38:0] rs2_code,
  // write, port A of both sets
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [38:0] wr_code,
  input  logic [6:0]  wr_check_flip,
  // memory BIST
  input  logic        mbist_en,
  input  logic        mbist_clear,
  input  logic        mbist_valid,
  input  logic        mbist_port,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_check,
  output logic [3:0]  mbist_fail
);

  logic [8:0]  clear_count;
  logic        port_a_req;
  logic [7:0]  port_a_addr;
  logic [31:0] port_a_data;
  logic [6:0]  port_a_check;
  logic [6:0]  port_a_check_rs1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] rs1_check_word;
  logic [15:0] rs2_check_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clear every word after reset. Zero data has zero check bits in this code.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
    end else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clear_busy = ~clear_count[8];

  // port A: the clear or one write
  assign port_a_req = clear_busy | wr_req;
  assign port_a_addr = clear_busy ? clear_count[7:0] : wr_addr;
  assign port_a_data = clear_busy ? 32'h00000000 : wr_code[31:0];
  assign port_a_check = clear_busy ? 7'd0 : wr_code[38:32];
  assign port_a_check_rs1 = clear_busy ? 7'd0 : (wr_code[38:32] ^ wr_check_flip);

  // rs1 set
  qlsc_sram_2p_256x32 rs1_data_bank (
    .clk         (clk),
    .wr_req      (port_a_req),
    .wr_addr     (port_a_addr),
    .wr_data     (port_a_data),
    .rd_req      (rd_req),
    .rd_addr     (rs1_addr),
    .rdata       (rs1_code[31:0]),
    .mbist_en    (mbist_en),
    .mbist_clear (mbist_clear),
    .mbist_valid (mbist_valid),
    .mbist_port  (mbist_port),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .mbist_check (mbist_check),
    .mbist_fail  (mbist_fail[0])
  );

  qlsc_sram_2p_256x16 rs1_check_bank (
    .clk         (clk),
    .wr_req      (port_a_req),
    .wr_addr     (port_a_addr),
    .wr_data     ({9'd0, port_a_check_rs1}),
    .rd_req      (rd_req),
    .rd_addr     (rs1_addr),
    .rdata       (rs1_check_word),
    .mbist_en    (mbist_en),
    .mbist_clear (mbist_clear),
    .mbist_valid (mbist_valid),
    .mbist_port  (mbist_port),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .mbist_check (mbist_check),
    .mbist_fail  (mbist_fail[1])
  );

  // rs2 set
  qlsc_sram_2p_256x32 rs2_data_bank (
    .clk         (clk),
    .wr_req      (port_a_req),
    .wr_addr     (port_a_addr),
    .wr_data     (port_a_data),
    .rd_req      (rd_req),
    .rd_addr     (rs2_addr),
    .rdata       (rs2_code[31:0]),
    .mbist_en    (mbist_en),
    .mbist_clear (mbist_clear),
    .mbist_valid (mbist_valid),
    .mbist_port  (mbist_port),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .mbist_check (mbist_check),
    .mbist_fail  (mbist_fail[2])
  );

  qlsc_sram_2p_256x16 rs2_check_bank (
    .clk         (clk),
    .wr_req      (port_a_req),
    .wr_addr     (port_a_addr),
    .wr_data     ({9'd0, port_a_check}),
    .rd_req      (rd_req),
    .rd_addr     (rs2_addr),
    .rdata       (rs2_check_word),
    .mbist_en    (mbist_en),
    .mbist_clear (mbist_clear),
    .mbist_valid (mbist_valid),
    .mbist_port  (mbist_port),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .mbist_check (mbist_check),
    .mbist_fail  (mbist_fail[3])
  );

  assign rs1_code[38:32] = rs1_check_word[6:0];
  assign rs2_code[38:32] = rs2_check_word[6:0];

endmodule

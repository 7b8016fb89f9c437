// Code banks with fetch and bus access

module qlsc_fetch (
  input  logic        clk,
  input  logic        rst_n,
  // fetch in TS, word in ID
  input  logic        fetch_req,
  input  logic [8:0]  fetch_addr,
  output logic        fetch_lost,
  output logic [38:0] fetch_code,
  // bus access, held until done
  input  logic        code_req,
  input  logic        code_write,
  input  logic [8:0]  code_addr,
  input  logic [31:0] code_wdata,
  input  logic [6:0]  code_check_flip,
  output logic        code_done,
  output logic [31:0] code_rdata,
  output logic        code_rerror,
  output logic        code_corrected,
  // memory BIST
  input  logic        mbist_en,
  input  logic        mbist_clear,
  input  logic        mbist_valid,
  input  logic        mbist_port,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_check,
  output logic [1:0]  mbist_fail
);

  logic        access_busy;
  logic        access_pending;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [38:0] access_code;
  logic [3:0]  access_wait;
  logic        access_take;
  logic        access_blocked;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_bank1;
  logic        read_bank2;
  logic        write_stage1;
  logic [38:0] write_code;
  logic [38:0] read_code;
  logic [31:0] read_data;
  logic        read_corrected;
  logic        read_uncorrectable;
  logic [1:0]  bank_req;
  logic [1:0]  bank_write;
  logic [7:0]  bank_addr [2];
  logic [47:0] bank_rdata [2];
  logic        fetch_bank1;
  logic        fetch_bank2;

  // encode a bus write
  qlsc_secded_enc write_encoder (
    .data (code_wdata),
    .code (write_code)
  );

  // Take a bus request once; the next one is taken after done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_pending <= 1'b0;
      access_wait <= 4'd0;
    end else begin
      if (code_req & ~access_busy & ~code_done) begin
        access_busy <= 1'b1;
        access_pending <= 1'b1;
        access_wait <= 4'd0;
      end else if (access_take) begin
        access_pending <= 1'b0;
      end else if (access_pending & ~access_wait[3]) begin
        access_wait <= access_wait + 4'd1;
      end
      if (code_done) begin
        access_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_req & ~access_busy & ~code_done) begin
      access_write <= code_write;
      access_addr <= code_addr;
      access_code <= {write_code[38:32] ^ code_check_flip, write_code[31:0]};
    end
  end

  // A fetch wins its bank until the bus request has waited eight cycles.
  assign access_blocked = fetch_req & (fetch_addr[8] == access_addr[8]) & ~access_wait[3];
  assign access_take = access_pending & ~access_blocked;
  assign fetch_lost = fetch_req & access_pending & (fetch_addr[8] == access_addr[8]) & access_wait[3];

  // bank pins
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (access_take & (access_addr[8] == 1'(b))) begin
        bank_req[b] = 1'b1;
        bank_write[b] = access_write;
        bank_addr[b] = access_addr[7:0];
      end else begin
        bank_req[b] = fetch_req & (fetch_addr[8] == 1'(b));
        bank_write[b] = 1'b0;
        bank_addr[b] = fetch_addr[7:0];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    qlsc_sram_1p_256x48 code_bank (
      .clk         (clk),
      .req         (bank_req[b]),
      .write       (bank_write[b]),
      .read        (bank_req[b] & ~bank_write[b]),
      .addr        (bank_addr[b]),
      .wdata       ({9'd0, access_code}),
      .wmask       ({48{1'b1}}),
      .rdata       (bank_rdata[b]),
      .mbist_en    (mbist_en),
      .mbist_clear (mbist_clear),
      .mbist_valid (mbist_valid),
      .mbist_port  (mbist_port),
      .mbist_write (mbist_write),
      .mbist_addr  (mbist_addr),
      .mbist_value (mbist_value),
      .mbist_check (mbist_check),
      .mbist_fail  (mbist_fail[b])
    );
  end

  // fetch word to ID
  always_ff @(posedge clk) begin
    fetch_bank1 <= fetch_addr[8];
    fetch_bank2 <= fetch_bank1;
  end

  assign fetch_code = fetch_bank2 ? bank_rdata[1][38:0] : bank_rdata[0][38:0];

  // bus read: word two cycles after the access, corrected and registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      write_stage1 <= 1'b0;
    end else begin
      read_stage1 <= access_take & ~access_write;
      read_stage2 <= read_stage1;
      write_stage1 <= access_take & access_write;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= access_addr[8];
    read_bank2 <= read_bank1;
  end

  assign read_code = read_bank2 ? bank_rdata[1][38:0] : bank_rdata[0][38:0];

  qlsc_secded_dec read_decoder (
    .code          (read_code),
    .data          (read_data),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_done <= 1'b0;
    end else begin
      code_done <= read_stage2 | write_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_rdata <= 32'h00000000;
      code_rerror <= 1'b0;
      code_corrected <= 1'b0;
    end else if (read_stage2) begin
      code_rdata <= read_data;
      code_rerror <= read_uncorrectable;
      code_corrected <= read_corrected;
    end else if (write_stage1) begin
      code_rdata <= 32'h00000000;
      code_rerror <= 1'b0;
      code_corrected <= 1'b0;
    end
  end

endmodule

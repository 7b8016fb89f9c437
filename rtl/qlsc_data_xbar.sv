// Data banks and crossbar

module qlsc_data_xbar (
  input  logic             clk,
  input  logic             rst_n,
  // pipeline requests
  input  logic [1:0]       dreq_valid,
  input  logic [1:0]       dreq_write,
  input  logic [1:0]       dreq_write_enable,
  input  logic [1:0][9:0]  dreq_addr,
  input  logic [1:0][38:0] dreq_wdata,
  input  logic [1:0][1:0]  dreq_pair,
  output logic [1:0]       dreq_gnt,
  output logic [1:0][38:0] drsp_rdata,
  // bank write broadcast
  output logic [3:0]       bank_wr_valid,
  output logic [31:0]      bank_wr_index,
  // reservations
  input  logic [1:0]       resv_claim,
  input  logic [1:0][1:0]  resv_pair,
  input  logic [1:0][9:0]  resv_addr,
  input  logic [1:0]       resv_release,
  // AHB port
  input  logic             ahb_req,
  input  logic             ahb_write,
  input  logic [9:0]       ahb_addr,
  input  logic [31:0]      ahb_wdata,
  input  logic [3:0]       ahb_strobe,
  output logic             ahb_done,
  output logic [31:0]      ahb_rdata,
  output logic             ahb_rerror,
  output logic             ahb_corrected,
  // check-bit injection
  input  logic             inject_valid,
  input  logic [6:0]       inject_mask,
  output logic             inject_done,
  // clear after reset
  output logic             clear_busy,
  // memory BIST
  input  logic             mbist_en,
  input  logic             mbist_clear,
  input  logic             mbist_valid,
  input  logic             mbist_port,
  input  logic             mbist_write,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_value,
  input  logic             mbist_check,
  output logic [3:0]       mbist_fail
);

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_READ,
    AHB_READ_WAIT,
    AHB_READ_CHECK,
    AHB_ENCODE,
    AHB_WRITE,
    AHB_DONE
  } ahb_state_t;

  ahb_state_t       ahb_state;
  logic [3:0]       ahb_wait;
  logic             ahb_urgent;
  logic             ahb_subword;
  logic [38:0]      ahb_code;
  logic [31:0]      ahb_merged;
  logic [31:0]      ahb_merge_data;
  logic [31:0]      ahb_encoder_data;
  logic [38:0]      ahb_encoded;
  logic [38:0]      ahb_read_code;
  logic [31:0]      ahb_read_data;
  logic             ahb_read_corrected;
  logic             ahb_read_uncorrectable;
  logic             ahb_granted;
  logic             lock_valid;
  logic [9:0]       lock_addr;
  logic             clear_active;
  logic [1:0]       clear_lead;
  logic [7:0]       clear_index;
  logic [38:0]      zero_code;
  logic [3:0]       ahb_bank_valid;
  logic [3:0][1:0]  grant_pipe;
  logic [3:0]       grant_ahb;
  logic [3:0]       bank_req;
  logic [3:0]       bank_write;
  logic [3:0]       bank_read;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][38:0] bank_wdata;
  logic [3:0][47:0] bank_rdata;
  logic [3:0]       data_write;
  logic [6:0]       inject_flip;

  // Clear all banks after reset
  // The clear waits a few cycles after the reset, so that no write falls next to the edge of
  // BIST_EN when the reset has stopped a BIST run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_active <= 1'b0;
      clear_lead <= 2'd0;
      clear_index <= 8'd0;
    end else if (clear_busy && !clear_active) begin
      clear_lead <= clear_lead + 2'd1;
      clear_active <= clear_lead == 2'd3;
    end else if (clear_active) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clear_active <= 1'b0;
        clear_busy <= 1'b0;
      end
    end
  end

  qlsc_secded_enc zero_encoder (
    .data (32'h0),
    .code (zero_code)
  );

  // Arbitrate each bank
  assign ahb_urgent = ahb_wait[3];

  for (genvar b = 0; b < 4; b++) begin : bank
    assign ahb_bank_valid[b] = ((ahb_state == AHB_READ) | (ahb_state == AHB_WRITE)) & (ahb_addr[9:8] == b);

    qlsc_bank_arbiter #(
      .BANK (2'(b))
    ) arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .dreq_valid   (dreq_valid),
      .dreq_write   (dreq_write),
      .dreq_addr    (dreq_addr),
      .dreq_pair    (dreq_pair),
      .resv_claim   (resv_claim),
      .resv_pair    (resv_pair),
      .resv_addr    (resv_addr),
      .resv_release (resv_release),
      .lock_valid   (lock_valid),
      .lock_addr    (lock_addr),
      .ahb_valid    (ahb_bank_valid[b]),
      .ahb_urgent   (ahb_urgent),
      .ahb_guarded  (ahb_write & ~lock_valid),
      .ahb_index    (ahb_addr[7:0]),
      .clear        (clear_active),
      .grant_pipe   (grant_pipe[b]),
      .grant_ahb    (grant_ahb[b])
    );

    qlsc_sram_1p_256x48 memory (
      .clk         (clk),
      .req         (bank_req[b]),
      .write       (bank_write[b]),
      .read        (bank_read[b]),
      .addr        (bank_addr[b]),
      .wdata       ({9'h000, bank_wdata[b]}),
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

  // Drive the bank pins
  // A granted trailing store whose compare fails still takes its bank cycle but neither reads
  // nor writes. The read enable follows the request kind, so only the write enable waits for
  // the compare.
  // The injected check-bit flip goes on every data write of its cycle, so it stays off the grant path.
  assign inject_flip = inject_valid ? inject_mask : 7'h00;

  for (genvar b = 0; b < 4; b++) begin : pins
    logic [38:0] selected;

    assign data_write[b] = (grant_pipe[b][0] & dreq_write_enable[0]) | (grant_pipe[b][1] & dreq_write_enable[1]) | (grant_ahb[b] & (ahb_state == AHB_WRITE));
    assign bank_req[b] = clear_active | (|grant_pipe[b]) | grant_ahb[b];
    assign bank_write[b] = clear_active | data_write[b];
    assign bank_read[b] = (grant_pipe[b][0] & ~dreq_write[0]) | (grant_pipe[b][1] & ~dreq_write[1]) | (grant_ahb[b] & (ahb_state == AHB_READ));
    assign bank_addr[b] = ({8{clear_active}} & clear_index) | ({8{grant_pipe[b][0]}} & dreq_addr[0][7:0]) | ({8{grant_pipe[b][1]}} & dreq_addr[1][7:0]) | ({8{grant_ahb[b]}} & ahb_addr[7:0]);
    assign selected = ({39{clear_active}} & zero_code) | ({39{grant_pipe[b][0]}} & dreq_wdata[0]) | ({39{grant_pipe[b][1]}} & dreq_wdata[1]) | ({39{grant_ahb[b]}} & ahb_code);
    assign bank_wdata[b] = {selected[38:32] ^ (clear_active ? 7'h00 : inject_flip), selected[31:0]};
  end

  assign inject_done = inject_valid & (|data_write);

  // Broadcast bank writes
  for (genvar b = 0; b < 4; b++) begin : broadcast
    assign bank_wr_valid[b] = bank_write[b];
    assign bank_wr_index[8 * b +: 8] = bank_addr[b];
  end

  // Grant and return to each pipeline
  for (genvar p = 0; p < 2; p++) begin : pipe
    logic [1:0]  return_bank;
    logic [1:0]  return_bank_late;
    logic [38:0] returned;

    assign dreq_gnt[p] = grant_pipe[0][p] | grant_pipe[1][p] | grant_pipe[2][p] | grant_pipe[3][p];

    always_ff @(posedge clk) begin
      return_bank <= dreq_addr[p][9:8];
      return_bank_late <= return_bank;
    end

    always_comb begin
      case (return_bank_late)
        2'd0: returned = bank_rdata[0][38:0];
        2'd1: returned = bank_rdata[1][38:0];
        2'd2: returned = bank_rdata[2][38:0];
        default: returned = bank_rdata[3][38:0];
      endcase
    end

    assign drsp_rdata[p] = returned;
  end

  // Encode the AHB word
  // One encoder serves both the full word and the merged word, which never wait for it together.
  assign ahb_encoder_data = (ahb_state == AHB_ENCODE) ? ahb_merged : ahb_wdata;

  qlsc_secded_enc ahb_encoder (
    .data (ahb_encoder_data),
    .code (ahb_encoded)
  );

  always_comb begin
    case (ahb_addr[9:8])
      2'd0: ahb_read_code = bank_rdata[0][38:0];
      2'd1: ahb_read_code = bank_rdata[1][38:0];
      2'd2: ahb_read_code = bank_rdata[2][38:0];
      default: ahb_read_code = bank_rdata[3][38:0];
    endcase
  end

  qlsc_secded_dec ahb_decoder (
    .code          (ahb_read_code),
    .data          (ahb_read_data),
    .corrected     (ahb_read_corrected),
    .uncorrectable (ahb_read_uncorrectable)
  );

  assign ahb_granted = |grant_ahb;
  assign ahb_subword = ahb_write & (ahb_strobe != 4'hF);

  // Sequence the AHB access
  // A sub-word write locks its word from the read grant to the write grant, so no pipeline
  // write to that word can land in between and be lost by the merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_state <= AHB_IDLE;
      ahb_wait <= 4'd0;
      lock_valid <= 1'b0;
      lock_addr <= 10'd0;
      ahb_code <= 39'd0;
      ahb_rerror <= 1'b0;
      ahb_corrected <= 1'b0;
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          ahb_wait <= 4'd0;
          ahb_rerror <= 1'b0;
          ahb_corrected <= 1'b0;
          if (ahb_req && ahb_write && !ahb_subword) begin
            ahb_code <= ahb_encoded;
            ahb_state <= AHB_WRITE;
          end else if (ahb_req) begin
            ahb_state <= AHB_READ;
          end
        end
        AHB_READ: begin
          if (ahb_granted) begin
            ahb_wait <= 4'd0;
            lock_valid <= ahb_write;
            lock_addr <= ahb_addr;
            ahb_state <= AHB_READ_WAIT;
          end else if (!ahb_urgent) begin
            ahb_wait <= ahb_wait + 4'd1;
          end
        end
        AHB_READ_WAIT: begin
          ahb_state <= AHB_READ_CHECK;
        end
        AHB_READ_CHECK: begin
          ahb_rerror <= ahb_read_uncorrectable;
          ahb_corrected <= ahb_read_corrected;
          if (!ahb_write || ahb_read_uncorrectable) begin
            lock_valid <= 1'b0;
            ahb_state <= AHB_DONE;
          end else begin
            ahb_state <= AHB_ENCODE;
          end
        end
        AHB_ENCODE: begin
          ahb_code <= ahb_encoded;
          ahb_state <= AHB_WRITE;
        end
        AHB_WRITE: begin
          if (ahb_granted) begin
            ahb_wait <= 4'd0;
            lock_valid <= 1'b0;
            ahb_state <= AHB_DONE;
          end else if (!ahb_urgent) begin
            ahb_wait <= ahb_wait + 4'd1;
          end
        end
        default: begin
          ahb_state <= AHB_IDLE;
        end
      endcase
    end
  end

  // Capture the corrected word and merge the written bytes
  for (genvar k = 0; k < 4; k++) begin : merge
    assign ahb_merge_data[8 * k +: 8] = ahb_strobe[k] ? ahb_wdata[8 * k +: 8] : ahb_read_data[8 * k +: 8];
  end

  always_ff @(posedge clk) begin
    if (ahb_state == AHB_READ_CHECK) begin
      ahb_rdata <= ahb_read_data;
      ahb_merged <= ahb_merge_data;
    end
  end

  assign ahb_done = ahb_state == AHB_DONE;

  // AHB wait check

`ifndef SYNTHESIS
  localparam int KIND_READ = 0;
  localparam int KIND_WORD_WRITE = 1;
  localparam int KIND_SUBWORD_WRITE = 2;
  localparam int AHB_READ_BOUND = 10;
  localparam int AHB_WORD_WRITE_BOUND = 25;
  localparam int AHB_SUBWORD_WRITE_BOUND = 38;

  int unsigned cycle;
  int unsigned taken_at;
  int unsigned access_kind;
  int unsigned waited;
  int unsigned worst [3];

  function automatic int unsigned kind_bound(input int unsigned kind);
    return (kind == KIND_READ) ? AHB_READ_BOUND : (kind == KIND_WORD_WRITE) ? AHB_WORD_WRITE_BOUND : AHB_SUBWORD_WRITE_BOUND;
  endfunction

  function automatic string kind_name(input int unsigned kind);
    return (kind == KIND_READ) ? "read" : (kind == KIND_WORD_WRITE) ? "word write" : "sub-word write";
  endfunction

  // Note the cycle in which the crossbar takes each AHB access.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      for (int k = 0; k < 3; k++) begin
        worst[k] <= 0;
      end
    end else begin
      cycle <= cycle + 1;
    end
    if (ahb_state == AHB_IDLE && ahb_req) begin
      taken_at <= cycle;
      access_kind <= !ahb_write ? KIND_READ : ahb_subword ? KIND_SUBWORD_WRITE : KIND_WORD_WRITE;
    end
  end

  // Bound the cycles from the take to the grant of the access's last bank cycle, by kind, while
  // the access waits and at its grant. Report the longest of each kind when it grows.
  assign waited = cycle - taken_at;

  always @(posedge clk) begin
    if (rst_n && (ahb_state == AHB_WRITE || (ahb_state == AHB_READ && !ahb_write))) begin
      assert (waited <= kind_bound(access_kind)) begin
        if (ahb_granted && waited > worst[access_kind]) begin
          $info("qlsc_data_xbar: longest AHB %s wait so far, %0d cycles from its take to its last grant (bound %0d)", kind_name(access_kind), waited, kind_bound(access_kind));
          worst[access_kind] <= waited;
        end
      end else begin
        $error("qlsc_data_xbar: AHB %s waited %0d cycles for its last grant (bound %0d)", kind_name(access_kind), waited, kind_bound(access_kind));
      end
    end
  end
`endif

endmodule

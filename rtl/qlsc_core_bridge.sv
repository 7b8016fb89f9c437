// Core side of the AHB crossing

module qlsc_core_bridge (
  input  logic             clk,
  input  logic             rst_n,
  // crossing from the fabric side
  input  logic             cross_req,
  input  logic             cross_tag,
  input  logic             cross_write,
  input  logic [15:0]      cross_addr,
  input  logic [31:0]      cross_wdata,
  input  logic [3:0]       cross_strobe,
  output logic             cross_ack,
  output logic             cross_ack_tag,
  output logic [31:0]      cross_rdata,
  output logic             cross_error,
  // core state
  input  logic             clear_busy,
  input  logic             mbist_running,
  output logic             core_ready,
  // code banks
  output logic [1:0]       code_req,
  output logic             code_write,
  output logic [8:0]       code_addr,
  output logic [31:0]      code_wdata,
  output logic [6:0]       code_check_flip,
  input  logic [1:0]       code_done,
  input  logic [1:0][31:0] code_rdata,
  input  logic [1:0]       code_rerror,
  input  logic [1:0]       code_corrected,
  input  logic             inject_code_valid,
  input  logic [6:0]       inject_code_mask,
  output logic             inject_code_done,
  // data banks
  output logic             data_req,
  output logic             data_write,
  output logic [9:0]       data_addr,
  output logic [31:0]      data_wdata,
  output logic [3:0]       data_strobe,
  input  logic             data_done,
  input  logic [31:0]      data_rdata,
  input  logic             data_rerror,
  input  logic             data_corrected,
  // control and status
  output logic             csr_req,
  output logic             csr_write,
  output logic [6:2]       csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic             csr_done,
  input  logic [31:0]      csr_rdata,
  input  logic             csr_error,
  // corrected words seen by AHB reads
  output logic             ecc_corrected
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_ACCESS,
    BRIDGE_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic          req_sync;
  logic          armed;
  logic          start;
  logic          refuse;
  logic          target_code;
  logic          target_data;
  logic          target_csr;
  logic          code_pipe;
  logic          access_write;
  logic [11:2]   access_addr;
  logic [31:0]   access_wdata;
  logic [3:0]    access_strobe;
  logic          code_finished;
  logic          finished;
  logic [31:0]   finished_rdata;
  logic          finished_error;

  // Synchronize the request
  // The synchronizer has no reset, so that after a core reset the bridge waits for the
  // request's real level instead of a reset value.
  qlsc_sync2 req_synchronizer (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_req),
    .q     (req_sync)
  );

  // Arm after seeing the request low
  // A request raised before a core reset must never be performed after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // Report the core side ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~clear_busy;
    end
  end

  // Decode the held address
  assign start = (state == BRIDGE_IDLE) & armed & req_sync;
  assign target_code = cross_addr[13:12] == 2'b00;
  assign target_data = cross_addr[13:12] == 2'b01;
  assign target_csr = ~target_code & ~target_data;

  // Refuse accesses that must end with ERROR
  // The fabric side sees a core reset only through its synchronizer and can raise a request
  // after the reset has asserted. Such a request is answered with ERROR here, without the access,
  // until the clear has ended. Code and data are also refused while memory BIST holds the macros.
  assign refuse = ~core_ready | (mbist_running & ~target_csr);

  // Launch the access
  // The address, write data and direction are held once and shared by all three targets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_req <= 2'b00;
      code_check_flip <= 7'd0;
      code_pipe <= 1'b0;
      data_req <= 1'b0;
      csr_req <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 10'd0;
      access_wdata <= 32'h00000000;
      access_strobe <= 4'h0;
      inject_code_done <= 1'b0;
    end else begin
      csr_req <= 1'b0;
      inject_code_done <= 1'b0;
      if (start && !refuse) begin
        code_req[0] <= target_code & ~cross_addr[11];
        code_req[1] <= target_code & cross_addr[11];
        code_check_flip <= (inject_code_valid & target_code & cross_write) ? inject_code_mask : 7'd0;
        code_pipe <= cross_addr[11];
        data_req <= target_data;
        csr_req <= target_csr;
        access_write <= cross_write;
        access_addr <= cross_addr[11:2];
        access_wdata <= cross_wdata;
        access_strobe <= cross_strobe;
        inject_code_done <= inject_code_valid & target_code & cross_write;
      end
      if (code_finished) begin
        code_req <= 2'b00;
      end
      if (data_done) begin
        data_req <= 1'b0;
      end
    end
  end

  assign code_write = access_write;
  assign code_addr = access_addr[10:2];
  assign code_wdata = access_wdata;
  assign data_write = access_write;
  assign data_addr = access_addr;
  assign data_wdata = access_wdata;
  assign data_strobe = access_strobe;
  assign csr_write = access_write;
  assign csr_addr = access_addr[6:2];
  assign csr_wdata = access_wdata;

  // Collect the response
  assign code_finished = |(code_done & code_req);
  assign finished = code_finished | (data_done & data_req) | csr_done;

  always_comb begin
    if (code_finished) begin
      finished_rdata = code_rdata[code_pipe];
      finished_error = code_rerror[code_pipe] & ~code_write;
    end else if (data_req) begin
      finished_rdata = data_rdata;
      finished_error = data_rerror;
    end else begin
      finished_rdata = csr_rdata;
      finished_error = csr_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
    end else begin
      ecc_corrected <= (code_finished & code_corrected[code_pipe] & ~code_write) | (data_done & data_req & data_corrected);
    end
  end

  // Acknowledge with the request's tag
  // The tag, read data and error have no reset. The fabric side can still take an acknowledge
  // that was high when a core reset asserted, and it must then read that transfer's own values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BRIDGE_IDLE;
      cross_ack <= 1'b0;
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          if (start) begin
            cross_ack_tag <= cross_tag;
            if (refuse) begin
              cross_error <= 1'b1;
              cross_ack <= 1'b1;
              state <= BRIDGE_ACK;
            end else begin
              state <= BRIDGE_ACCESS;
            end
          end
        end
        BRIDGE_ACCESS: begin
          if (finished) begin
            cross_rdata <= finished_rdata;
            cross_error <= finished_error;
            cross_ack <= 1'b1;
            state <= BRIDGE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            cross_ack <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

endmodule

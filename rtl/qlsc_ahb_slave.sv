// AHB-Lite slave and fabric side of the crossing

module qlsc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // crossing to the core side
  output logic        cross_req,
  output logic        cross_tag,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  output logic [3:0]  cross_strobe,
  input  logic        cross_ack,
  input  logic        cross_ack_tag,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,
  // core state
  input  logic        core_ready,
  // first fault from the core side
  input  logic        fault_req,
  input  logic [2:0]  fault_record_pair,
  input  logic [3:0]  fault_record_cause,
  input  logic [31:0] fault_record_pc,
  output logic        fault_ack
);

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_DATA,
    SLAVE_LAUNCH,
    SLAVE_WAIT,
    SLAVE_ERROR
  } slave_state_t;

  slave_state_t state;
  logic         ack_sync;
  logic         ready_sync;
  logic         fault_req_sync;
  logic [5:0]   quiet_count;
  logic         quiet_done;
  logic         accept;
  logic         size_bad;
  logic         misaligned;
  logic         map_code;
  logic         map_data;
  logic         map_control;
  logic         map_local;
  logic         word_only_bad;
  logic         transfer_error;
  logic [3:0]   strobe;
  logic         local_write;
  logic [5:0]   local_offset;
  logic [31:0]  local_rdata;
  logic         fault_valid;
  logic [2:0]   fault_pair;
  logic [3:0]   fault_cause;
  logic [31:0]  fault_pc;
  logic         fault_clear;
  logic         fault_take;

  // Synchronize the core-side levels
  qlsc_sync2 ack_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // The ready level is synchronized without reset, so that an access right after a
  // fabric reset sees the core's real state.
  qlsc_sync2 ready_synchronizer (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  qlsc_sync2 fault_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fault_req),
    .q     (fault_req_sync)
  );

  // Hold requests back after a fabric reset
  // A core-side access from before the reset can still be in flight, and its acknowledge
  // must pass before the first new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 6'd0;
      quiet_done <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 6'd1;
      quiet_done <= quiet_count == 6'd63;
    end
  end

  // Check the address phase
  assign accept = hsel & htrans[1] & hready;
  assign size_bad = hsize[2] | (hsize[1:0] == 2'b11);
  assign misaligned = (hsize[1:0] == 2'b01 & haddr[0]) | (hsize[1:0] == 2'b10 & (haddr[1:0] != 2'b00));
  assign map_code = haddr[15:12] == 4'h0;
  assign map_data = haddr[15:12] == 4'h1;
  assign map_control = haddr[15:7] == 9'h040;
  assign map_local = map_control & ((haddr[6:2] == 5'h05) | (haddr[6:2] == 5'h06) | (haddr[6:2] == 5'h07));
  assign word_only_bad = ~map_data & (hsize[1:0] != 2'b10);
  assign transfer_error = size_bad | misaligned | word_only_bad | ~(map_code | map_data | map_control) | (~map_local & ~ready_sync);

  always_comb begin
    case (hsize[1:0])
      2'b00: strobe = 4'b0001 << haddr[1:0];
      2'b01: strobe = haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  // Read the fabric-domain registers
  always_comb begin
    case (haddr[4:2])
      3'h5: local_rdata = {24'h000000, fault_cause, fault_pair, fault_valid};
      3'h6: local_rdata = fault_pc;
      default: local_rdata = {31'h00000000, ready_sync};
    endcase
  end

  // Run the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SLAVE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'h00000000;
      cross_req <= 1'b0;
      cross_tag <= 1'b0;
      local_write <= 1'b0;
      local_offset <= 6'd0;
    end else begin
      local_write <= 1'b0;
      case (state)
        SLAVE_DATA: begin
          state <= SLAVE_LAUNCH;
        end
        SLAVE_LAUNCH: begin
          if (!ready_sync) begin
            hresp <= 1'b1;
            state <= SLAVE_ERROR;
          end else if (quiet_done && !ack_sync) begin
            cross_req <= 1'b1;
            cross_tag <= ~cross_tag;
            state <= SLAVE_WAIT;
          end
        end
        SLAVE_WAIT: begin
          if (ack_sync && cross_ack_tag == cross_tag) begin
            cross_req <= 1'b0;
            hrdata <= cross_rdata;
            if (cross_error) begin
              hresp <= 1'b1;
              state <= SLAVE_ERROR;
            end else begin
              hreadyout <= 1'b1;
              state <= SLAVE_IDLE;
            end
          end else if (!ready_sync) begin
            cross_req <= 1'b0;
            hresp <= 1'b1;
            state <= SLAVE_ERROR;
          end
        end
        SLAVE_ERROR: begin
          hreadyout <= 1'b1;
          state <= SLAVE_IDLE;
        end
        default: begin
          hresp <= 1'b0;
          if (accept && transfer_error) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            state <= SLAVE_ERROR;
          end else if (accept && map_local) begin
            hrdata <= local_rdata;
            local_write <= hwrite;
            local_offset <= haddr[7:2];
          end else if (accept) begin
            hreadyout <= 1'b0;
            if (hwrite) begin
              state <= SLAVE_DATA;
            end else begin
              state <= SLAVE_LAUNCH;
            end
          end
        end
      endcase
    end
  end

  // Hold the crossing's address and data
  // These registers have no reset. The core side can still sample them for a request that it
  // saw rise just before a fabric reset, and it must then see that request's own values.
  always_ff @(posedge clk) begin
    if (state == SLAVE_DATA) begin
      cross_wdata <= hwdata;
    end
    if (state == SLAVE_IDLE && accept && !transfer_error && !map_local) begin
      cross_write <= hwrite;
      cross_addr <= haddr;
      cross_strobe <= strobe;
    end
  end

  // Keep the first fault
  // The record is held in this domain, so a core reset leaves it in place.
  assign fault_clear = local_write & (local_offset == 6'h05) & hwdata[0];
  assign fault_take = fault_req_sync & ~fault_ack & (~fault_valid | fault_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
      fault_pair <= 3'd0;
      fault_cause <= 4'd0;
      fault_pc <= 32'h00000000;
      fault_ack <= 1'b0;
    end else begin
      if (fault_take) begin
        fault_valid <= 1'b1;
        fault_pair <= fault_record_pair;
        fault_cause <= fault_record_cause;
        fault_pc <= fault_record_pc;
      end else if (fault_clear) begin
        fault_valid <= 1'b0;
        fault_pair <= 3'd0;
        fault_cause <= 4'd0;
        fault_pc <= 32'h00000000;
      end
      if (fault_req_sync) begin
        fault_ack <= 1'b1;
      end else begin
        fault_ack <= 1'b0;
      end
    end
  end

endmodule

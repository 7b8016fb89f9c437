// Held load words and stale detection

module qlsc_stale_watch (
  input  logic        clk,
  input  logic        rst_n,
  // MA stage
  input  logic [2:0]  slot,
  input  logic        lead_read,
  input  logic [9:0]  addr,
  output logic        stale,
  // bank write broadcast
  input  logic [3:0]  bank_wr_valid,
  input  logic [31:0] bank_wr_index
);

  logic [3:0]  write_valid;
  logic [31:0] write_index;
  logic [3:0]  held;
  logic [9:0]  held_addr [4];
  logic [3:0]  held_stale;
  logic [3:0]  hit;

  // Register the broadcast to keep it off the request path; a write in the MA cycle itself
  // shares the bank with this slot's own access, so it is never granted together with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 4'd0;
    end else begin
      write_valid <= bank_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= bank_wr_index;
  end

  // compare each held word with the last cycle's writes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit[p] = held[p] & write_valid[held_addr[p][9:8]] & (write_index[8 * held_addr[p][9:8] +: 8] == held_addr[p][7:0]);
    end
  end

  // The trailing copy's MA ends the hold, including a write seen in that cycle.
  assign stale = held[slot[1:0]] & (held_stale[slot[1:0]] | hit[slot[1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
      held_stale <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (slot == 3'(p) && lead_read) begin
          held[p] <= 1'b1;
          held_stale[p] <= 1'b0;
        end else if (slot == 3'(p + 4)) begin
          held[p] <= 1'b0;
          held_stale[p] <= 1'b0;
        end else if (hit[p]) begin
          held_stale[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (slot == 3'(p) && lead_read) begin
        held_addr[p] <= addr;
      end
    end
  end

endmodule

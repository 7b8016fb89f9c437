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

  logic [3:0]  held;
  logic [9:0]  held_addr [4];
  logic [3:0]  held_stale;
  logic [3:0]  hit;
  logic [3:0]  held_next;
  logic [9:0]  held_addr_next [4];

  // next held words, as the registers below take them
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (slot == 3'(p) && lead_read) begin
        held_next[p] = 1'b1;
        held_addr_next[p] = addr;
      end else begin
        held_next[p] = held[p] & (slot != 3'(p + 4));
        held_addr_next[p] = held_addr[p];
      end
    end
  end

  // Compare each next held word with this cycle's writes and register the hit. Comparing in the
  // next cycle put the compare in front of the sub-word store's bank write enable. A write in the
  // MA cycle itself shares the bank with this slot's own access, so it is never granted together
  // with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        hit[p] <= held_next[p] & bank_wr_valid[held_addr_next[p][9:8]] & (bank_wr_index[8 * held_addr_next[p][9:8] +: 8] == held_addr_next[p][7:0]);
      end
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

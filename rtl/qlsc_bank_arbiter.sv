// Data bank arbiter

module qlsc_bank_arbiter #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      dreq_valid,
  input  logic [1:0]      dreq_write,
  input  logic [1:0][9:0] dreq_addr,
  input  logic [1:0][1:0] dreq_pair,
  input  logic [1:0]      resv_claim,
  input  logic [1:0][1:0] resv_pair,
  input  logic [1:0][9:0] resv_addr,
  input  logic [1:0]      resv_release,
  input  logic            lock_valid,
  input  logic [9:0]      lock_addr,
  input  logic            ahb_valid,
  input  logic            ahb_urgent,
  input  logic            ahb_guarded,
  input  logic [7:0]      ahb_index,
  input  logic            clear,
  output logic [1:0]      grant_pipe,
  output logic            grant_ahb
);

  logic       resv_valid;
  logic       resv_pipe;
  logic [1:0] resv_holder_pair;
  logic [7:0] resv_index;
  logic       prefer_pipe1;
  logic [1:0] request;
  logic [1:0] holder;
  logic [1:0] refused;
  logic [1:0] eligible;
  logic [1:0] claim;
  logic [1:0] release_hit;
  logic       holder_wins;
  logic       ahb_eligible;
  logic       ahb_wins;
  logic       contest;
  logic       ahb_waited;

  // Stop claims while the AHB side waits
  // Once the AHB side has waited its eight cycles for this bank, no new reservation is taken
  // on it. Only a holder that already has the bank can then delay the AHB side, for its one
  // remaining attempt, and no chain of holders can form however many pairs use the bank.
  assign ahb_waited = ahb_valid & ahb_urgent;

  // Classify the pipeline requests
  // A write to a reserved word is turned away unless it comes from the holder, and every
  // write to the word locked by an AHB read-merge-write is turned away.
  for (genvar p = 0; p < 2; p++) begin : pipe
    assign request[p] = dreq_valid[p] & (dreq_addr[p][9:8] == BANK);
    assign holder[p] = resv_valid & (resv_pipe == (p == 1)) & (resv_holder_pair == dreq_pair[p]);
    assign refused[p] = dreq_write[p] & ((resv_valid & ~holder[p] & (resv_index == dreq_addr[p][7:0])) | (lock_valid & (lock_addr == dreq_addr[p])));
    assign eligible[p] = request[p] & ~refused[p];
    assign claim[p] = resv_claim[p] & (resv_addr[p][9:8] == BANK) & ~ahb_waited;
    assign release_hit[p] = resv_release[p] & (resv_pipe == (p == 1)) & (resv_holder_pair == resv_pair[p]);
  end

  // Hold back an AHB write to a reserved word
  // The read of a sub-word write waits as well; once its word is locked, its write goes ahead.
  assign ahb_eligible = ahb_valid & ~(ahb_guarded & resv_valid & (resv_index == ahb_index));

  // Pick the winner
  // Order: clear, reserved pair, AHB after its wait, alternating pipelines, AHB.
  assign holder_wins = |(eligible & holder);
  assign ahb_wins = ahb_eligible & ahb_urgent & ~holder_wins;
  assign contest = eligible[0] & eligible[1];

  always_comb begin
    grant_pipe = 2'b00;
    grant_ahb = 1'b0;
    if (clear) begin
      grant_pipe = 2'b00;
    end else if (holder_wins) begin
      grant_pipe = eligible & holder;
    end else if (ahb_wins) begin
      grant_ahb = 1'b1;
    end else if (contest) begin
      grant_pipe = prefer_pipe1 ? 2'b10 : 2'b01;
    end else if (|eligible) begin
      grant_pipe = eligible;
    end else begin
      grant_ahb = ahb_eligible;
    end
  end

  // Alternate the pipelines after each contest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_pipe1 <= 1'b0;
    end else if (contest && !clear && !holder_wins && !ahb_wins) begin
      prefer_pipe1 <= ~prefer_pipe1;
    end
  end

  // Take and release the reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_valid <= 1'b0;
      resv_pipe <= 1'b0;
      resv_holder_pair <= 2'd0;
      resv_index <= 8'd0;
    end else if (!resv_valid) begin
      if (claim[0]) begin
        resv_valid <= 1'b1;
        resv_pipe <= 1'b0;
        resv_holder_pair <= resv_pair[0];
        resv_index <= resv_addr[0][7:0];
      end else if (claim[1]) begin
        resv_valid <= 1'b1;
        resv_pipe <= 1'b1;
        resv_holder_pair <= resv_pair[1];
        resv_index <= resv_addr[1][7:0];
      end
    end else if (|release_hit) begin
      resv_valid <= 1'b0;
    end
  end

endmodule

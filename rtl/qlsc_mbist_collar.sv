// Memory BIST collar

module qlsc_mbist_collar #(
  parameter int WIDTH    = 48,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             mbist_en,
  input  logic             mbist_clear,
  input  logic             mbist_valid,
  input  logic             mbist_port,
  input  logic             mbist_write,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_value,
  input  logic             mbist_check,
  output logic             bist_en,
  output logic             bist_men_a,
  output logic             bist_men_b,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic [WIDTH-1:0] bist_din,
  output logic [WIDTH-1:0] bist_bm,
  input  logic [WIDTH-1:0] rdata_a,
  input  logic [WIDTH-1:0] rdata_b,
  output logic             mbist_fail
);

  logic       enable_q;
  logic       clear_q;
  logic       valid_q;
  logic       port_q;
  logic       write_q;
  logic       value_q;
  logic       check_q;
  logic [1:0] port_pipe;
  logic [1:0] value_pipe;
  logic [1:0] check_pipe;
  logic       mismatch_a;
  logic       mismatch_b;
  logic       mismatch;

  // Register the broadcast bus once
  // BIST_EN takes one more stage than the operation bits, so that after a reset of the
  // sequencer it falls one cycle after the last operation and no access meets its edge.
  // The keep attribute stops synthesis from merging the same register of all 16 collars
  // into one, which would put the whole bus back on a single cycle across the die.
  (* keep *)
  always_ff @(posedge clk) begin
    enable_q <= mbist_en;
    bist_en <= enable_q;
    clear_q <= mbist_clear;
    valid_q <= mbist_valid;
    port_q <= mbist_port;
    write_q <= mbist_write;
    bist_addr <= mbist_addr;
    value_q <= mbist_value;
    check_q <= mbist_check;
  end

  // Drive the macro BIST pins
  assign bist_men_a = valid_q & ~port_q;
  assign bist_men_b = TWO_PORT ? (valid_q & port_q) : 1'b0;
  assign bist_wen = write_q;
  assign bist_ren = ~write_q;
  assign bist_din = {WIDTH{value_q}};
  assign bist_bm = {WIDTH{1'b1}};

  // Align the expected value with the read data register
  (* keep *)
  always_ff @(posedge clk) begin
    port_pipe <= {port_pipe[0], port_q};
    value_pipe <= {value_pipe[0], value_q};
    check_pipe <= {check_pipe[0], check_q & (bist_men_a | bist_men_b) & ~write_q};
  end

  // Compare and keep a sticky fail bit
  assign mismatch_a = rdata_a != {WIDTH{value_pipe[1]}};
  assign mismatch_b = rdata_b != {WIDTH{value_pipe[1]}};
  assign mismatch = port_pipe[1] ? mismatch_b : mismatch_a;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      mbist_fail <= 1'b0;
    end else if (check_pipe[1] && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule

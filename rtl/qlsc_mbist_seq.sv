// Memory BIST sequencer

module qlsc_mbist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        mbist_en,
  output logic        mbist_clear,
  output logic        mbist_valid,
  output logic        mbist_port,
  output logic        mbist_write,
  output logic [7:0]  mbist_addr,
  output logic        mbist_value,
  output logic        mbist_check,
  input  logic [15:0] fail,
  output logic        running,
  output logic        done,
  output logic [15:0] pass
);

  logic       stepping;
  logic       port;
  logic [2:0] element;
  logic [7:0] index;
  logic       second_op;
  logic [3:0] drain;
  logic [1:0] lead;
  logic       op_write;
  logic       op_value;
  logic       read_value;
  logic       descending;
  logic       last_op;
  logic       last_index;

  // Decode the March C- element
  // Elements: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0.
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = (element == 3'd0) ? 1'b0 : (second_op ? ~read_value : read_value);
  assign last_op = (element == 3'd0) | (element == 3'd5) | second_op;
  assign last_index = index == 8'd255;

  // Step through ports, elements and addresses
  // The first operation waits a few cycles after the enable rises, because the macros take no
  // access in the cycle next to a change of BIST_EN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      stepping <= 1'b0;
      done <= 1'b0;
      port <= 1'b0;
      element <= 3'd0;
      index <= 8'd0;
      second_op <= 1'b0;
      drain <= 4'd0;
      lead <= 2'd0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        stepping <= 1'b0;
        done <= 1'b0;
        port <= 1'b0;
        element <= 3'd0;
        index <= 8'd0;
        second_op <= 1'b0;
        drain <= 4'd0;
        lead <= 2'd0;
      end
    end else if (lead != 2'd3) begin
      lead <= lead + 2'd1;
      stepping <= lead == 2'd2;
    end else if (stepping) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        index <= index + 8'd1;
        if (last_index) begin
          if (element != 3'd5) begin
            element <= element + 3'd1;
          end else if (!port) begin
            element <= 3'd0;
            port <= 1'b1;
          end else begin
            stepping <= 1'b0;
          end
        end
      end
    end else if (drain != 4'd15) begin
      drain <= drain + 4'd1;
    end else begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  // Register the broadcast bus at its source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_en <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_valid <= 1'b0;
      mbist_port <= 1'b0;
      mbist_write <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_value <= 1'b0;
      mbist_check <= 1'b0;
    end else begin
      mbist_en <= running | start;
      mbist_clear <= start & ~running;
      mbist_valid <= stepping;
      mbist_port <= port;
      mbist_write <= op_write;
      mbist_addr <= descending ? ~index : index;
      mbist_value <= op_value;
      mbist_check <= stepping & ~op_write;
    end
  end

  // Capture the result at the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 16'h0000;
    end else if (running && !stepping && drain == 4'd15) begin
      pass <= ~fail;
    end
  end

endmodule

// Scan flush harness

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int WINDOW = 256;
  localparam int PROGRESS_CYCLES = 500;

  logic         clk;
  logic         ft_in_valid;
  logic [143:0] ft_in_data;
  logic         ft_out_valid;
  logic [143:0] ft_out_data;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         fault;
  logic [7:0]   irq;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Shift mode: both clocks from one 40 ns source, resets inactive
  quail_lsc dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .clk_fabric   (clk),
    .rst_fabric_n (1'b1),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .fault        (fault),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  // Chain lengths and inversion from the netlist tracer
  int chains;
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  // Pattern driven into each chain, one bit per cycle
  bit pattern [CHAINS][MAX_LENGTH + WINDOW];
  int matched [CHAINS];
  int mismatched [CHAINS];

  initial begin
    string key;
    int seed;
    int total;
    int value;
    bit ok;

    ft_in_valid = 1'b0;
    ft_in_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Read the chain table
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > CHAINS) begin
      $display("scan_flush: FAIL no valid +chains");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value < 1 || value > MAX_LENGTH) begin
        $display("scan_flush: FAIL no valid +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("scan_flush: FAIL no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      matched[chain] = 0;
      mismatched[chain] = 0;
    end

    // Random pattern for each chain
    seed = 7;
    total = longest + WINDOW;
    for (int chain = 0; chain < chains; chain++) begin
      for (int cycle = 0; cycle < total; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end
    $display("scan_flush: shifting %0d cycles at 40 ns, %0d chains, longest %0d", total, chains, longest);

    // Shift: sample scan_out, then drive the next scan_in bit, on each falling edge
    // scan_out at cycle c must equal the bit driven at cycle c - length, for WINDOW cycles.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          if (scan_out[chain] === (pattern[chain][cycle - length[chain]] ^ invert[chain][0])) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= 3) begin
              $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ invert[chain][0]);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("scan_flush: cycle %0d", cycle);
      end
    end

    // Verdict
    ok = 1'b1;
    for (int chain = 0; chain < chains; chain++) begin
      $display("scan_flush: chain %0d, %0d flops: %0d of %0d bits as shifted in", chain, length[chain], matched[chain], WINDOW);
      if (matched[chain] != WINDOW) begin
        ok = 1'b0;
      end
    end
    if (ok) begin
      $display("scan_flush: PASS");
    end else begin
      $display("scan_flush: FAIL a chain did not show its pattern after its length");
    end
    $finish;
  end

endmodule

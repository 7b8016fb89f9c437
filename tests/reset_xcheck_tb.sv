// Reset unknown-state harness

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RUN_CYCLES = 400;
  localparam int FABRIC_RUN_CYCLES = 120;

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_fabric;
  logic         rst_fabric_n;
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

  quail_lsc dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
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

  // Clocks at the functional periods
  initial begin
    clk_core = 1'b0;
    forever #3.625 clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #1.3;
    forever #5.0 clk_fabric = ~clk_fabric;
  end

  // Idle inputs
  initial begin
    ft_in_valid = 1'b0;
    ft_in_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Output checks on the falling edge of each domain
  // One-bit outputs are padded with known zeros.
  // ft_out_valid has no reset by design: it is checked like the others, because two core
  // edges with ft_in_valid low make it known, and every reset below lasts longer than that.
  bit checking;
  int checks;
  int unknowns;

  task automatic check_output(input string name, input logic [7:0] value, input string phase);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("reset_xcheck: UNKNOWN %s = %b at %0t ps (%s)", name, value, $time, phase);
      end
    end
  endtask

  string phase;

  always @(negedge clk_core) begin
    if (checking) begin
      check_output("fault", {7'b0, fault}, phase);
      check_output("irq", irq, phase);
      check_output("ft_out_valid", {7'b0, ft_out_valid}, phase);
      check_output("scan_out", scan_out, phase);
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      check_output("hreadyout", {7'b0, hreadyout}, phase);
      check_output("hresp", {7'b0, hresp}, phase);
    end
  end

  // Sequence
  initial begin
    checking = 1'b0;
    checks = 0;
    unknowns = 0;
    phase = "power-up reset";
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
`ifdef SKIP_FABRIC_RESET
    // The bad-input target leaves the fabric domain without its power-up reset.
    rst_fabric_n = 1'b1;
`endif

    // Hold both resets from power-up
    $display("reset_xcheck: both resets asserted from power-up");
    repeat (4) @(posedge clk_fabric);
    checking = 1'b1;
    repeat (4) @(posedge clk_fabric);

    // Release the domains at unrelated phases
    #2.1;
    rst_core_n = 1'b1;
    #6.7;
    rst_fabric_n = 1'b1;
    phase = "after power-up reset";
    $display("reset_xcheck: both resets released, running %0d core cycles", CORE_RUN_CYCLES);
    repeat (CORE_RUN_CYCLES) @(posedge clk_core);
    $display("reset_xcheck: %0d checks, %0d unknown so far", checks, unknowns);

    // Core reset alone
    phase = "core reset alone";
    #1.7;
    rst_core_n = 1'b0;
    $display("reset_xcheck: core reset alone");
    repeat (5) @(posedge clk_core);
    #2.9;
    rst_core_n = 1'b1;
    repeat (CORE_RUN_CYCLES) @(posedge clk_core);
    $display("reset_xcheck: %0d checks, %0d unknown so far", checks, unknowns);

    // Fabric reset alone
    phase = "fabric reset alone";
    #3.3;
    rst_fabric_n = 1'b0;
    $display("reset_xcheck: fabric reset alone");
    repeat (3) @(posedge clk_fabric);
    #4.4;
    rst_fabric_n = 1'b1;
    repeat (FABRIC_RUN_CYCLES) @(posedge clk_fabric);

    // Verdict
    checking = 1'b0;
    $display("reset_xcheck: %0d checks, %0d unknown", checks, unknowns);
    if (checks == 0) begin
      $display("reset_xcheck: FAIL no output was checked");
    end else if (unknowns != 0) begin
      $display("reset_xcheck: FAIL %0d unknown control outputs", unknowns);
    end else begin
      $display("reset_xcheck: PASS");
    end
    $finish;
  end

endmodule

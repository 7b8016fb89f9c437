// Quail-LSC lockstep cluster

module quail_lsc #(
  parameter int MUL_A_WIDTH = 16,
  parameter int MUL_B_WIDTH = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  // feed-through
  input  logic         ft_in_valid,
  input  logic [143:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [143:0] ft_out_data,
  // AHB-Lite slave (clk_fabric)
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  // events (clk_core)
  output logic         fault,
  output logic [7:0]   irq,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             core_rst_n;
  logic             fabric_rst_n;
  logic             clear_busy;
  logic             xbar_clear_busy;
  logic [1:0]       pipe_clear_busy;
  logic             core_ready;
  // thread control and events
  logic [1:0][3:0]  run_start;
  logic [1:0][3:0]  run_stop;
  logic [7:0][31:0] start_pc;
  logic [1:0][3:0]  pair_running;
  logic [1:0][3:0]  pair_halted;
  logic [1:0][3:0]  ecall_event;
  logic [1:0]       fault_event;
  logic [1:0][1:0]  fault_pair;
  logic [1:0][3:0]  fault_cause;
  logic [1:0][31:0] fault_pc;
  logic [1:0]       commit_event;
  logic [1:0]       replay_event;
  logic [1:0]       mismatch_event;
  logic [1:0][2:0]  ecc_corrected;
  logic             ahb_ecc_corrected;
  // injection
  logic [1:0]       inject_cmp_valid;
  logic [1:0]       inject_cmp_pair;
  logic [5:0]       inject_cmp_bit;
  logic [1:0]       inject_cmp_done;
  logic [1:0]       inject_rf_valid;
  logic [1:0]       inject_rf_done;
  logic             inject_data_valid;
  logic             inject_data_done;
  logic             inject_code_valid;
  logic             inject_code_done;
  logic [6:0]       inject_mask;
  // code access
  logic [1:0]       code_req;
  logic             code_write;
  logic [8:0]       code_addr;
  logic [31:0]      code_wdata;
  logic [6:0]       code_check_flip;
  logic [1:0]       code_done;
  logic [1:0][31:0] code_rdata;
  logic [1:0]       code_rerror;
  logic [1:0]       code_corrected;
  // data crossbar
  logic [1:0]       dreq_valid;
  logic [1:0]       dreq_write;
  logic [1:0]       dreq_write_enable;
  logic [1:0][9:0]  dreq_addr;
  logic [1:0][38:0] dreq_wdata;
  logic [1:0][1:0]  dreq_pair;
  logic [1:0]       dreq_trailing;
  logic [1:0]       dreq_gnt;
  logic [1:0][38:0] drsp_rdata;
  logic [3:0]       bank_wr_valid;
  logic [31:0]      bank_wr_index;
  logic [1:0]       resv_claim;
  logic [1:0][1:0]  resv_pair;
  logic [1:0][9:0]  resv_addr;
  logic [1:0]       resv_release;
  logic             data_req;
  logic             data_write;
  logic [9:0]       data_addr;
  logic [31:0]      data_wdata;
  logic [3:0]       data_strobe;
  logic             data_done;
  logic [31:0]      data_rdata;
  logic             data_rerror;
  logic             data_corrected;
  // control and status access
  logic             csr_req;
  logic             csr_write;
  logic [6:2]       csr_addr;
  logic [31:0]      csr_wdata;
  logic             csr_done;
  logic [31:0]      csr_rdata;
  logic             csr_error;
  // clock-domain crossing
  logic             cross_req;
  logic             cross_tag;
  logic             cross_write;
  logic [15:0]      cross_addr;
  logic [31:0]      cross_wdata;
  logic [3:0]       cross_strobe;
  logic             cross_ack;
  logic             cross_ack_tag;
  logic [31:0]      cross_rdata;
  logic             cross_error;
  logic             fault_req;
  logic [2:0]       fault_record_pair;
  logic [3:0]       fault_record_cause;
  logic [31:0]      fault_record_pc;
  logic             fault_ack;
  // memory BIST
  logic             mbist_start;
  logic             mbist_running;
  logic             mbist_done;
  logic [15:0]      mbist_pass;
  logic [15:0]      mbist_fail;
  logic             mbist_en;
  logic             mbist_clear;
  logic             mbist_valid;
  logic             mbist_port;
  logic             mbist_write;
  logic [7:0]       mbist_addr;
  logic             mbist_value;
  logic             mbist_check;

  // Reset synchronizers
  qlsc_reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  qlsc_reset_sync fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // Feed-through
  qlsc_feedthrough feedthrough (
    .clk       (clk_core),
    .in_valid  (ft_in_valid),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_data  (ft_out_data)
  );

  // Pipelines
  for (genvar p = 0; p < 2; p++) begin : pipe
    qlsc_pipeline #(
      .PIPE        (p),
      .MUL_A_WIDTH (MUL_A_WIDTH),
      .MUL_B_WIDTH (MUL_B_WIDTH)
    ) pipeline (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .run_start        (run_start[p]),
      .run_stop         (run_stop[p]),
      .start_pc         (start_pc[4 * p +: 4]),
      .pair_running     (pair_running[p]),
      .pair_halted      (pair_halted[p]),
      .clear_busy       (pipe_clear_busy[p]),
      .ecall_event      (ecall_event[p]),
      .fault_event      (fault_event[p]),
      .fault_pair       (fault_pair[p]),
      .fault_cause      (fault_cause[p]),
      .fault_pc         (fault_pc[p]),
      .commit_event     (commit_event[p]),
      .replay_event     (replay_event[p]),
      .mismatch_event   (mismatch_event[p]),
      .ecc_corrected    (ecc_corrected[p]),
      .inject_cmp_valid (inject_cmp_valid[p]),
      .inject_cmp_pair  (inject_cmp_pair),
      .inject_cmp_bit   (inject_cmp_bit),
      .inject_cmp_done  (inject_cmp_done[p]),
      .inject_rf_valid  (inject_rf_valid[p]),
      .inject_rf_mask   (inject_mask),
      .inject_rf_done   (inject_rf_done[p]),
      .code_req         (code_req[p]),
      .code_write       (code_write),
      .code_addr        (code_addr),
      .code_wdata       (code_wdata),
      .code_check_flip  (code_check_flip),
      .code_done        (code_done[p]),
      .code_rdata       (code_rdata[p]),
      .code_rerror      (code_rerror[p]),
      .code_corrected   (code_corrected[p]),
      .dreq_valid       (dreq_valid[p]),
      .dreq_write       (dreq_write[p]),
      .dreq_write_enable (dreq_write_enable[p]),
      .dreq_addr        (dreq_addr[p]),
      .dreq_wdata       (dreq_wdata[p]),
      .dreq_pair        (dreq_pair[p]),
      .dreq_trailing    (dreq_trailing[p]),
      .dreq_gnt         (dreq_gnt[p]),
      .drsp_rdata       (drsp_rdata[p]),
      .bank_wr_valid    (bank_wr_valid),
      .bank_wr_index    (bank_wr_index),
      .resv_claim       (resv_claim[p]),
      .resv_pair        (resv_pair[p]),
      .resv_addr        (resv_addr[p]),
      .resv_release     (resv_release[p]),
      .mbist_en         (mbist_en),
      .mbist_clear      (mbist_clear),
      .mbist_valid      (mbist_valid),
      .mbist_port       (mbist_port),
      .mbist_write      (mbist_write),
      .mbist_addr       (mbist_addr),
      .mbist_value      (mbist_value),
      .mbist_check      (mbist_check),
      .mbist_fail       (mbist_fail[6 * p +: 6])
    );
  end

  // Data banks and crossbar
  qlsc_data_xbar data_xbar (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .dreq_valid        (dreq_valid),
    .dreq_write        (dreq_write),
    .dreq_write_enable (dreq_write_enable),
    .dreq_addr         (dreq_addr),
    .dreq_wdata        (dreq_wdata),
    .dreq_pair         (dreq_pair),
    .dreq_gnt          (dreq_gnt),
    .drsp_rdata        (drsp_rdata),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_index     (bank_wr_index),
    .resv_claim        (resv_claim),
    .resv_pair         (resv_pair),
    .resv_addr         (resv_addr),
    .resv_release      (resv_release),
    .ahb_req           (data_req),
    .ahb_write         (data_write),
    .ahb_addr          (data_addr),
    .ahb_wdata         (data_wdata),
    .ahb_strobe        (data_strobe),
    .ahb_done          (data_done),
    .ahb_rdata         (data_rdata),
    .ahb_rerror        (data_rerror),
    .ahb_corrected     (data_corrected),
    .inject_valid      (inject_data_valid),
    .inject_mask       (inject_mask),
    .inject_done       (inject_data_done),
    .clear_busy        (xbar_clear_busy),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_valid       (mbist_valid),
    .mbist_port        (mbist_port),
    .mbist_write       (mbist_write),
    .mbist_addr        (mbist_addr),
    .mbist_value       (mbist_value),
    .mbist_check       (mbist_check),
    .mbist_fail        (mbist_fail[15:12])
  );

  assign clear_busy = xbar_clear_busy | (|pipe_clear_busy);

  // Control and status
  qlsc_csr csr (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_done           (csr_done),
    .csr_rdata          (csr_rdata),
    .csr_error          (csr_error),
    .run_start          (run_start),
    .run_stop           (run_stop),
    .start_pc           (start_pc),
    .pair_running       (pair_running),
    .pair_halted        (pair_halted),
    .ecall_event        (ecall_event),
    .fault_event        (fault_event),
    .fault_pair         (fault_pair),
    .fault_cause        (fault_cause),
    .fault_pc           (fault_pc),
    .commit_event       (commit_event),
    .replay_event       (replay_event),
    .mismatch_event     (mismatch_event),
    .ecc_corrected      (ecc_corrected),
    .ahb_ecc_corrected  (ahb_ecc_corrected),
    .inject_cmp_valid   (inject_cmp_valid),
    .inject_cmp_pair    (inject_cmp_pair),
    .inject_cmp_bit     (inject_cmp_bit),
    .inject_cmp_done    (inject_cmp_done),
    .inject_rf_valid    (inject_rf_valid),
    .inject_data_valid  (inject_data_valid),
    .inject_code_valid  (inject_code_valid),
    .inject_mask        (inject_mask),
    .inject_rf_done     (inject_rf_done),
    .inject_data_done   (inject_data_done),
    .inject_code_done   (inject_code_done),
    .mbist_start        (mbist_start),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .fault_req          (fault_req),
    .fault_record_pair  (fault_record_pair),
    .fault_record_cause (fault_record_cause),
    .fault_record_pc    (fault_record_pc),
    .fault_ack          (fault_ack),
    .irq                (irq),
    .fault              (fault)
  );

  // Memory BIST sequencer
  qlsc_mbist_seq mbist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start       (mbist_start),
    .mbist_en    (mbist_en),
    .mbist_clear (mbist_clear),
    .mbist_valid (mbist_valid),
    .mbist_port  (mbist_port),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .mbist_check (mbist_check),
    .fail        (mbist_fail),
    .running     (mbist_running),
    .done        (mbist_done),
    .pass        (mbist_pass)
  );

  // Core side of the AHB crossing
  qlsc_core_bridge core_bridge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cross_req         (cross_req),
    .cross_tag         (cross_tag),
    .cross_write       (cross_write),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .cross_strobe      (cross_strobe),
    .cross_ack         (cross_ack),
    .cross_ack_tag     (cross_ack_tag),
    .cross_rdata       (cross_rdata),
    .cross_error       (cross_error),
    .clear_busy        (clear_busy),
    .mbist_running     (mbist_running),
    .core_ready        (core_ready),
    .code_req          (code_req),
    .code_write        (code_write),
    .code_addr         (code_addr),
    .code_wdata        (code_wdata),
    .code_check_flip   (code_check_flip),
    .code_done         (code_done),
    .code_rdata        (code_rdata),
    .code_rerror       (code_rerror),
    .code_corrected    (code_corrected),
    .inject_code_valid (inject_code_valid),
    .inject_code_mask  (inject_mask),
    .inject_code_done  (inject_code_done),
    .data_req          (data_req),
    .data_write        (data_write),
    .data_addr         (data_addr),
    .data_wdata        (data_wdata),
    .data_strobe       (data_strobe),
    .data_done         (data_done),
    .data_rdata        (data_rdata),
    .data_rerror       (data_rerror),
    .data_corrected    (data_corrected),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_done          (csr_done),
    .csr_rdata         (csr_rdata),
    .csr_error         (csr_error),
    .ecc_corrected     (ahb_ecc_corrected)
  );

  // AHB-Lite slave
  qlsc_ahb_slave ahb_slave (
    .clk                (clk_fabric),
    .rst_n              (fabric_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .cross_req          (cross_req),
    .cross_tag          (cross_tag),
    .cross_write        (cross_write),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_strobe       (cross_strobe),
    .cross_ack          (cross_ack),
    .cross_ack_tag      (cross_ack_tag),
    .cross_rdata        (cross_rdata),
    .cross_error        (cross_error),
    .core_ready         (core_ready),
    .fault_req          (fault_req),
    .fault_record_pair  (fault_record_pair),
    .fault_record_cause (fault_record_cause),
    .fault_record_pc    (fault_record_pc),
    .fault_ack          (fault_ack)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

endmodule

{
  "top": "quail_lsc",
  "files": [
    "build/claim_order/rtl/qlsc_adder.sv",
    "build/claim_order/rtl/qlsc_ahb_slave.sv",
    "build/claim_order/rtl/qlsc_alu.sv",
    "build/claim_order/rtl/qlsc_bank_arbiter.sv",
    "build/claim_order/rtl/qlsc_clock_gate.sv",
    "build/claim_order/rtl/qlsc_code_compare.sv",
    "build/claim_order/rtl/qlsc_core_bridge.sv",
    "build/claim_order/rtl/qlsc_csr.sv",
    "build/claim_order/rtl/qlsc_data_xbar.sv",
    "build/claim_order/rtl/qlsc_decode.sv",
    "build/claim_order/rtl/qlsc_divider.sv",
    "build/claim_order/rtl/qlsc_divider_stage.sv",
    "build/claim_order/rtl/qlsc_feedthrough.sv",
    "build/claim_order/rtl/qlsc_fetch.sv",
    "build/claim_order/rtl/qlsc_mbist_collar.sv",
    "build/claim_order/rtl/qlsc_mbist_seq.sv",
    "build/claim_order/rtl/qlsc_mul_pass.sv",
    "build/claim_order/rtl/qlsc_pipeline.sv",
    "build/claim_order/rtl/qlsc_regfile.sv",
    "build/claim_order/rtl/qlsc_reset_sync.sv",
    "build/claim_order/rtl/qlsc_secded_dec.sv",
    "build/claim_order/rtl/qlsc_secded_enc.sv",
    "build/claim_order/rtl/qlsc_slip_buffer.sv",
    "build/claim_order/rtl/qlsc_sram_1p_256x48.sv",
    "build/claim_order/rtl/qlsc_sram_2p_256x16.sv",
    "build/claim_order/rtl/qlsc_sram_2p_256x32.sv",
    "build/claim_order/rtl/qlsc_stale_watch.sv",
    "build/claim_order/rtl/qlsc_sync2.sv",
    "build/claim_order/rtl/quail_lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.25,
      "target_ns": 7.25
    },
    {
      "port": "clk_fabric",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quail_lsc_tb",
    "files": [
      "build/claim_order/tb/quail_lsc_tb_pkg.sv",
      "build/claim_order/tb/quail_lsc_tb.sv"
    ],
    "inc": [
      "build/claim_order/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=isa",
      "+test=stream",
      "+test=peak_workload",
      "+test=replay",
      "+test=ecc",
      "+test=sharing",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=mbist",
      "+test=feedthrough"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/quail_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/mbist.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checked_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

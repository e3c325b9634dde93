{
  "top": "ucluelet_llc",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/llc_secded_pkg.sv",
    "rtl/llc_address_compare.sv",
    "rtl/llc_ahb_slave.sv",
    "rtl/llc_arbiter.sv",
    "rtl/llc_cfg_receiver.sv",
    "rtl/llc_cfg_sender.sv",
    "rtl/llc_clock_gate.sv",
    "rtl/llc_completion.sv",
    "rtl/llc_data_banks.sv",
    "rtl/llc_error_log.sv",
    "rtl/llc_fill_buffer.sv",
    "rtl/llc_lookup.sv",
    "rtl/llc_miss_unit.sv",
    "rtl/llc_occupancy.sv",
    "rtl/llc_reg_block.sv",
    "rtl/llc_replay_queue.sv",
    "rtl/llc_request_ingress.sv",
    "rtl/llc_reset_sync.sv",
    "rtl/llc_response_queue.sv",
    "rtl/llc_secded_29_23_decode.sv",
    "rtl/llc_secded_29_23_encode.sv",
    "rtl/llc_secded_72_64_decode.sv",
    "rtl/llc_secded_72_64_encode.sv",
    "rtl/llc_snoop_queue.sv",
    "rtl/llc_sram_1p_256x64.sv",
    "rtl/llc_sram_1p_512x32.sv",
    "rtl/llc_sram_1p_512x64.sv",
    "rtl/llc_sram_2p_256x32.sv",
    "rtl/llc_state_loop.sv",
    "rtl/llc_status_receiver.sv",
    "rtl/llc_status_sender.sv",
    "rtl/llc_sync2.sv",
    "rtl/llc_writeback_buffer.sv",
    "rtl/llc_writeback_ingress.sv",
    "rtl/llc_writeback_quota.sv",
    "rtl/ucluelet_llc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ucluelet_llc_tb",
    "files": [
      "model/llc_ref_pkg.sv",
      "tb/ucluelet_llc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2",
      "+test=random +seed=1 +verilator+rand+reset+2",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=partitions +seed=3 +verilator+rand+reset+2",
      "+test=backpressure +seed=4 +verilator+rand+reset+2",
      "+test=errors +seed=5 +verilator+rand+reset+2",
      "+test=reset_core +seed=6 +verilator+rand+reset+2",
      "+test=reset_fabric +seed=7 +verilator+rand+reset+2",
      "+test=reset_minimum +seed=8 +verilator+rand+reset+2",
      "+test=review_pipeline +seed=9 +verilator+rand+reset+2",
      "+test=review_coherence +seed=10 +also=wake_reservation,own_unique_reads,victim_error_address,stray_fill_beat,ahb_after_reset +verilator+rand+reset+2",
      "+test=quotas +seed=11 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/llc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/common.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

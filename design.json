{
  "top": "nav_decoder",
  "files": [
    "rtl/nav_decoder_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_file.sv",
    "rtl/settings_crossing.sv",
    "rtl/domain_status.sv",
    "rtl/clk_access.sv",
    "rtl/event_counters.sv",
    "rtl/control.sv",
    "rtl/intake.sv",
    "rtl/llr_banks.sv",
    "rtl/frame_control.sv",
    "rtl/edge_fifo.sv",
    "rtl/check_node_lane.sv",
    "rtl/edge_fetch.sv",
    "rtl/address_crossbar.sv",
    "rtl/write_crossbar.sv",
    "rtl/bank_scheduler.sv",
    "rtl/ldpc_core.sv",
    "rtl/check_message_store.sv",
    "rtl/branch_metric.sv",
    "rtl/acs_unit.sv",
    "rtl/path_metric_store.sv",
    "rtl/traceback.sv",
    "rtl/viterbi_core.sv",
    "rtl/crc24q.sv",
    "rtl/output_stream.sv",
    "rtl/nav_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 16.666,
      "target_ns": 16.666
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
    "top": "nav_decoder_tb",
    "files": [
      "tb/nav_decoder_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/nav_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=fill_during_decode",
      "+test=halves",
      "+test=padding_and_errors,counters",
      "+test=channel_state",
      "+test=clk_reset,code_access_clk_reset",
      "+test=hclk_reset,code_access_hclk_reset",
      "+test=registers",
      "+test=long_backpressure",
      "+test=ldpc_stall",
      "+test=prescan",
      "+test=settings_claim"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nav_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nav_decoder.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "haddock_obr",
  "files": [
    "rtl/obr_reset_sync.sv",
    "rtl/obr_sync.sv",
    "rtl/obr_clock_gate.sv",
    "rtl/obr_sram_256x128.sv",
    "rtl/obr_sram_64x28.sv",
    "rtl/obr_crc32_256.sv",
    "rtl/obr_header_check.sv",
    "rtl/obr_lane_front_end.sv",
    "rtl/obr_deskew.sv",
    "rtl/obr_slot_check.sv",
    "rtl/obr_reassembly.sv",
    "rtl/obr_epoch_release.sv",
    "rtl/obr_config_core.sv",
    "rtl/obr_config.sv",
    "rtl/haddock_obr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.88234,
      "target_ns": 1.88234
    },
    {
      "port": "rxclk0",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "rxclk1",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "rxclk2",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "rxclk3",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obr_tb",
    "files": [
      "tb/obr_tb_pkg.sv",
      "tb/obr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=resets",
      "+test=reset_sweep",
      "+test=schedule",
      "+test=errors",
      "+test=pages",
      "+test=backpressure",
      "+test=back_to_back",
      "+test=lane_reset",
      "+test=markers",
      "+test=leading_lane,leading_lane_abort,leading_lane_header,leading_lane_reset,leading_lane_double,stray_word,lagging_lane,full_buffer,long_abort,stray_words,lost_pair_stray,abort_backlog,stray_lead,reset_in_burst,held_marker,rest_armed,reset_flush_held +phases=3 +worst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/obr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/haddock_obr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "wcb_top",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_sram_data.sv",
    "rtl/wcb_sram_check.sv",
    "rtl/wcb_hsiao_encode.sv",
    "rtl/wcb_hsiao_decode.sv",
    "rtl/wcb_lane_select.sv",
    "rtl/wcb_combine_buffer.sv",
    "rtl/wcb_bank_port.sv",
    "rtl/wcb_read_merge.sv",
    "rtl/wcb_bank.sv",
    "rtl/wcb_partition.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_domain_reset.sv",
    "rtl/wcb_store_port.sv",
    "rtl/wcb_intake.sv",
    "rtl/wcb_picker.sv",
    "rtl/wcb_read_port.sv",
    "rtl/wcb_error_log.sv",
    "rtl/wcb_clear.sv",
    "rtl/wcb_config_sync.sv",
    "rtl/wcb_ring_node.sv",
    "rtl/wcb_ring_core_bridge.sv",
    "rtl/wcb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=conflicts",
      "+test=multirow",
      "+test=partial_rmw",
      "+test=read_race",
      "+test=back_to_back",
      "+test=fill_later",
      "+test=errors",
      "+test=ring_counters",
      "+test=resets",
      "+test=uninit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wcb_model.py",
  "macros": [
    "wcb_partition",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcb_top/setup.tcl",
    "sdc": [
      "constraints/wcb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SECDED and Hsiao Codes",
      "Syndrome Decoding"
    ]
  }
}

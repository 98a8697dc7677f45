{
  "top": "fls",
  "files": [
    "rtl/fls_pkg.sv",
    "rtl/fls_rotate_pick.sv",
    "rtl/fls_intake_fifo.sv",
    "rtl/fls_arbiter.sv",
    "rtl/fls_ram_256x64.sv",
    "rtl/fls_bank.sv",
    "rtl/fls_scheduler.sv",
    "rtl/fls_selector.sv",
    "rtl/fls_part.sv",
    "rtl/fls_sync.sv",
    "rtl/fls_reset_sync.sv",
    "rtl/fls_clock_gate.sv",
    "rtl/fls_clock_mux.sv",
    "rtl/fls_clock_or.sv",
    "rtl/fls_capture_control.sv",
    "rtl/fls_clock_control.sv",
    "rtl/fls_config.sv",
    "rtl/fls_depth_counter.sv",
    "rtl/fls_link_load.sv",
    "rtl/fls_link_status.sv",
    "rtl/fls_mc_lane.sv",
    "rtl/fls_mc_scheduler.sv",
    "rtl/fls_ram_256x256.sv",
    "rtl/fls_multicast.sv",
    "rtl/fls_pick_path.sv",
    "rtl/fls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ls_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ls_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fls_tb",
    "files": [
      "tb/fls_model.sv",
      "tb/fls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loop",
      "+test=d1_mc_partition",
      "+test=d3_group_burst,mc_hit_turns",
      "+test=d5_hot_dest",
      "+test=d6_conflicts_cfg",
      "+test=d10_cfg_framing,cfg_reset",
      "+test=resets",
      "+test=errors",
      "+test=ties",
      "+test=mc_load,mc_split"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fls_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fls_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fls/settings.mk",
    "sdc": [
      "sdc/fls_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

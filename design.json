{
  "top": "pot_trigger",
  "files": [
    "rtl/pot_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/hit_ingress.sv",
    "rtl/hit_buffer.sv",
    "rtl/clusterizer.sv",
    "rtl/cluster_store.sv",
    "rtl/reset_stage.sv",
    "rtl/plane_slice.sv",
    "rtl/event_control.sv",
    "rtl/seed_unit.sv",
    "rtl/cluster_broadcast.sv",
    "rtl/search_lane.sv",
    "rtl/track_arbiter.sv",
    "rtl/line_fitter.sv",
    "rtl/shower_unit.sv",
    "rtl/trigger_output.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/config_regs.sv",
    "rtl/pot_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "axi_clk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pot_trigger_tb",
    "files": [
      "model/pot_model.sv",
      "tb/pot_trigger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grants",
      "+test=ties",
      "+test=multipass",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=backpressure",
      "+test=axi_load",
      "+test=showers",
      "+test=damaged",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pot_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pot_trigger.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

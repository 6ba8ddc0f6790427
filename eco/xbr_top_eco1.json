{
  "top": "xbr_top",
  "files": [
    "build/eco1/src/rtl/xbr_pkg.sv",
    "build/eco1/src/rtl/xbr_sync.sv",
    "build/eco1/src/rtl/xbr_reset_sync.sv",
    "build/eco1/src/rtl/xbr_clock_gate.sv",
    "build/eco1/src/rtl/xbr_sram_2p_512x32.sv",
    "build/eco1/src/rtl/xbr_voq_buffer.sv",
    "build/eco1/src/rtl/xbr_route_table.sv",
    "build/eco1/src/rtl/xbr_tile_regs.sv",
    "build/eco1/src/rtl/xbr_ingress.sv",
    "build/eco1/src/rtl/xbr_egress.sv",
    "build/eco1/src/rtl/xbr_tile.sv",
    "build/eco1/src/rtl/xbr_crossbar.sv",
    "build/eco1/src/rtl/xbr_matcher.sv",
    "build/eco1/src/rtl/xbr_credit_aggregator.sv",
    "build/eco1/src/rtl/xbr_cdc_bridge.sv",
    "build/eco1/src/rtl/xbr_apb_regs.sv",
    "build/eco1/src/rtl/xbr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbr_tb",
    "files": [
      "build/eco1/src/tb/xbr_tb_pkg.sv",
      "build/eco1/src/tb/xbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,accept",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=apb,seen_access +seed=1",
      "+test=clkstop,regions,seen_traffic,seen_pulse +seed=1",
      "+test=overrun,fill +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_core,seen_reset_core +seed=2",
      "+test=reset_apb,seen_reset_apb +seed=1",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/xbr_reference.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "xbr_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/xbr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_port_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
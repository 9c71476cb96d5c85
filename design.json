{
  "top": "ebtrack",
  "files": [
    "rtl/ebt_clock_gate.sv",
    "rtl/ebt_sync.sv",
    "rtl/ebt_reset_sync.sv",
    "rtl/ebt_sram_2p.sv",
    "rtl/ebt_sram_1p.sv",
    "rtl/ebt_snap_ready.sv",
    "rtl/ebt_snap_in.sv",
    "rtl/ebt_cov_update.sv",
    "rtl/ebt_bank_port.sv",
    "rtl/ebt_acc_file.sv",
    "rtl/ebt_product.sv",
    "rtl/ebt_normalize.sv",
    "rtl/ebt_weight_out.sv",
    "rtl/ebt_sequencer.sv",
    "rtl/ebt_regs.sv",
    "rtl/ebt_ring_slice.sv",
    "rtl/ebtrack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "ebtrack_tb",
    "files": [
      "model/ebtrack_model.sv",
      "tb/ebtrack_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=resets",
      "+test=ring",
      "+test=fullscale",
      "+test=threshold",
      "+test=swap",
      "+test=zero",
      "+test=float",
      "+test=realign",
      "+test=crossing",
      "+test=deadband"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ebtrack_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ebtrack_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

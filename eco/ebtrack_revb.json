{
  "top": "ebtrack",
  "files": [
    "build/revb/rtl/ebt_clock_gate.sv",
    "build/revb/rtl/ebt_sync.sv",
    "build/revb/rtl/ebt_reset_sync.sv",
    "build/revb/rtl/ebt_sram_2p.sv",
    "build/revb/rtl/ebt_sram_1p.sv",
    "build/revb/rtl/ebt_snap_ready.sv",
    "build/revb/rtl/ebt_snap_in.sv",
    "build/revb/rtl/ebt_cov_update.sv",
    "build/revb/rtl/ebt_bank_port.sv",
    "build/revb/rtl/ebt_acc_file.sv",
    "build/revb/rtl/ebt_product.sv",
    "build/revb/rtl/ebt_normalize.sv",
    "build/revb/rtl/ebt_weight_out.sv",
    "build/revb/rtl/ebt_sequencer.sv",
    "build/revb/rtl/ebt_regs.sv",
    "build/revb/rtl/ebt_ring_slice.sv",
    "build/revb/rtl/ebtrack.sv"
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
      "+test=workload +rev=b",
      "+test=gaps +rev=b",
      "+test=resets +rev=b",
      "+test=ring +rev=b",
      "+test=fullscale +rev=b",
      "+test=threshold +rev=b",
      "+test=swap +rev=b",
      "+test=zero +rev=b",
      "+test=float +rev=b",
      "+test=realign +rev=b",
      "+test=crossing +rev=b",
      "+test=deadband +rev=b"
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

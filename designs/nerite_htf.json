{
  "top": "nerite_htf",
  "files": [
    "rtl/htf_clock_gate.v",
    "rtl/htf_sync.v",
    "rtl/htf_reset_sync.v",
    "rtl/htf_sram_512x64.v",
    "rtl/htf_vote.v",
    "rtl/htf_threshold.v",
    "rtl/htf_cluster.v",
    "rtl/htf_select.v",
    "rtl/htf_trackback.v",
    "rtl/htf_tile.v",
    "rtl/htf_feeder.v",
    "rtl/htf_merge.v",
    "rtl/htf_sorter.v",
    "rtl/htf_tile_control.v",
    "rtl/htf_seg_ring.v",
    "rtl/htf_trk_ring.v",
    "rtl/htf_readout.v",
    "rtl/htf_regfile.v",
    "rtl/htf_cdc.v",
    "rtl/nerite_htf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trg_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "trg_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nerite_htf_tb",
    "files": [
      "tb/nerite_htf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=workload",
      "+test=cluster",
      "+test=readout",
      "+test=config",
      "+test=trg_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=counters",
      "+test=unwritten",
      "+test=release",
      "+test=landing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/htf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "htf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nerite_htf/config.mk",
    "sdc": [
      "flow/constraints/nerite_htf.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "htf_tile",
  "files": [
    "rtl/htf_clock_gate.v",
    "rtl/htf_vote.v",
    "rtl/htf_threshold.v",
    "rtl/htf_cluster.v",
    "rtl/htf_select.v",
    "rtl/htf_trackback.v",
    "rtl/htf_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trg_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nerite_htf_tb",
    "files": [
      "rtl/htf_sync.v",
      "rtl/htf_reset_sync.v",
      "rtl/htf_sram_512x64.v",
      "rtl/htf_feeder.v",
      "rtl/htf_merge.v",
      "rtl/htf_sorter.v",
      "rtl/htf_tile_control.v",
      "rtl/htf_seg_ring.v",
      "rtl/htf_trk_ring.v",
      "rtl/htf_readout.v",
      "rtl/htf_regfile.v",
      "rtl/htf_cdc.v",
      "rtl/nerite_htf.v",
      "tb/nerite_htf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=cluster_wide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/htf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/htf_tile/config.mk",
    "sdc": [
      "flow/constraints/htf_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mvu_tile",
  "files": [
    "rtl/mvu_tile.v",
    "rtl/mvu_multiples.v",
    "rtl/mvu_lane.v",
    "rtl/mvu_fp_lzc.v",
    "rtl/mvu_acc_file.v",
    "rtl/mvu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mvu_tb",
    "files": [
      "rtl/mvu_top.v",
      "rtl/mvu_reset_sync.v",
      "rtl/mvu_sync.v",
      "rtl/mvu_handshake.v",
      "rtl/mvu_ring.v",
      "rtl/mvu_weight_ingress.v",
      "rtl/mvu_act_ingress.v",
      "rtl/mvu_sram.v",
      "rtl/mvu_sequencer.v",
      "rtl/mvu_broadcast.v",
      "rtl/mvu_preload.v",
      "rtl/mvu_drain.v",
      "rtl/mvu_drain_bus.v",
      "rtl/mvu_collector.v",
      "tb/mvu_tb.sv"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.tiles[0].u_tile",
    "plusargs": [
      "+test=ieee +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload +seed=4",
      "+test=backpressure +seed=5",
      "+test=multiblock +seed=6",
      "+test=core_reset +seed=7",
      "+test=core_reset +seed=8 +reset_beat=700 +reset_offset_ps=250",
      "+test=ring_reset +seed=9",
      "+test=ring_update +seed=10",
      "+test=framing +seed=11",
      "+test=reset_phase +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mvu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mvu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

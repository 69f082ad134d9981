{
  "top": "mvu_top",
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
    "top": "mvu_tb",
    "files": [
      "tb/mvu_tb.sv"
    ],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "fakeram_256x64",
    "mvu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mvu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fma_per_cycle",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

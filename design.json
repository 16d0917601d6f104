{
  "top": "mimodet",
  "files": [
    "rtl/mimodet_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/side_queue.sv",
    "rtl/ingest.sv",
    "rtl/chanbuf.sv",
    "rtl/qr_feed.sv",
    "rtl/qr_mac.sv",
    "rtl/qr_row.sv",
    "rtl/qr_rsqrt.sv",
    "rtl/qr_sqrt.sv",
    "rtl/qr.sv",
    "rtl/bank.sv",
    "rtl/vecfifo.sv",
    "rtl/rotate.sv",
    "rtl/backsub.sv",
    "rtl/level_order.sv",
    "rtl/nearest_points.sv",
    "rtl/expand.sv",
    "rtl/pattern_select.sv",
    "rtl/lane_select.sv",
    "rtl/candidate_lane.sv",
    "rtl/minsearch.sv",
    "rtl/output_queue.sv",
    "rtl/decout.sv",
    "rtl/ctrl.sv",
    "rtl/mimodet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mimodet_tb",
    "files": [
      "tests/mimodet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulation",
      "+test=short_chunks",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset",
      "+test=ties",
      "+test=saturation",
      "+test=config_errors",
      "+test=channel_halves",
      "+test=chain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mimodet_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "topk",
  "files": [
    "rtl/topk_pkg.sv",
    "rtl/topk.sv",
    "rtl/topk_bitonic_sorter.sv",
    "rtl/topk_clock_gate.sv",
    "rtl/topk_drain.sv",
    "rtl/topk_egress.sv",
    "rtl/topk_feeder.sv",
    "rtl/topk_heap.sv",
    "rtl/topk_heap_flops.sv",
    "rtl/topk_heap_level.sv",
    "rtl/topk_heap_select.sv",
    "rtl/topk_heap_states.sv",
    "rtl/topk_ingress.sv",
    "rtl/topk_mbist.sv",
    "rtl/topk_prefilter.sv",
    "rtl/topk_query_ctrl.sv",
    "rtl/topk_regfile_128x64.sv",
    "rtl/topk_regfile_32x46.sv",
    "rtl/topk_regfile_64x64.sv",
    "rtl/topk_reset_sync.sv",
    "rtl/topk_ring_station.sv",
    "rtl/topk_survivor_fifo.sv",
    "rtl/topk_sync.sv",
    "rtl/topk_tap.sv",
    "rtl/topk_threshold_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5,
      "target_ns": 5
    },
    {
      "port": "tap_tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "topk_tb",
    "files": [
      "tb/topk_tb_pkg.sv",
      "tb/topk_tb_monitor.sv",
      "tb/topk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus_workload",
      "+test=directed_cases",
      "+test=random_queries",
      "+test=ring_registers",
      "+test=mbist",
      "+test=core_reset_start",
      "+test=core_reset_phases",
      "+test=state_reads",
      "+test=ring_reset",
      "+test=mbist_resets",
      "+test=resets_together"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/topk_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_virus_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "topk",
  "files": [
    "build/topk_eco2/src/rtl/topk_pkg.sv",
    "build/topk_eco2/src/rtl/topk.sv",
    "build/topk_eco2/src/rtl/topk_bitonic_sorter.sv",
    "build/topk_eco2/src/rtl/topk_clock_gate.sv",
    "build/topk_eco2/src/rtl/topk_drain.sv",
    "build/topk_eco2/src/rtl/topk_egress.sv",
    "build/topk_eco2/src/rtl/topk_feeder.sv",
    "build/topk_eco2/src/rtl/topk_heap.sv",
    "build/topk_eco2/src/rtl/topk_heap_flops.sv",
    "build/topk_eco2/src/rtl/topk_heap_level.sv",
    "build/topk_eco2/src/rtl/topk_heap_select.sv",
    "build/topk_eco2/src/rtl/topk_heap_states.sv",
    "build/topk_eco2/src/rtl/topk_ingress.sv",
    "build/topk_eco2/src/rtl/topk_mbist.sv",
    "build/topk_eco2/src/rtl/topk_prefilter.sv",
    "build/topk_eco2/src/rtl/topk_query_ctrl.sv",
    "build/topk_eco2/src/rtl/topk_regfile_128x64.sv",
    "build/topk_eco2/src/rtl/topk_regfile_32x46.sv",
    "build/topk_eco2/src/rtl/topk_regfile_64x64.sv",
    "build/topk_eco2/src/rtl/topk_reset_sync.sv",
    "build/topk_eco2/src/rtl/topk_ring_station.sv",
    "build/topk_eco2/src/rtl/topk_survivor_fifo.sv",
    "build/topk_eco2/src/rtl/topk_sync.sv",
    "build/topk_eco2/src/rtl/topk_tap.sv",
    "build/topk_eco2/src/rtl/topk_threshold_pipe.sv"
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
      "build/topk_eco2/src/tb/topk_tb_pkg.sv",
      "build/topk_eco2/src/tb/topk_tb_monitor.sv",
      "build/topk_eco2/src/tb/topk_tb.sv"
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
      "+test=resets_together",
      "+test=unused_addresses"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/topk_eco2/src/model/topk_model.py",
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

{
  "top": "bm25_unit",
  "files": [
    "rtl/bm25_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_collar.sv",
    "rtl/part_reset.sv",
    "rtl/part_intake.sv",
    "rtl/score_lane.sv",
    "rtl/lane_crossbar.sv",
    "rtl/bank_queue.sv",
    "rtl/acc_bank.sv",
    "rtl/part_control.sv",
    "rtl/bank_sweep.sv",
    "rtl/heap_stage.sv",
    "rtl/topk_heap.sv",
    "rtl/mbist_engine.sv",
    "rtl/bm25_part.sv",
    "rtl/axis_skid.sv",
    "rtl/beat_decode.sv",
    "rtl/beat_tally.sv",
    "rtl/bm25_unit.sv",
    "rtl/idf_table.sv",
    "rtl/mbist_start_sync.sv",
    "rtl/merge_node.sv",
    "rtl/merge_queue.sv",
    "rtl/merge_root.sv",
    "rtl/post_router.sv",
    "rtl/result_queue.sv",
    "rtl/spine_return.sv",
    "rtl/spine_stage.sv",
    "rtl/unit_reset.sv",
    "rtl/unit_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bm25_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/bm25_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=windows",
      "+test=conflicts",
      "+test=ordering",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=bist_abort",
      "+test=reset_entry",
      "+test=bist_cut"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bm25_model.py",
  "macros": [
    "fakeram_256x64",
    "bm25_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/unit.mk",
    "sdc": [
      "constraints/bm25_unit_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "gju",
  "files": [
    "rtl/gju_sync_cell.v",
    "rtl/gju_reset_sync.v",
    "rtl/gju_clock_gate.v",
    "rtl/sram_run_store.v",
    "rtl/sram_staging.v",
    "rtl/gju_mbist.v",
    "rtl/gju_apb_slave.v",
    "rtl/gju_regfile.v",
    "rtl/gju_bitonic_sort4.v",
    "rtl/gju_input.v",
    "rtl/gju_serial_merge.v",
    "rtl/gju_beat_buffer.v",
    "rtl/gju_beat_queue.v",
    "rtl/gju_dim_input.v",
    "rtl/gju_head_array.v",
    "rtl/gju_join.v",
    "rtl/gju_lane.v",
    "rtl/gju_level_b.v",
    "rtl/gju_merge_tree.v",
    "rtl/gju_merge_unit.v",
    "rtl/gju_read_forecast.v",
    "rtl/gju_reducer.v",
    "rtl/gju_result.v",
    "rtl/gju_segment_buffer.v",
    "rtl/gju.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gju_tb",
    "files": [
      "models/faulty/fakeram_256x64.v",
      "models/faulty/fakeregfile_128x64.v",
      "tb/gju_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/gju_model_case.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2 +pclk_ns=9.7",
      "+test=random +seed=3 +pclk_ns=9.93",
      "+test=ordered +seed=4",
      "+test=errors +seed=5",
      "+test=patterns +seed=6",
      "+test=skew +seed=7",
      "+test=core_reset +seed=8 +pclk_ns=9.81",
      "+test=apb_reset +seed=9 +pclk_ns=9.77",
      "+test=bist +seed=10",
      "+test=model +seed=11",
      "+test=bist_fault +seed=12 +faulty_macro=u_ram.u_macro +fault=coupling"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gju_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gju_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_run",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Hybrid Design for High Performance Large-scale Sorting on FPGA"
    ]
  }
}

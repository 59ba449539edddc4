{
  "top": "ebp",
  "files": [
    "rtl/ebp.v",
    "rtl/ebp_accumulate.v",
    "rtl/ebp_address.v",
    "rtl/ebp_clock_gate.v",
    "rtl/ebp_consume.v",
    "rtl/ebp_lane.v",
    "rtl/ebp_lookup.v",
    "rtl/ebp_miss_tracker.v",
    "rtl/ebp_output.v",
    "rtl/ebp_passthrough.v",
    "rtl/ebp_queue.v",
    "rtl/ebp_regs.v",
    "rtl/ebp_reset_pipe.v",
    "rtl/ebp_rf_128x64.v",
    "rtl/ebp_sram_256x128.v",
    "rtl/ebp_sram_256x32.v",
    "rtl/ebp_sram_64x256.v",
    "rtl/ebp_unpack.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ebp_tb",
    "files": [
      "tb/ebp_tb_pkg.sv",
      "tb/ebp_tb_sources.sv",
      "tb/ebp_tb_memory.sv",
      "tb/ebp_tb_lite.sv",
      "tb/ebp_tb_checker.sv",
      "tb/ebp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extremes",
      "+test=stalls",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ebp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/ebp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
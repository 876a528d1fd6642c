{
  "top": "tile",
  "files": [
    "build/grade_1200/src/rtl/common/rtc_pkg.sv",
    "build/grade_1200/src/rtl/common/clock_gate.sv",
    "build/grade_1200/src/rtl/tile/tile_control.sv",
    "build/grade_1200/src/rtl/tile/tile_mux.sv",
    "build/grade_1200/src/rtl/tile/tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "capture_power_tb",
    "files": [
      "tests/dft/capture_power_tb.sv"
    ],
    "inc": [
      "build/dft/capture_power/tile/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=capture",
      "+test=single"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/grade_1200/src/tb/cluster_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/tile.mk",
    "sdc": [
      "constraints/tile_1200/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

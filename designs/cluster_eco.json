{
  "top": "cluster",
  "files": [
    "build/eco/src/rtl/common/rtc_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/tile/tile_control.sv",
    "build/eco/src/rtl/tile/tile_mux.sv",
    "build/eco/src/rtl/tile/tile.sv",
    "build/eco/src/rtl/cluster/apb_slave.sv",
    "build/eco/src/rtl/cluster/boundary_band.sv",
    "build/eco/src/rtl/cluster/cfg_loader.sv",
    "build/eco/src/rtl/cluster/command_crossing.sv",
    "build/eco/src/rtl/cluster/power_ctrl.sv",
    "build/eco/src/rtl/cluster/sequencer.sv",
    "build/eco/src/rtl/cluster/status_crossing.sv",
    "build/eco/src/rtl/cluster/tile_port.sv",
    "build/eco/src/rtl/cluster/cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "build/eco/src/tb/regulator_model.sv",
      "build/eco/src/tb/stream_source.sv",
      "build/eco/src/tb/cluster_model.sv",
      "build/eco/src/tb/cluster_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config +seed=1",
      "+test=sync +seed=2",
      "+test=resets +seed=3",
      "+test=power +seed=4",
      "+test=apb_held +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/cluster_model.sv",
  "macros": [
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco/eco.mk",
    "sdc": [
      "constraints/cluster/func.sdc"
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

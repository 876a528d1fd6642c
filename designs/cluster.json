{
  "top": "cluster",
  "files": [
    "rtl/common/rtc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/tile_mux.sv",
    "rtl/tile/tile.sv",
    "rtl/cluster/apb_slave.sv",
    "rtl/cluster/boundary_band.sv",
    "rtl/cluster/cfg_loader.sv",
    "rtl/cluster/command_crossing.sv",
    "rtl/cluster/power_ctrl.sv",
    "rtl/cluster/sequencer.sv",
    "rtl/cluster/status_crossing.sv",
    "rtl/cluster/tile_port.sv",
    "rtl/cluster/cluster.sv"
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
      "tb/regulator_model.sv",
      "tb/stream_source.sv",
      "tb/cluster_model.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config +seed=1",
      "+test=sync +seed=2",
      "+test=resets +seed=3",
      "+test=power +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cluster_model.sv",
  "macros": [
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/cluster.mk",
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
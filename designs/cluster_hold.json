{
  "top": "cluster",
  "files": [
    "build/grade_hold/src/rtl/common/rtc_pkg.sv",
    "build/grade_hold/src/rtl/common/clock_gate.sv",
    "build/grade_hold/src/rtl/common/reset_sync.sv",
    "build/grade_hold/src/rtl/common/sync_2ff.sv",
    "build/grade_hold/src/rtl/common/sync_2ff_no_reset.sv",
    "build/grade_hold/src/rtl/tile/tile_control.sv",
    "build/grade_hold/src/rtl/tile/tile_mux.sv",
    "build/grade_hold/src/rtl/tile/tile.sv",
    "build/grade_hold/src/rtl/cluster/apb_slave.sv",
    "build/grade_hold/src/rtl/cluster/boundary_band.sv",
    "build/grade_hold/src/rtl/cluster/cfg_loader.sv",
    "build/grade_hold/src/rtl/cluster/command_crossing.sv",
    "build/grade_hold/src/rtl/cluster/power_ctrl.sv",
    "build/grade_hold/src/rtl/cluster/sequencer.sv",
    "build/grade_hold/src/rtl/cluster/status_crossing.sv",
    "build/grade_hold/src/rtl/cluster/tile_port.sv",
    "build/grade_hold/src/rtl/cluster/cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/grade_hold/src/tb/regulator_model.sv",
      "build/grade_hold/src/tb/stream_source.sv",
      "build/grade_hold/src/tb/cluster_model.sv",
      "build/grade_hold/src/tb/cluster_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +quiet_cycles=1117",
      "+test=config +seed=1 +quiet_cycles=1117",
      "+test=sync +seed=2 +quiet_cycles=1117",
      "+test=resets +seed=3 +quiet_cycles=1117",
      "+test=power +seed=4 +quiet_cycles=1117",
      "+test=apb_held +seed=5 +quiet_cycles=1117",
      "+test=crossing +seed=6 +quiet_cycles=1117",
      "+test=handshake +seed=7 +quiet_cycles=1117",
      "+test=hold +seed=8 +quiet_cycles=1117"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/grade_hold/src/tb/cluster_model.sv",
  "macros": [
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/cluster.mk",
    "sdc": [
      "constraints/cluster_1200/func.sdc"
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

{
  "top": "rxbf_cluster",
  "files": [
    "rtl/rxbf_pkg.sv",
    "rtl/rxbf_round_sat.sv",
    "rtl/rxbf_clock_gate.sv",
    "rtl/rxbf_prefix_adder.sv",
    "rtl/tile_carry_save.sv",
    "rtl/tile_multiplier.sv",
    "rtl/tile_cmac.sv",
    "rtl/tile_regfile.sv",
    "rtl/tile_loop.sv",
    "rtl/tile_control.sv",
    "rtl/tile_ring_port.sv",
    "rtl/rxbf_tile.sv",
    "rtl/rxbf_sync.sv",
    "rtl/rxbf_reset_sync.sv",
    "rtl/cluster_reset.sv",
    "rtl/cluster_control_row.sv",
    "rtl/cluster_ring_stop.sv",
    "rtl/cluster_ingest.sv",
    "rtl/cluster_sequencer.sv",
    "rtl/cluster_beam_adder.sv",
    "rtl/cluster_beam_output.sv",
    "rtl/cluster_reg_port.sv",
    "rtl/cluster_reg_core.sv",
    "rtl/cluster_assertions.sv",
    "rtl/rxbf_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxbf_cluster_tb",
    "files": [
      "tb/rxbf_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +load_period_ns=2.9",
      "+test=random +seed=7 +load_period_ns=2.9",
      "+test=long +load_period_ns=2.9",
      "+test=reset_core +load_period_ns=2.9",
      "+test=reset_cfg+cfg_reset_rdata +load_period_ns=2.9",
      "+test=regport",
      "+test=stop_restart+slow_tail +load_period_ns=2.9",
      "+test=framing +load_period_ns=2.9",
      "+test=saturate +load_period_ns=2.9",
      "+test=saturate_beam +load_period_ns=2.9",
      "+test=reload +load_period_ns=2.9",
      "+test=relay +load_period_ns=2.9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rxbf_model.py",
  "macros": [
    "rxbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster.mk",
    "sdc": [
      "constraints/rxbf_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_interval_cycles",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

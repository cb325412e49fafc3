{
  "top": "mmcs",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/compressor_tree.sv",
    "rtl/booth_multiplier.sv",
    "rtl/rounding_adder.sv",
    "rtl/state_bank.sv",
    "rtl/sequencer.sv",
    "rtl/lane.sv",
    "rtl/summer.sv",
    "rtl/arm_stage.sv",
    "rtl/register_bank.sv",
    "rtl/register_port.sv",
    "rtl/mmcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmcs_tb",
    "files": [
      "tb/mmcs_ref_pkg.sv",
      "tb/mmcs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bubbles +seed=2",
      "+test=edges +seed=1",
      "+test=codes +seed=3",
      "+test=arms +seed=4",
      "+test=registers +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_cfg +seed=2",
      "+test=reset_both +seed=3",
      "+test=errors +seed=4",
      "+test=vectors +seed=5",
      "+test=cuts +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mmcs_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/mmcs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_arm_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

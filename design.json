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
      "+test=bubbles +seed=1",
      "+test=edges +seed=1",
      "+test=codes +seed=1",
      "+test=arms +seed=1",
      "+test=registers +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=1",
      "+test=reset_both +seed=1",
      "+test=errors +seed=1",
      "+test=vectors +seed=1"
    ]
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

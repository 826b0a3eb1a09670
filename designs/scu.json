{
  "top": "scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram.sv",
    "rtl/scu_montmul.sv",
    "rtl/scu_lane.sv",
    "rtl/scu_hop_adder.sv",
    "rtl/scu_chain.sv",
    "rtl/scu_feedthrough.sv",
    "rtl/scu_tile.sv",
    "rtl/scu_sponge.sv",
    "rtl/scu_challenge.sv",
    "rtl/scu_join.sv",
    "rtl/scu_feeder.sv",
    "rtl/scu_sequencer.sv",
    "rtl/scu_ingress.sv",
    "rtl/scu_egress.sv",
    "rtl/scu_ahb.sv",
    "rtl/scu_cdc.sv",
    "rtl/scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=all_n",
      "+test=backpressure",
      "+test=extreme",
      "+test=short_tables",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=reset_min",
      "+test=reset_release",
      "+test=reset_ports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x128",
    "scu_tile"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mee_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/counter_cache_ram.sv",
    "rtl/tag_buffer_ram.sv",
    "rtl/aes_core.sv",
    "rtl/ghash_unit.sv",
    "rtl/lane_input.sv",
    "rtl/counter_unit.sv",
    "rtl/pad_generator.sv",
    "rtl/trailer_queue.sv",
    "rtl/lane_output.sv",
    "rtl/mee_lane.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ingress_port.sv",
    "rtl/dispatcher.sv",
    "rtl/lane_dock.sv",
    "rtl/counter_table_port.sv",
    "rtl/egress_merger.sv",
    "rtl/axil_regs.sv",
    "rtl/key_commit.sv",
    "rtl/mee_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mee_engine_tb",
    "files": [
      "tb/mee_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed +engine_id=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +engine_id=3",
      "+test=sweep",
      "+test=axi",
      "+test=errors +engine_id=1",
      "+test=credits",
      "+test=races",
      "+test=status_sweep",
      "+test=busy_lane",
      "+test=dispatch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "mee_lane",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/mee_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the AES standard (FIPS-197)",
      "NIST SP 800-38D (GCM and GMAC)"
    ]
  }
}

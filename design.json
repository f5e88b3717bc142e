{
  "top": "turmeric",
  "files": [
    "rtl/turmeric.v",
    "rtl/turmeric_adapt.v",
    "rtl/turmeric_add_compare_select.v",
    "rtl/turmeric_ahb_slave.v",
    "rtl/turmeric_backend.v",
    "rtl/turmeric_block_buffer.v",
    "rtl/turmeric_bus_bridge.v",
    "rtl/turmeric_clock_gate.v",
    "rtl/turmeric_decoder_control.v",
    "rtl/turmeric_echo.v",
    "rtl/turmeric_frontend.v",
    "rtl/turmeric_history.v",
    "rtl/turmeric_input.v",
    "rtl/turmeric_output.v",
    "rtl/turmeric_passthrough.v",
    "rtl/turmeric_ram_2p.v",
    "rtl/turmeric_ram_sp.v",
    "rtl/turmeric_registers.v",
    "rtl/turmeric_reorder.v",
    "rtl/turmeric_reset_sync.v",
    "rtl/turmeric_subdecoder.v",
    "rtl/turmeric_sync.v",
    "rtl/turmeric_transpose.v"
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
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "turmeric_tb",
    "files": [
      "tb/turmeric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half",
      "+test=backpressure",
      "+test=framing",
      "+test=echo",
      "+test=adapt",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/turmeric_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/turmeric.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": 14.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

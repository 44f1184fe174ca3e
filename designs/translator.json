{
  "top": "texture_translator",
  "files": [
    "rtl/translator_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/slice_intake.sv",
    "rtl/slice_invalidate.sv",
    "rtl/slice_translation.sv",
    "rtl/slice_metadata.sv",
    "rtl/slice_miss_table.sv",
    "rtl/slice_return.sv",
    "rtl/slice_request_queues.sv",
    "rtl/slice_fill_buffer.sv",
    "rtl/slice_counters.sv",
    "rtl/translator_slice.sv",
    "rtl/top_reset.sv",
    "rtl/top_round_robin.sv",
    "rtl/top_allocator.sv",
    "rtl/top_request_crossbar.sv",
    "rtl/top_fill_buffer.sv",
    "rtl/top_fill_crossbar.sv",
    "rtl/top_invalidate.sv",
    "rtl/top_spine_edge.sv",
    "rtl/top_spine_centre.sv",
    "rtl/top_register_port.sv",
    "rtl/top_register_file.sv",
    "rtl/texture_translator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "texture_translator_tb",
    "files": [
      "model/translator_model.sv",
      "tb/translator_scoreboard.sv",
      "tb/l2_channel_model.sv",
      "tb/register_port_driver.sv",
      "tb/texture_unit.sv",
      "tb/texture_translator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=invalidate",
      "+test=fill_whole",
      "+test=fill_race",
      "+test=table_full",
      "+test=credit_withhold",
      "+test=descriptor",
      "+test=random +seed=1",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/translator_model.sv",
  "macros": [
    {
      "name": "translator_slice"
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "rtl/macros/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macros/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macros/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/translator.tcl",
    "sdc": [
      "constraints/translator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "M. Nan and D. N. Kim, Well-Regulated Pseudo-request Dual Round-Robin Matching Arbitration Algorithm for High Performance Input-Queued Switches"
    ]
  }
}

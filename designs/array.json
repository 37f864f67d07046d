{
  "top": "nbldpc_array",
  "files": [
    "rtl/tile/nbldpc_pkg.sv",
    "rtl/array/csr_core.sv",
    "rtl/array/csr_front.sv",
    "rtl/array/frame_dealer.sv",
    "rtl/array/host_drain.sv",
    "rtl/array/nbldpc_array.sv",
    "rtl/array/record_checker.sv",
    "rtl/array/ref_packer.sv",
    "rtl/array/spine_stage.sv",
    "rtl/array/trace_end.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/capture.sv",
    "rtl/tile/capture_output.sv",
    "rtl/tile/capture_queue.sv",
    "rtl/tile/capture_record.sv",
    "rtl/tile/cnu.sv",
    "rtl/tile/cnu_arbiter.sv",
    "rtl/tile/cnu_lane.sv",
    "rtl/tile/ecu.sv",
    "rtl/tile/frame_load.sv",
    "rtl/tile/gf_inverse.sv",
    "rtl/tile/gf_mult.sv",
    "rtl/tile/nbldpc_tile.sv",
    "rtl/tile/sequencer.sv",
    "rtl/tile/syndrome.sv",
    "rtl/tile/trace_stage.sv",
    "rtl/tile/vnu.sv",
    "rtl/tile/vnu_combine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "array_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/case_set.sv",
      "tb/case_library.sv",
      "tb/array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ref_early",
      "+test=ref_trailing",
      "+test=core_reset",
      "+test=ref_realign,misframed",
      "+test=reg_reset",
      "+test=csr_core_reset,reset_in_perform",
      "+test=reg_abandon,abandon_held",
      "+test=first_cycle,unwritten_base",
      "+test=capture_replay,command_in_frame",
      "+test=backpressure",
      "+test=trace"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbldpc_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "nbldpc_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/array_func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_work",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory Efficient EMS Decoding for Non-Binary LDPC Codes"
    ]
  }
}

{
  "top": "pearlite_dtu",
  "files": [
    "rtl/dtu_pkg.sv",
    "rtl/dtu_sync.sv",
    "rtl/dtu_reset_sync.sv",
    "rtl/dtu_clock_gate.sv",
    "rtl/dtu_payload_ram.sv",
    "rtl/dtu_snapshot_ram.sv",
    "rtl/dtu_datatype_ram.sv",
    "rtl/dtu_context_ram.sv",
    "rtl/dtu_flush.sv",
    "rtl/dtu_ingress_parser.sv",
    "rtl/dtu_payload_buffer.sv",
    "rtl/dtu_header_fifo.sv",
    "rtl/dtu_dispatch.sv",
    "rtl/dtu_config_decoder.sv",
    "rtl/dtu_completion_tracker.sv",
    "rtl/dtu_ff_level.sv",
    "rtl/dtu_ff_engine.sv",
    "rtl/dtu_ff_array.sv",
    "rtl/dtu_segment_walker.sv",
    "rtl/dtu_byte_aligner.sv",
    "rtl/dtu_write_master.sv",
    "rtl/pearlite_dtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pearlite_dtu_tb",
    "files": [],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/dtu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pearlite_dtu_func.sdc",
      "constraints/pearlite_dtu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

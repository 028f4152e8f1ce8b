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
    "files": [
      "tb/dtu_tb_pkg.sv",
      "tb/dtu_tb_axi_slave.sv",
      "tb/dtu_tb_completion_sink.sv",
      "tb/dtu_tb_protocol_checker.sv",
      "tb/dtu_tb_response_model.sv",
      "tb/dtu_tb_scoreboard.sv",
      "tb/dtu_tb_stream_driver.sv",
      "tb/pearlite_dtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=resets_rx +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets_core +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=resets_both +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_phases +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=ordering +seed=5",
      "+test=malformed +seed=6",
      "+test=responses +seed=7",
      "+test=datatypes +seed=8",
      "+test=unaligned_rate +seed=9",
      "+test=host_errors +seed=10"
    ]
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

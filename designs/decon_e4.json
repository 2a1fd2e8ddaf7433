{
  "top": "decon",
  "files": [
    "rtl/decon_clock_gate.sv",
    "rtl/decon_sync.sv",
    "rtl/decon_reset_sync.sv",
    "rtl/decon_sram_256x32.sv",
    "rtl/decon_sram_256x128.sv",
    "rtl/decon_sram_256x64.sv",
    "rtl/decon_sram_64x28.sv",
    "rtl/decon_delay.sv",
    "rtl/decon_row_buffer.sv",
    "rtl/decon_stage_sequencer.sv",
    "rtl/decon_ingress.sv",
    "rtl/decon_tables.sv",
    "rtl/decon_window.sv",
    "rtl/decon_transpose.sv",
    "rtl/decon_fft16_butterfly.sv",
    "rtl/decon_fft16_compress.sv",
    "rtl/decon_fft16_multiply.sv",
    "rtl/decon_fft16_rotate.sv",
    "rtl/decon_fft16_scale.sv",
    "rtl/decon_fft16.sv",
    "rtl/decon_filter_multiplier.sv",
    "rtl/decon_filter.sv",
    "rtl/decon_ola.sv",
    "rtl/decon_out_fifo.sv",
    "rtl/decon.sv"
  ],
  "inc": [],
  "defines": {
    "DECON_ENGINES": 4
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_out",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decon_tb",
    "files": [
      "tb/decon_tb_source.sv",
      "tb/decon_tb_sink.sv",
      "tb/decon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=malformed",
      "+test=width8",
      "+test=reset_core",
      "+test=reset_out",
      "+test=reset_both",
      "+test=reset_min",
      "+test=saturation",
      "+test=flatfield",
      "+test=drain"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst",
    "doc/datapath.rst"
  ],
  "model": [
    "model/decon_bitexact.py",
    "model/decon_float.py",
    "model/stream.py"
  ],
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/decon/decon_e4.tcl",
    "sdc": [
      "constraints/decon_func.sdc",
      "constraints/decon_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

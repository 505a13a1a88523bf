{
  "top": "tssb_slice",
  "files": [
    "rtl/tssb_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_sp_256x32.sv",
    "rtl/mem_sp_32x46.sv",
    "rtl/mem_1r1w_64x64.sv",
    "rtl/mem_1r1w_128x64.sv",
    "rtl/apb_slave.sv",
    "rtl/control_regs.sv",
    "rtl/input_framer.sv",
    "rtl/input_buffer.sv",
    "rtl/slot_sequencer.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft64.sv",
    "rtl/spectrum_store.sv",
    "rtl/combiner.sv",
    "rtl/half_sample_interpolator.sv",
    "rtl/output_stage.sv",
    "rtl/error_delay.sv",
    "rtl/update_engine.sv",
    "rtl/tssb_slice.sv"
  ],
  "inc": [],
  "defines": {"TSSB_LANES": "2"},
  "clocks": [
    {"port": "clk_dsp", "period_ns": 0.6667, "target_ns": 0.6667},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "tssb_slice_tb",
    "files": [
      "tb/tssb_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/field_source.sv",
      "tb/symbol_monitor.sv",
      "tb/tssb_slice_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=freeze",
      "+test=enable",
      "+test=framing",
      "+test=reset_dsp",
      "+test=reset_apb",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=tables",
      "+test=saturation",
      "+test=bins",
      "+test=clean_signal",
      "+test=coefficient_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tssb_model.py",
  "macros": ["fakeram7_256x32", "fakeram_32x46", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tssb_slice_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "potomac",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sync_bits.v",
    "rtl/clock_gate.v",
    "rtl/sram_2048x39.v",
    "rtl/sram_256x256.v",
    "rtl/capture.v",
    "rtl/derotator.v",
    "rtl/fft_assembly.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_control.v",
    "rtl/fft_input.v",
    "rtl/fft_tone_port.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_twiddle_table.v",
    "rtl/fft.v",
    "rtl/tone_equalizer.v",
    "rtl/tone_image_encode.v",
    "rtl/tone_interpolate.v",
    "rtl/tone_reciprocal.v",
    "rtl/tone_slicer.v",
    "rtl/tone_store.v",
    "rtl/tone_uf10_encode.v",
    "rtl/tone.v",
    "rtl/sequencer_cordic.v",
    "rtl/sequencer_divider.v",
    "rtl/sequencer_refit.v",
    "rtl/sequencer.v",
    "rtl/summary.v",
    "rtl/regs.v",
    "rtl/ahb_port.v",
    "rtl/potomac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "potomac_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/capture_source.sv",
      "tb/result_sink.sv",
      "tb/potomac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 13,
    "plusargs": [
      "+test=workload",
      "+test=floor",
      "+test=sizes",
      "+test=orders",
      "+test=ltf2x",
      "+test=impair",
      "+test=overflow",
      "+test=ahb",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_fabric"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/potomac_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "potomac",
  "files": [
    "build/eco/rtl/reset_sync.v",
    "build/eco/rtl/sync_bits.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/sram_2048x39.v",
    "build/eco/rtl/sram_256x256.v",
    "build/eco/rtl/capture.v",
    "build/eco/rtl/derotator.v",
    "build/eco/rtl/fft_assembly.v",
    "build/eco/rtl/fft_butterfly.v",
    "build/eco/rtl/fft_control.v",
    "build/eco/rtl/fft_input.v",
    "build/eco/rtl/fft_tone_port.v",
    "build/eco/rtl/fft_twiddle.v",
    "build/eco/rtl/fft_twiddle_table.v",
    "build/eco/rtl/fft.v",
    "build/eco/rtl/tone_equalizer.v",
    "build/eco/rtl/tone_image_encode.v",
    "build/eco/rtl/tone_interpolate.v",
    "build/eco/rtl/tone_reciprocal.v",
    "build/eco/rtl/tone_slicer.v",
    "build/eco/rtl/tone_store.v",
    "build/eco/rtl/tone_uf10_encode.v",
    "build/eco/rtl/tone.v",
    "build/eco/rtl/sequencer_cordic.v",
    "build/eco/rtl/sequencer_divider.v",
    "build/eco/rtl/sequencer_refit.v",
    "build/eco/rtl/sequencer.v",
    "build/eco/rtl/summary.v",
    "build/eco/rtl/regs.v",
    "build/eco/rtl/ahb_port.v",
    "build/eco/rtl/potomac.v"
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
      "build/eco/tb/ahb_master.sv",
      "build/eco/tb/capture_source.sv",
      "build/eco/tb/result_sink.sv",
      "build/eco/tb/potomac_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases"
    ],
    "seconds": 13,
    "plusargs": [
      "+test=workload +cases=eco/cases",
      "+test=floor +cases=eco/cases",
      "+test=sizes +cases=eco/cases",
      "+test=orders +cases=eco/cases",
      "+test=ltf2x +cases=eco/cases",
      "+test=impair +cases=eco/cases",
      "+test=overflow +cases=eco/cases",
      "+test=ahb +cases=eco/cases",
      "+test=malformed +cases=eco/cases",
      "+test=reset_core +cases=eco/cases",
      "+test=reset_fabric +cases=eco/cases",
      "+test=reset_fabric_slow +cases=eco/cases"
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

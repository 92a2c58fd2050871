{
  "top": "potomac",
  "files": [
    "build/potomac_b2/rtl/reset_sync.v",
    "build/potomac_b2/rtl/sync_bits.v",
    "build/potomac_b2/rtl/clock_gate.v",
    "build/potomac_b2/rtl/sram_2048x39.v",
    "build/potomac_b2/rtl/sram_256x256.v",
    "build/potomac_b2/rtl/capture.v",
    "build/potomac_b2/rtl/derotator.v",
    "build/potomac_b2/rtl/fft_assembly.v",
    "build/potomac_b2/rtl/fft_butterfly.v",
    "build/potomac_b2/rtl/fft_control.v",
    "build/potomac_b2/rtl/fft_input.v",
    "build/potomac_b2/rtl/fft_tone_port.v",
    "build/potomac_b2/rtl/fft_twiddle.v",
    "build/potomac_b2/rtl/fft_twiddle_table.v",
    "build/potomac_b2/rtl/fft.v",
    "build/potomac_b2/rtl/tone_equalizer.v",
    "build/potomac_b2/rtl/tone_image_encode.v",
    "build/potomac_b2/rtl/tone_interpolate.v",
    "build/potomac_b2/rtl/tone_reciprocal.v",
    "build/potomac_b2/rtl/tone_slicer.v",
    "build/potomac_b2/rtl/tone_store.v",
    "build/potomac_b2/rtl/tone_uf10_encode.v",
    "build/potomac_b2/rtl/tone.v",
    "build/potomac_b2/rtl/sequencer_cordic.v",
    "build/potomac_b2/rtl/sequencer_divider.v",
    "build/potomac_b2/rtl/sequencer_refit.v",
    "build/potomac_b2/rtl/sequencer.v",
    "build/potomac_b2/rtl/summary.v",
    "build/potomac_b2/rtl/regs.v",
    "build/potomac_b2/rtl/ahb_port.v",
    "build/potomac_b2/rtl/potomac.v"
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
      "build/potomac_b2/tb/ahb_master.sv",
      "build/potomac_b2/tb/capture_source.sv",
      "build/potomac_b2/tb/result_sink.sv",
      "build/potomac_b2/tb/potomac_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases",
      "derivative/cases"
    ],
    "seconds": 19,
    "plusargs": [
      "+test=workload +cases=eco/cases",
      "+test=floor +cases=eco/cases",
      "+test=sizes +cases=eco/cases",
      "+test=orders +cases=eco/cases",
      "+test=ltf2x +cases=eco/cases",
      "+test=impair +cases=eco/cases",
      "+test=overflow +cases=eco/cases",
      "+test=ahb+malformed +cases=eco/cases",
      "+test=reset_core +cases=eco/cases",
      "+test=reset_fabric +cases=eco/cases",
      "+test=reset_fabric_slow +cases=eco/cases",
      "+test=error_sum +cases=derivative/cases"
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

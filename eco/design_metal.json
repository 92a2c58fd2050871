{
  "top": "potomac",
  "files": [
    "build/metal/rtl/reset_sync.v",
    "build/metal/rtl/sync_bits.v",
    "build/metal/rtl/clock_gate.v",
    "build/metal/rtl/sram_2048x39.v",
    "build/metal/rtl/sram_256x256.v",
    "build/metal/rtl/capture.v",
    "build/metal/rtl/derotator.v",
    "build/metal/rtl/fft_assembly.v",
    "build/metal/rtl/fft_butterfly.v",
    "build/metal/rtl/fft_control.v",
    "build/metal/rtl/fft_input.v",
    "build/metal/rtl/fft_tone_port.v",
    "build/metal/rtl/fft_twiddle.v",
    "build/metal/rtl/fft_twiddle_table.v",
    "build/metal/rtl/fft.v",
    "build/metal/rtl/tone_equalizer.v",
    "build/metal/rtl/tone_image_encode.v",
    "build/metal/rtl/tone_interpolate.v",
    "build/metal/rtl/tone_reciprocal.v",
    "build/metal/rtl/tone_slicer.v",
    "build/metal/rtl/tone_store.v",
    "build/metal/rtl/tone_uf10_encode.v",
    "build/metal/rtl/tone.v",
    "build/metal/rtl/sequencer_cordic.v",
    "build/metal/rtl/sequencer_divider.v",
    "build/metal/rtl/sequencer_refit.v",
    "build/metal/rtl/sequencer.v",
    "build/metal/rtl/summary.v",
    "build/metal/rtl/regs.v",
    "build/metal/rtl/ahb_port.v",
    "build/metal/rtl/potomac.v"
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
      "build/metal/tb/ahb_master.sv",
      "build/metal/tb/capture_source.sv",
      "build/metal/tb/result_sink.sv",
      "build/metal/tb/potomac_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/floor_cases"
    ],
    "seconds": 14,
    "plusargs": [
      "+test=workload +cases=eco/floor_cases",
      "+test=floor +cases=eco/floor_cases",
      "+test=sizes +cases=eco/floor_cases",
      "+test=orders +cases=eco/floor_cases",
      "+test=ltf2x +cases=eco/floor_cases",
      "+test=impair +cases=eco/floor_cases",
      "+test=overflow +cases=eco/floor_cases",
      "+test=ahb+malformed +cases=eco/floor_cases",
      "+test=reset_core +cases=eco/floor_cases",
      "+test=reset_fabric +cases=eco/floor_cases",
      "+test=reset_fabric_slow +cases=eco/floor_cases",
      "+test=flat_floor +cases=eco/floor_cases"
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

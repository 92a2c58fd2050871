{
  "top": "potomac",
  "files": [
    "build/exact/rtl/reset_sync.v",
    "build/exact/rtl/sync_bits.v",
    "build/exact/rtl/clock_gate.v",
    "build/exact/rtl/sram_2048x39.v",
    "build/exact/rtl/sram_256x256.v",
    "build/exact/rtl/capture.v",
    "build/exact/rtl/derotator.v",
    "build/exact/rtl/fft_assembly.v",
    "build/exact/rtl/fft_butterfly.v",
    "build/exact/rtl/fft_control.v",
    "build/exact/rtl/fft_input.v",
    "build/exact/rtl/fft_tone_port.v",
    "build/exact/rtl/fft_twiddle.v",
    "build/exact/rtl/fft_twiddle_table.v",
    "build/exact/rtl/fft.v",
    "build/exact/rtl/tone_equalizer.v",
    "build/exact/rtl/tone_image_encode.v",
    "build/exact/rtl/tone_interpolate.v",
    "build/exact/rtl/tone_reciprocal.v",
    "build/exact/rtl/tone_slicer.v",
    "build/exact/rtl/tone_store.v",
    "build/exact/rtl/tone_uf10_encode.v",
    "build/exact/rtl/tone.v",
    "build/exact/rtl/sequencer_cordic.v",
    "build/exact/rtl/sequencer_divider.v",
    "build/exact/rtl/sequencer_refit.v",
    "build/exact/rtl/sequencer.v",
    "build/exact/rtl/summary.v",
    "build/exact/rtl/regs.v",
    "build/exact/rtl/ahb_port.v",
    "build/exact/rtl/potomac.v"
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
      "build/exact/tb/ahb_master.sv",
      "build/exact/tb/capture_source.sv",
      "build/exact/tb/result_sink.sv",
      "build/exact/tb/potomac_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/floor_cases"
    ],
    "seconds": 19,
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
      "+test=flat_floor+error_sum +cases=eco/floor_cases"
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

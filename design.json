{
  "top": "chuxiong_cfr",
  "files": [
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_sram_256x16.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_band_in.sv",
    "rtl/cfr_interp.sv",
    "rtl/cfr_cordic.sv",
    "rtl/cfr_peak.sv",
    "rtl/cfr_recip.sv",
    "rtl/cfr_scale.sv",
    "rtl/cfr_front.sv",
    "rtl/cfr_alloc.sv",
    "rtl/cfr_pulse_gen.sv",
    "rtl/cfr_pulse_bank.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_cancel.sv",
    "rtl/cfr_metal_revision.sv",
    "rtl/cfr_ahb.sv",
    "rtl/cfr_regs.sv",
    "rtl/chuxiong_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chuxiong_cfr_tb",
    "files": [
      "tb/chuxiong_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=bus",
      "+test=tables",
      "+test=resets",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=cadence",
      "+test=overload",
      "+test=thresh",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_a_msps",
    "claimed": 72.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

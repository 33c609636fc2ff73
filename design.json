{
  "top": "fonyod_mep",
  "files": [
    "rtl/fonyod_mep.v",
    "rtl/apb_regs.v",
    "rtl/clock_gate.v",
    "rtl/clutter_filter.v",
    "rtl/complex_multiplier.v",
    "rtl/cordic_vectoring.v",
    "rtl/dwell_buffer.v",
    "rtl/exp2_unit.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_engine.v",
    "rtl/filter_fill.v",
    "rtl/filter_lane.v",
    "rtl/filter_solver.v",
    "rtl/ingest.v",
    "rtl/lag_accumulator.v",
    "rtl/lag_lane.v",
    "rtl/log2_unit.v",
    "rtl/moment_unit.v",
    "rtl/power_unit.v",
    "rtl/reset_sync.v",
    "rtl/seq_divider.v",
    "rtl/seq_sqrt.v",
    "rtl/settings_receiver.v",
    "rtl/settings_sender.v",
    "rtl/spectrum_buffer.v",
    "rtl/sram_256x32.v",
    "rtl/status_receiver.v",
    "rtl/status_sender.v",
    "rtl/sync_2ff.v",
    "rtl/trig_rom.v",
    "rtl/twiddle_rom.v",
    "rtl/window_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fonyod_mep_tb",
    "files": [
      "tb/fonyod_mep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=fullscale +more=scaling",
      "+test=degenerate",
      "+test=framing",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=reset_both",
      "+test=wrap",
      "+test=window",
      "+test=traffic +cases=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fonyod_mep.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "nbic_top",
  "files": [
    "build/nbic_top/src/rtl/nbic_pkg.sv",
    "build/nbic_top/src/rtl/clock_gate.sv",
    "build/nbic_top/src/rtl/notch_filter.sv",
    "build/nbic_top/src/rtl/notch_tracker.sv",
    "build/nbic_top/src/rtl/gradient_delay.sv",
    "build/nbic_top/src/rtl/isi_equalizer.sv",
    "build/nbic_top/src/rtl/nbic_tile.sv",
    "build/nbic_top/src/rtl/sync_2ff.sv",
    "build/nbic_top/src/rtl/iso_and.sv",
    "build/nbic_top/src/rtl/axil_regs.sv",
    "build/nbic_top/src/rtl/fft_butterfly.sv",
    "build/nbic_top/src/rtl/fft_rotate.sv",
    "build/nbic_top/src/rtl/fft_rotate_w8.sv",
    "build/nbic_top/src/rtl/fft_r22sdf.sv",
    "build/nbic_top/src/rtl/peak_pick.sv",
    "build/nbic_top/src/rtl/ingress_fft.sv",
    "build/nbic_top/src/rtl/power_sequencer.sv",
    "build/nbic_top/src/rtl/pair_bypass.sv",
    "build/nbic_top/src/rtl/nbic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbic_tb",
    "files": [
      "build/nbic_top/src/model/nbic_model_pkg.sv",
      "build/nbic_top/src/model/scanner_model_pkg.sv",
      "build/nbic_top/src/tb/axil_if.sv",
      "build/nbic_top/src/tb/nbic_tb_if.sv",
      "build/nbic_top/src/tb/nbic_tb_pkg.sv",
      "build/nbic_top/src/tb/nbic_env_pkg.sv",
      "build/nbic_top/src/tb/nbic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=seeds",
      "+test=scan_gaps",
      "+test=converge_d0",
      "+test=converge_d31",
      "+test=resets",
      "+test=power",
      "+test=bypass",
      "+test=registers",
      "+test=fir_limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/nbic_top/src/model/nbic_model_pkg.sv",
  "macros": ["nbic_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "flow/sdc/nbic_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

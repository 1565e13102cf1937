{
  "top": "nbic_top",
  "files": [
    "rtl/nbic_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/notch_filter.sv",
    "rtl/notch_tracker.sv",
    "rtl/gradient_delay.sv",
    "rtl/isi_equalizer.sv",
    "rtl/nbic_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/iso_and.sv",
    "rtl/axil_regs.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_rotate.sv",
    "rtl/fft_rotate_w8.sv",
    "rtl/fft_r22sdf.sv",
    "rtl/peak_pick.sv",
    "rtl/ingress_fft.sv",
    "rtl/power_sequencer.sv",
    "rtl/pair_bypass.sv",
    "rtl/nbic_top.sv"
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
      "model/nbic_model_pkg.sv",
      "model/scanner_model_pkg.sv",
      "tb/axil_if.sv",
      "tb/nbic_tb_if.sv",
      "tb/nbic_tb_pkg.sv",
      "tb/nbic_env_pkg.sv",
      "tb/nbic_tb.sv"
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
      "+test=fir_limits",
      "+test=ramp_timeout"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nbic_model_pkg.sv",
  "macros": [
    "nbic_tile"
  ],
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

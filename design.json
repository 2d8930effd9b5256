{
  "top": "gesso_tcc",
  "files": [
    "rtl/gesso_pkg.sv",
    "rtl/channel_fir.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_updater.sv",
    "rtl/cordic.sv",
    "rtl/delay_line.sv",
    "rtl/dsp_settings.sv",
    "rtl/fft_butterfly.sv",
    "rtl/gesso_tcc.sv",
    "rtl/kicker_combine.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/plate_capture.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/spectrum_estimator.sv",
    "rtl/split_multiplier.sv",
    "rtl/sram_256x32.sv",
    "rtl/sum_weight.sv",
    "rtl/sync_bit.sv",
    "rtl/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "clk_b",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gesso_tcc_tb",
    "files": [
      "tb/gesso_tb_pkg.sv",
      "tb/ring_host.sv",
      "tb/plate_driver.sv",
      "tb/scoreboard.sv",
      "tb/switch_monitor.sv",
      "tb/gesso_tcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=switch",
      "+test=reset_dsp",
      "+test=reset_ring",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=ring",
      "+test=delays",
      "+test=commit",
      "+test=estimator",
      "+test=est_control"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/datapath.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

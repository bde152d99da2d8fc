{
  "top": "sumbawa_dbe",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/toggle_detector.sv",
    "rtl/clock_gate.sv",
    "rtl/test_clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/clock_select.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/fast_clock_controller.sv",
    "rtl/control_clock_controller.sv",
    "rtl/input_stage.sv",
    "rtl/sample_config.sv",
    "rtl/sideband_separator.sv",
    "rtl/fringe_nco.sv",
    "rtl/fringe_rotator.sv",
    "rtl/polyphase_resampler.sv",
    "rtl/coef_bank.sv",
    "rtl/sample_path.sv",
    "rtl/sample_fifo.sv",
    "rtl/subband_config.sv",
    "rtl/requantizer.sv",
    "rtl/magnitude_histogram.sv",
    "rtl/sample_packer.sv",
    "rtl/output_buffer.sv",
    "rtl/subband_path.sv",
    "rtl/threshold_readback.sv",
    "rtl/axi_regs.sv",
    "rtl/sumbawa_dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "aclk",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "clk_sub",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "samp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sub_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sumbawa_dbe_tb",
    "files": [
      "tb/sumbawa_dbe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=samp_reset +sub_phase_ps=3100 +seed=2",
      "+test=sub_reset +sub_phase_ps=7777 +seed=3",
      "+test=aclk_reset +sub_phase_ps=12345 +seed=4",
      "+test=epochs +sub_phase_ps=1500 +seed=5",
      "+test=coef_bank +sub_phase_ps=9000 +seed=6",
      "+test=histogram +sub_phase_ps=5200 +seed=7",
      "+test=overflow +sub_phase_ps=14000 +seed=8",
      "+test=axi +sub_phase_ps=600 +seed=9",
      "+test=valid +sub_phase_ps=11111 +seed=10",
      "+test=model +sub_phase_ps=4321 +seed=11",
      "+test=credit_hold +sub_phase_ps=8500 +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sumbawa_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_per_75",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

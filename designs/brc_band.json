{
  "top": "brc_band",
  "files": [
    "rtl/brc_coeff_pkg.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_band_input.sv",
    "rtl/brc_rotator.sv",
    "rtl/brc_nco.sv",
    "rtl/brc_halfband.sv",
    "rtl/brc_band_output.sv",
    "rtl/brc_bank.sv",
    "rtl/brc_capture.sv",
    "rtl/brc_correlator.sv",
    "rtl/brc_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "brc_top_tb",
    "files": [
      "rtl/brc_reset_sync.sv",
      "rtl/brc_clock_div.sv",
      "rtl/brc_axi_slave.sv",
      "rtl/brc_config_register.sv",
      "rtl/brc_regfile.sv",
      "rtl/brc_shadow.sv",
      "rtl/brc_block_timer.sv",
      "rtl/brc_band_sum.sv",
      "rtl/brc_cordic.sv",
      "rtl/brc_product_rows.sv",
      "rtl/brc_phase_error.sv",
      "rtl/brc_loop_filter.sv",
      "rtl/brc_spine.sv",
      "rtl/brc_top.sv",
      "tb/brc_tb_pkg.sv",
      "tb/brc_axi_master.sv",
      "tb/brc_axi_monitor.sv",
      "tb/brc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=reset_main",
      "+case=reset_axi",
      "+case=reset_both",
      "+case=tones",
      "+case=drops",
      "+case=commit",
      "+case=missing",
      "+case=converge",
      "+case=rounding",
      "+test=axi_reset_sweep",
      "+test=axi_map"
    ],
    "instance": "dut.u_band0"
  },
  "spec": "doc/spec.rst",
  "model": "model/brc_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brc_band_func.sdc",
      "constraints/brc_band_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

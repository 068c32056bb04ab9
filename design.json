{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_axi.sv",
    "rtl/dpd_booth_encode.sv",
    "rtl/dpd_booth_rows.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_coef.sv",
    "rtl/dpd_csa.sv",
    "rtl/dpd_csa_tree.sv",
    "rtl/dpd_ctrl.sv",
    "rtl/dpd_dac_lane.sv",
    "rtl/dpd_fir.sv",
    "rtl/dpd_horner.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_mac.sv",
    "rtl/dpd_mac_array.sv",
    "rtl/dpd_magsq.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_rotator.sv",
    "rtl/dpd_round.sv",
    "rtl/dpd_sincos.sv",
    "rtl/dpd_sine_rom.sv",
    "rtl/dpd_squarer.sv",
    "rtl/dpd_sram.sv",
    "rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.508626,
      "target_ns": 0.508626
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.017252,
      "target_ns": 1.017252
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "model/dpd_model.sv",
      "tb/fakeram_256x64.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=resets",
      "+test=reset_sweep",
      "+test=strobe_phase",
      "+test=capture",
      "+test=swap",
      "+test=overflow",
      "+test=axi_errors",
      "+test=reset_sweep +seed=2",
      "+test=strobe_phase +seed=2",
      "+test=swap +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_top_func.sdc",
      "constraints/dpd_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_msps",
    "claimed": 1966.08
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

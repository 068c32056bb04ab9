{
  "top": "dpd_top",
  "files": [
    "build/dpd_top_eco/src/rtl/dpd_axi.sv",
    "build/dpd_top_eco/src/rtl/dpd_booth_encode.sv",
    "build/dpd_top_eco/src/rtl/dpd_booth_rows.sv",
    "build/dpd_top_eco/src/rtl/dpd_capture.sv",
    "build/dpd_top_eco/src/rtl/dpd_clock_gate.sv",
    "build/dpd_top_eco/src/rtl/dpd_coef.sv",
    "build/dpd_top_eco/src/rtl/dpd_csa.sv",
    "build/dpd_top_eco/src/rtl/dpd_csa_tree.sv",
    "build/dpd_top_eco/src/rtl/dpd_ctrl.sv",
    "build/dpd_top_eco/src/rtl/dpd_dac_lane.sv",
    "build/dpd_top_eco/src/rtl/dpd_fir.sv",
    "build/dpd_top_eco/src/rtl/dpd_horner.sv",
    "build/dpd_top_eco/src/rtl/dpd_input.sv",
    "build/dpd_top_eco/src/rtl/dpd_mac.sv",
    "build/dpd_top_eco/src/rtl/dpd_mac_array.sv",
    "build/dpd_top_eco/src/rtl/dpd_magsq.sv",
    "build/dpd_top_eco/src/rtl/dpd_reset_sync.sv",
    "build/dpd_top_eco/src/rtl/dpd_rotator.sv",
    "build/dpd_top_eco/src/rtl/dpd_round.sv",
    "build/dpd_top_eco/src/rtl/dpd_sincos.sv",
    "build/dpd_top_eco/src/rtl/dpd_sine_rom.sv",
    "build/dpd_top_eco/src/rtl/dpd_squarer.sv",
    "build/dpd_top_eco/src/rtl/dpd_sram.sv",
    "build/dpd_top_eco/src/rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.356336,
      "target_ns": 1.356336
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
      "build/dpd_top_eco/src/model/dpd_model.sv",
      "build/dpd_top_eco/src/tb/fakeram_256x64.sv",
      "build/dpd_top_eco/src/tb/dpd_tb.sv"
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
  "model": "build/dpd_top_eco/src/model/dpd_model.sv",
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
    "claimed": 1474.56
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "cpr_top",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_64x256.v",
    "rtl/sine_table.v",
    "rtl/rotation_gen.v",
    "rtl/derotator.v",
    "rtl/phase_upsampler.v",
    "rtl/fine_delay.v",
    "rtl/cpr_lane.v",
    "rtl/apb_regs.v",
    "rtl/carrier_interpolator.v",
    "rtl/cic_decimator.v",
    "rtl/clock_control.v",
    "rtl/coarse_delay.v",
    "rtl/cordic_vectoring.v",
    "rtl/core_config.v",
    "rtl/jtag_tap.v",
    "rtl/mbist_ctrl.v",
    "rtl/phase_estimator.v",
    "rtl/pilot_extractor.v",
    "rtl/pilot_fir.v",
    "rtl/reset_sync.v",
    "rtl/sync_bit.v",
    "rtl/cpr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "model/cpr_model.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=standby",
      "+test=resets",
      "+test=enables",
      "+test=gaps",
      "+test=align",
      "+test=delays",
      "+test=weak_pilots",
      "+test=bist",
      "+test=tap",
      "+test=bist_fault +stuck_macro=u_bank_b_1 +stuck_bit=37 +stuck_value=1 +bist_expect=020",
      "+test=bist_fault +stuck_macro=u_lane2.*fine_delay +stuck_bit=200 +stuck_value=0 +bist_expect=400"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/cpr_model.sv",
  "macros": [
    "fakeram7_64x256",
    "cpr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 576.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
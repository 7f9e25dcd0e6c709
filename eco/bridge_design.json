{
  "top": "jiangxi_cal",
  "files": [
    "build/bridge/rtl/cal_sync.v",
    "build/bridge/rtl/cal_cfg_port.v",
    "build/bridge/rtl/cal_cfg_target.v",
    "build/bridge/rtl/cal_secded_encode.v",
    "build/bridge/rtl/cal_regs.v",
    "build/bridge/rtl/cal_control.v",
    "build/bridge/rtl/cal_prefix_adder.v",
    "build/bridge/rtl/cal_cordic.v",
    "build/bridge/rtl/cal_egress.v",
    "build/bridge/rtl/cal_divider.v",
    "build/bridge/rtl/cal_fit_accumulator.v",
    "build/bridge/rtl/cal_fit.v",
    "build/bridge/rtl/cal_carry_save_tree.v",
    "build/bridge/rtl/cal_sram_fit.v",
    "build/bridge/rtl/cal_unwrap.v",
    "build/bridge/rtl/cal_estimate.v",
    "build/bridge/rtl/cal_clock_gate.v",
    "build/bridge/rtl/cal_context.v",
    "build/bridge/rtl/cal_product_pair.v",
    "build/bridge/rtl/cal_despread.v",
    "build/bridge/rtl/cal_ingress.v",
    "build/bridge/rtl/cal_sram_ref.v",
    "build/bridge/rtl/cal_refmem.v",
    "build/bridge/rtl/cal_secded.v",
    "build/bridge/rtl/cal_sequencer.v",
    "build/bridge/rtl/cal_sram_sum.v",
    "build/bridge/rtl/cal_sum_accumulator.v",
    "build/bridge/rtl/cal_sumbank.v",
    "build/bridge/rtl/cal_stream.v",
    "build/bridge/rtl/jiangxi_cal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cal",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_cal_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jiangxi_cal_tb",
    "files": [
      "build/bridge/tb/jiangxi_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bridge/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/bridge/tests/cases",
      "+test=bursts +cases=build/bridge/tests/cases",
      "+test=stress +cases=build/bridge/tests/cases",
      "+test=registers +cases=build/bridge/tests/cases",
      "+test=faults +cases=build/bridge/tests/cases",
      "+test=reset_cal +cases=build/bridge/tests/cases",
      "+test=reset_cfg +cases=build/bridge/tests/cases",
      "+test=reset_both +cases=build/bridge/tests/cases",
      "+test=contexts +cases=build/bridge/tests/cases",
      "+test=clamp +cases=build/bridge/tests/cases",
      "+test=clamp_status +cases=build/bridge/tests/cases",
      "+test=window_fault +cases=build/bridge/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/bridge/model/cal_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jiangxi_cal_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

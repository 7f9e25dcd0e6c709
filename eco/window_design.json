{
  "top": "jiangxi_cal",
  "files": [
    "build/window/rtl/cal_sync.v",
    "build/window/rtl/cal_cfg_port.v",
    "build/window/rtl/cal_cfg_target.v",
    "build/window/rtl/cal_secded_encode.v",
    "build/window/rtl/cal_regs.v",
    "build/window/rtl/cal_control.v",
    "build/window/rtl/cal_prefix_adder.v",
    "build/window/rtl/cal_cordic.v",
    "build/window/rtl/cal_egress.v",
    "build/window/rtl/cal_divider.v",
    "build/window/rtl/cal_fit_accumulator.v",
    "build/window/rtl/cal_fit.v",
    "build/window/rtl/cal_carry_save_tree.v",
    "build/window/rtl/cal_sram_fit.v",
    "build/window/rtl/cal_unwrap.v",
    "build/window/rtl/cal_estimate.v",
    "build/window/rtl/cal_clock_gate.v",
    "build/window/rtl/cal_context.v",
    "build/window/rtl/cal_product_pair.v",
    "build/window/rtl/cal_despread.v",
    "build/window/rtl/cal_ingress.v",
    "build/window/rtl/cal_sram_ref.v",
    "build/window/rtl/cal_refmem.v",
    "build/window/rtl/cal_secded.v",
    "build/window/rtl/cal_sequencer.v",
    "build/window/rtl/cal_sram_sum.v",
    "build/window/rtl/cal_sum_accumulator.v",
    "build/window/rtl/cal_sumbank.v",
    "build/window/rtl/cal_stream.v",
    "build/window/rtl/jiangxi_cal.v"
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
      "build/window/tb/jiangxi_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/window/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/window/tests/cases",
      "+test=bursts +cases=build/window/tests/cases",
      "+test=stress +cases=build/window/tests/cases",
      "+test=registers +cases=build/window/tests/cases",
      "+test=faults +cases=build/window/tests/cases",
      "+test=reset_cal +cases=build/window/tests/cases",
      "+test=reset_cfg +cases=build/window/tests/cases",
      "+test=reset_both +cases=build/window/tests/cases",
      "+test=contexts +cases=build/window/tests/cases",
      "+test=clamp +cases=build/window/tests/cases",
      "+test=clamp_status +cases=build/window/tests/cases",
      "+test=window_fault +cases=build/window/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/window/model/cal_model.py",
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

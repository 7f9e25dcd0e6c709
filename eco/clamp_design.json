{
  "top": "jiangxi_cal",
  "files": [
    "build/clamp/rtl/cal_sync.v",
    "build/clamp/rtl/cal_cfg_port.v",
    "build/clamp/rtl/cal_cfg_target.v",
    "build/clamp/rtl/cal_secded_encode.v",
    "build/clamp/rtl/cal_regs.v",
    "build/clamp/rtl/cal_control.v",
    "build/clamp/rtl/cal_prefix_adder.v",
    "build/clamp/rtl/cal_cordic.v",
    "build/clamp/rtl/cal_egress.v",
    "build/clamp/rtl/cal_divider.v",
    "build/clamp/rtl/cal_fit_accumulator.v",
    "build/clamp/rtl/cal_fit.v",
    "build/clamp/rtl/cal_carry_save_tree.v",
    "build/clamp/rtl/cal_sram_fit.v",
    "build/clamp/rtl/cal_unwrap.v",
    "build/clamp/rtl/cal_estimate.v",
    "build/clamp/rtl/cal_clock_gate.v",
    "build/clamp/rtl/cal_context.v",
    "build/clamp/rtl/cal_product_pair.v",
    "build/clamp/rtl/cal_despread.v",
    "build/clamp/rtl/cal_ingress.v",
    "build/clamp/rtl/cal_sram_ref.v",
    "build/clamp/rtl/cal_refmem.v",
    "build/clamp/rtl/cal_secded.v",
    "build/clamp/rtl/cal_sequencer.v",
    "build/clamp/rtl/cal_sram_sum.v",
    "build/clamp/rtl/cal_sum_accumulator.v",
    "build/clamp/rtl/cal_sumbank.v",
    "build/clamp/rtl/cal_stream.v",
    "build/clamp/rtl/jiangxi_cal.v"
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
      "build/clamp/tb/jiangxi_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/clamp/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/clamp/tests/cases",
      "+test=bursts +cases=build/clamp/tests/cases",
      "+test=stress +cases=build/clamp/tests/cases",
      "+test=registers +cases=build/clamp/tests/cases",
      "+test=faults +cases=build/clamp/tests/cases",
      "+test=reset_cal +cases=build/clamp/tests/cases",
      "+test=reset_cfg +cases=build/clamp/tests/cases",
      "+test=reset_both +cases=build/clamp/tests/cases",
      "+test=contexts +cases=build/clamp/tests/cases",
      "+test=clamp +cases=build/clamp/tests/cases",
      "+test=clamp_status +cases=build/clamp/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/clamp/model/cal_model.py",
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

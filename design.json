{
  "top": "jiangxi_cal",
  "files": [
    "rtl/cal_sync.v",
    "rtl/cal_cfg_port.v",
    "rtl/cal_cfg_target.v",
    "rtl/cal_secded_encode.v",
    "rtl/cal_regs.v",
    "rtl/cal_control.v",
    "rtl/cal_prefix_adder.v",
    "rtl/cal_cordic.v",
    "rtl/cal_egress.v",
    "rtl/cal_divider.v",
    "rtl/cal_fit_accumulator.v",
    "rtl/cal_fit.v",
    "rtl/cal_carry_save_tree.v",
    "rtl/cal_sram_fit.v",
    "rtl/cal_unwrap.v",
    "rtl/cal_estimate.v",
    "rtl/cal_clock_gate.v",
    "rtl/cal_context.v",
    "rtl/cal_product_pair.v",
    "rtl/cal_despread.v",
    "rtl/cal_ingress.v",
    "rtl/cal_sram_ref.v",
    "rtl/cal_refmem.v",
    "rtl/cal_secded.v",
    "rtl/cal_sequencer.v",
    "rtl/cal_sram_sum.v",
    "rtl/cal_sum_accumulator.v",
    "rtl/cal_sumbank.v",
    "rtl/cal_stream.v",
    "rtl/jiangxi_cal.v"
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
      "tb/jiangxi_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=stress",
      "+test=registers",
      "+test=faults",
      "+test=reset_cal",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=contexts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cal_model.py",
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

{
  "top": "sla",
  "files": [
    "rtl/sla_pkg.sv",
    "rtl/sla_secded_enc64.sv",
    "rtl/sla_secded_dec64.sv",
    "rtl/sla_secded_enc33.sv",
    "rtl/sla_secded_dec33.sv",
    "rtl/sla_sync.sv",
    "rtl/sla_reset_sync.sv",
    "rtl/sla_clock_gate.sv",
    "rtl/sla_sram.sv",
    "rtl/sla_tag_ram.sv",
    "rtl/sla_tag_pipe.sv",
    "rtl/sla_merge_entry.sv",
    "rtl/sla_merge_buf.sv",
    "rtl/sla_sched.sv",
    "rtl/sla_core_port.sv",
    "rtl/sla_ingress.sv",
    "rtl/sla_lock_port.sv",
    "rtl/sla_regs.sv",
    "rtl/sla_reg_if.sv",
    "rtl/sla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sla_tb",
    "files": [
      "tb/sla_ref_model.sv",
      "tb/sla_checker.sv",
      "tb/sla_tb_env.sv",
      "tb/sla_tb_cases.sv",
      "tb/sla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=lock_race",
      "+test=unlock_drain",
      "+test=retry_order",
      "+test=budgets",
      "+test=ecc",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=review_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sla_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sla_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

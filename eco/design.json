{
  "top": "sla",
  "files": [
    "build/eco/src/rtl/sla_pkg.sv",
    "build/eco/src/rtl/sla_secded_enc64.sv",
    "build/eco/src/rtl/sla_secded_dec64.sv",
    "build/eco/src/rtl/sla_secded_enc33.sv",
    "build/eco/src/rtl/sla_secded_dec33.sv",
    "build/eco/src/rtl/sla_sync.sv",
    "build/eco/src/rtl/sla_reset_sync.sv",
    "build/eco/src/rtl/sla_clock_gate.sv",
    "build/eco/src/rtl/sla_sram.sv",
    "build/eco/src/rtl/sla_tag_ram.sv",
    "build/eco/src/rtl/sla_tag_pipe.sv",
    "build/eco/src/rtl/sla_merge_entry.sv",
    "build/eco/src/rtl/sla_merge_buf.sv",
    "build/eco/src/rtl/sla_sched.sv",
    "build/eco/src/rtl/sla_core_port.sv",
    "build/eco/src/rtl/sla_ingress.sv",
    "build/eco/src/rtl/sla_lock_port.sv",
    "build/eco/src/rtl/sla_regs.sv",
    "build/eco/src/rtl/sla_reg_if.sv",
    "build/eco/src/rtl/sla.sv"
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
      "build/eco/src/tb/sla_ref_model.sv",
      "build/eco/src/tb/sla_checker.sv",
      "build/eco/src/tb/sla_tb_env.sv",
      "build/eco/src/tb/sla_tb_cases.sv",
      "build/eco/src/tb/sla_tb.sv"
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
  "model": "build/eco/src/tb/sla_ref_model.sv",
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

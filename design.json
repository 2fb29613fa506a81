{
  "top": "skagway_pe",
  "files": [
    "rtl/pe_sync.sv",
    "rtl/pe_reset_sync.sv",
    "rtl/pe_clock_gate.sv",
    "rtl/pe_sram_dir.sv",
    "rtl/pe_sram_pat.sv",
    "rtl/pe_sram_queue.sv",
    "rtl/pe_dir_bank.sv",
    "rtl/pe_ingress.sv",
    "rtl/pe_pat.sv",
    "rtl/pe_bank_port.sv",
    "rtl/pe_action.sv",
    "rtl/pe_msg.sv",
    "rtl/pe_fwq.sv",
    "rtl/pe_apb.sv",
    "rtl/skagway_pe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fw_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fw_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skagway_pe_tb",
    "files": [
      "tb/skagway_pe_tb_pkg.sv",
      "tb/skagway_pe_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=review2",
      "+test=reset_core",
      "+test=reset_fw",
      "+test=reset_apb",
      "+test=firmware",
      "+test=windows",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stress +seed=3",
      "+test=models"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/skagway_pe_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "pe_dir_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skagway_pe/config.mk",
    "sdc": [
      "constraints/skagway_pe/func.sdc",
      "constraints/skagway_pe/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_accepts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

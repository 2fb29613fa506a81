{
  "top": "pe_dir_bank",
  "files": [
    "rtl/pe_sram_dir.sv",
    "rtl/pe_dir_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": null,
  "bench": {
    "top": "skagway_pe_tb",
    "files": [
      "rtl/pe_sync.sv",
      "rtl/pe_reset_sync.sv",
      "rtl/pe_clock_gate.sv",
      "rtl/pe_sram_pat.sv",
      "rtl/pe_sram_queue.sv",
      "rtl/pe_ingress.sv",
      "rtl/pe_pat.sv",
      "rtl/pe_bank_port.sv",
      "rtl/pe_action.sv",
      "rtl/pe_msg.sv",
      "rtl/pe_fwq.sv",
      "rtl/pe_apb.sv",
      "rtl/skagway_pe.sv",
      "tb/skagway_pe_tb_pkg.sv",
      "tb/skagway_pe_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pe_dir_bank/config.mk",
    "sdc": [
      "constraints/pe_dir_bank/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

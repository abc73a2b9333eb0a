{
  "top": "umq_bank",
  "files": [
    "rtl/umq_h3_pkg.sv",
    "rtl/umq_pkg.sv",
    "rtl/umq_hash.sv",
    "rtl/umq_clock_gate.sv",
    "rtl/umq_key_ram.sv",
    "rtl/umq_desc_ram.sv",
    "rtl/umq_filter.sv",
    "rtl/umq_keystore.sv",
    "rtl/umq_rows.sv",
    "rtl/umq_scan.sv",
    "rtl/umq_descstore.sv",
    "rtl/umq_report.sv",
    "rtl/umq_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "reset_n", "active": "low", "sync": true},
  "bench": {
    "top": "umq_tb",
    "files": [
      "rtl/umq_sync.sv",
      "rtl/umq_ingress.sv",
      "rtl/umq_alloc.sv",
      "rtl/umq_postctl.sv",
      "rtl/umq_select.sv",
      "rtl/umq_result.sv",
      "rtl/umq_regs.sv",
      "rtl/umq.sv",
      "model/umq_ref_pkg.sv",
      "tb/umq_tb_pkg.sv",
      "tb/umq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": ["+test=workload", "+test=order", "+test=window", "+test=resets", "+test=ahb",
                 "+test=backpressure", "+test=capacity", "+test=rebuild", "+test=flagged_burst", "+test=cases",
                 "+test=rows"]
  },
  "spec": "doc/specification.rst",
  "model": "model/umq_ref_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/umq_bank/config.mk", "sdc": ["flow/umq_bank/umq_bank.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

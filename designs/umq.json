{
  "top": "umq",
  "files": [
    "rtl/umq_h3_pkg.sv",
    "rtl/umq_pkg.sv",
    "rtl/umq_hash.sv",
    "rtl/umq_sync.sv",
    "rtl/umq_clock_gate.sv",
    "rtl/umq_key_ram.sv",
    "rtl/umq_desc_ram.sv",
    "rtl/umq_filter.sv",
    "rtl/umq_keystore.sv",
    "rtl/umq_rows.sv",
    "rtl/umq_scan.sv",
    "rtl/umq_descstore.sv",
    "rtl/umq_report.sv",
    "rtl/umq_bank.sv",
    "rtl/umq_ingress.sv",
    "rtl/umq_alloc.sv",
    "rtl/umq_postctl.sv",
    "rtl/umq_select.sv",
    "rtl/umq_result.sv",
    "rtl/umq_regs.sv",
    "rtl/umq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "umq_tb",
    "files": ["model/umq_ref_pkg.sv", "tb/umq_tb_pkg.sv", "tb/umq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 120,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=order", "+test=window", "+test=resets", "+test=ahb",
                 "+test=backpressure", "+test=capacity", "+test=rebuild", "+test=flagged_burst", "+test=cases",
                 "+test=rows"]
  },
  "spec": "doc/specification.rst",
  "model": "model/umq_ref_pkg.sv",
  "macros": ["umq_bank", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/umq/config.mk", "sdc": ["flow/umq/umq.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

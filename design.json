{
  "top": "occ",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_sync.sv",
    "rtl/occ_reset_sync.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sram_bank.sv",
    "rtl/occ_sram_tag.sv",
    "rtl/occ_input.sv",
    "rtl/occ_level_select.sv",
    "rtl/occ_footprint.sv",
    "rtl/occ_issue.sv",
    "rtl/occ_fill.sv",
    "rtl/occ_crossbar.sv",
    "rtl/occ_tag_compare.sv",
    "rtl/occ_reduce.sv",
    "rtl/occ_verdict.sv",
    "rtl/occ_regs.sv",
    "rtl/occ_reg_port.sv",
    "rtl/occ.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "occ_tb",
    "files": ["tb/occ_tb_pkg.sv", "tb/occ_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=vectors",
      "+test=workload",
      "+test=latency,pair,backpressure,backlog",
      "+test=conflict,regport,arrival",
      "+test=refill,sweep",
      "+test=reset,scan,overlap",
      "+test=start +first=core +seed=164 +verilator+rand+reset+2 +verilator+seed+164",
      "+test=start +first=register +seed=655 +verilator+rand+reset+2 +verilator+seed+655",
      "+test=start +first=both +seed=69844 +verilator+rand+reset+2 +verilator+seed+69844",
      "+test=start +first=scan +seed=571 +verilator+rand+reset+2 +verilator+seed+571"
    ]
  },

  "spec": "doc/spec.rst",
  "model": "model/occ_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "clusters_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "gien_prs",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_reset_sync.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_sram_256x64.sv",
    "rtl/prs_bist_collar.sv",
    "rtl/prs_table.sv",
    "rtl/prs_extract.sv",
    "rtl/prs_stage.sv",
    "rtl/prs_ingress.sv",
    "rtl/prs_output.sv",
    "rtl/prs_ring_node.sv",
    "rtl/prs_mbist.sv",
    "rtl/prs_tap.sv",
    "rtl/gien_prs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "tb/prs_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "packets_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}

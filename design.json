{
  "top": "gien_prs",
  "files": [
    "build/src/rtl/prs_pkg.sv",
    "build/src/rtl/prs_sync.sv",
    "build/src/rtl/prs_reset_sync.sv",
    "build/src/rtl/prs_clock_gate.sv",
    "build/src/rtl/prs_sram_256x128.sv",
    "build/src/rtl/prs_sram_256x64.sv",
    "build/src/rtl/prs_bist_collar.sv",
    "build/src/rtl/prs_table.sv",
    "build/src/rtl/prs_extract.sv",
    "build/src/rtl/prs_stage.sv",
    "build/src/rtl/prs_ingress.sv",
    "build/src/rtl/prs_output.sv",
    "build/src/rtl/prs_ring_node.sv",
    "build/src/rtl/prs_mbist.sv",
    "build/src/rtl/prs_tap.sv",
    "build/src/rtl/gien_prs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "gien_prs_tb", "files": ["build/src/tb/prs_model.sv", "build/src/tb/gien_prs_tb.sv"], "inc": [], "data": ["tb/tables"], "seconds": 10, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=mix", "+test=errors", "+test=ring_load", "+test=core_reset", "+test=ring_reset",
                         "+test=tap_reset", "+test=tap_powerup", "+test=tap_powerup +tap_untouched +seed=2", "+test=bist",
                         "+test=bist_fault +fault_stage=4 +fault_macro=64", "+test=update"]},
  "spec": "doc/specification.rst",
  "model": "build/src/tb/prs_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "packets_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}

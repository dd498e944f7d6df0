{
  "top": "cqm",
  "files": [
    "rtl/cqm_sync.sv",
    "rtl/cqm_reset_sync.sv",
    "rtl/cqm_clock_gate.sv",
    "rtl/cqm_sram_512x32.sv",
    "rtl/cqm_sram_1024x8.sv",
    "rtl/cqm_ingress.sv",
    "rtl/cqm_enqueue.sv",
    "rtl/cqm_freelist.sv",
    "rtl/cqm_dequeue.sv",
    "rtl/cqm_regs.sv",
    "rtl/cqm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cqm_tb",
    "files": ["tb/cqm_model_pkg.sv", "tb/cqm_cells_pkg.sv", "tb/cqm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=discard", "+test=races", "+test=counterexamples",
                 "+test=errors", "+test=registers", "+test=resets", "+test=clock_gates", "+test=bringup",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cqm_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

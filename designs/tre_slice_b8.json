{
  "top": "tre_slice",
  "files": [
    "build/b8/src/rtl/tre_pkg.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_regfile.sv",
    "rtl/tre_slice_queue.sv",
    "rtl/tre_bank_xbar.sv",
    "rtl/tre_combine.sv",
    "rtl/tre_bank.sv",
    "rtl/tre_slice_regs.sv",
    "rtl/tre_slice_sweep.sv",
    "rtl/tre_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tre_slice_tb",
    "files": ["build/b8/src/tb/tre_slice_tb.sv"],
    "inc": [],
    "plusargs": ["+test=reset", "+test=same_bucket", "+test=drains", "+test=overflow", "+test=merges"]
  },
  "spec": "doc/specification.rst",
  "model": "build/b8/src/tb/tre_ref.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/settings.tcl", "sdc": ["sdc/tre_slice.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

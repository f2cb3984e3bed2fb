{
  "top": "tre_slice",
  "files": [
    "build/eco/src/rtl/tre_pkg.sv",
    "build/eco/src/rtl/tre_clock_gate.sv",
    "build/eco/src/rtl/tre_regfile.sv",
    "build/eco/src/rtl/tre_slice_queue.sv",
    "build/eco/src/rtl/tre_bank_xbar.sv",
    "build/eco/src/rtl/tre_combine.sv",
    "build/eco/src/rtl/tre_bank.sv",
    "build/eco/src/rtl/tre_slice_regs.sv",
    "build/eco/src/rtl/tre_slice_sweep.sv",
    "build/eco/src/rtl/tre_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tre_tb",
    "files": [
      "build/eco/src/rtl/tre_sync.sv",
      "build/eco/src/rtl/tre_reset.sv",
      "build/eco/src/rtl/tre_map_ram.sv",
      "build/eco/src/rtl/tre_event_queue.sv",
      "build/eco/src/rtl/tre_decoder_value_queue.sv",
      "build/eco/src/rtl/tre_decoder.sv",
      "build/eco/src/rtl/tre_walker.sv",
      "build/eco/src/rtl/tre_divider.sv",
      "build/eco/src/rtl/tre_spreader.sv",
      "build/eco/src/rtl/tre_front.sv",
      "build/eco/src/rtl/tre_distributor.sv",
      "build/eco/src/rtl/tre_ts_queue.sv",
      "build/eco/src/rtl/tre_record_fifo.sv",
      "build/eco/src/rtl/tre_rec_out.sv",
      "build/eco/src/rtl/tre_drain.sv",
      "build/eco/src/rtl/tre_regs.sv",
      "build/eco/src/rtl/tre_apb_slave.sv",
      "build/eco/src/rtl/tre_apb_core.sv",
      "build/eco/src/rtl/tre_top.sv",
      "build/eco/src/tb/tre_ref.sv",
      "build/eco/src/tb/tre_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=same_bucket"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/tre_ref.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/settings.tcl", "sdc": ["sdc/tre_slice.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

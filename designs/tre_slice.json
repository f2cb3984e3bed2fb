{
  "top": "tre_slice",
  "files": [
    "rtl/tre_pkg.sv",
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
    "top": "tre_tb",
    "files": [
      "rtl/tre_sync.sv",
      "rtl/tre_reset.sv",
      "rtl/tre_map_ram.sv",
      "rtl/tre_event_queue.sv",
      "rtl/tre_decoder_value_queue.sv",
      "rtl/tre_decoder.sv",
      "rtl/tre_walker.sv",
      "rtl/tre_divider.sv",
      "rtl/tre_spreader.sv",
      "rtl/tre_front.sv",
      "rtl/tre_distributor.sv",
      "rtl/tre_ts_queue.sv",
      "rtl/tre_record_fifo.sv",
      "rtl/tre_rec_out.sv",
      "rtl/tre_drain.sv",
      "rtl/tre_regs.sv",
      "rtl/tre_apb_slave.sv",
      "rtl/tre_apb_core.sv",
      "rtl/tre_top.sv",
      "tb/tre_ref.sv",
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=same_bucket"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tre_ref.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/settings.tcl", "sdc": ["sdc/tre_slice.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

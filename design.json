{
  "top": "tre_top",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_regfile.sv",
    "rtl/tre_slice_queue.sv",
    "rtl/tre_bank_xbar.sv",
    "rtl/tre_combine.sv",
    "rtl/tre_bank.sv",
    "rtl/tre_slice_regs.sv",
    "rtl/tre_slice_sweep.sv",
    "rtl/tre_slice.sv",
    "rtl/tre_map_ram.sv",
    "rtl/tre_event_queue.sv",
    "rtl/tre_decoder_value_queue.sv",
    "rtl/tre_decoder.sv",
    "rtl/tre_walker.sv",
    "rtl/tre_divider.sv",
    "rtl/tre_spreader.sv",
    "rtl/tre_front.sv",
    "rtl/tre_reset.sv",
    "rtl/tre_distributor.sv",
    "rtl/tre_ts_queue.sv",
    "rtl/tre_record_fifo.sv",
    "rtl/tre_rec_out.sv",
    "rtl/tre_drain.sv",
    "rtl/tre_regs.sv",
    "rtl/tre_apb_slave.sv",
    "rtl/tre_apb_core.sv",
    "rtl/tre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tre_tb",
    "files": [
      "tb/tre_ref.sv",
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_bucket",
      "+test=drain_backpressure +pclk_ps=10013",
      "+test=reset_alone +pclk_ps=9989 +pclk_phase_ps=1300",
      "+test=reset_minimum +seed=5 +pclk_ps=10007",
      "+test=reset_phase_core +pclk_ps=10003",
      "+test=reset_phase_apb +pclk_phase_ps=6100",
      "+test=overflow,late_walk_error +seed=3",
      "+test=intervals +seed=7 +pclk_ps=9995",
      "+test=credits,disable_stalled +seed=11",
      "+test=reset_minimum +seed=9 +pclk_phase_ps=2900",
      "+test=intervals,disable_spread +seed=12 +pclk_ps=10011 +pclk_phase_ps=8200"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tre_ref.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "tre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "sdc/tre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "madeleine_arb",
  "files": [
    "rtl/madeleine_pkg.sv",
    "rtl/burst_splitter.sv",
    "rtl/channel_arbiter.sv",
    "rtl/channel_issue.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_regs.sv",
    "rtl/fill_lane.sv",
    "rtl/madeleine_arb.sv",
    "rtl/memory_bist.sv",
    "rtl/port_best_effort.sv",
    "rtl/port_read.sv",
    "rtl/port_write.sv",
    "rtl/r_buffer.sv",
    "rtl/read_tracker.sv",
    "rtl/reorder_buffer.sv",
    "rtl/request_queue.sv",
    "rtl/reset_control.sv",
    "rtl/response_crossbar.sv",
    "rtl/response_lane.sv",
    "rtl/slack_unit.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_regfile_128x64.sv",
    "rtl/sync_cell.sv",
    "rtl/test_clocks.sv",
    "rtl/write_buffer.sv",
    "rtl/write_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "madeleine_tb",
    "files": [
      "tests/models/sram_fault_pkg.sv",
      "tb/madeleine_reference.sv",
      "tb/madeleine_scoreboard.sv",
      "tb/madeleine_tb.sv",
      "tb/madeleine_tb_checker.sv",
      "tb/madeleine_tb_fabric.sv",
      "tb/madeleine_tb_master.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_full",
      "+test=write_full",
      "+test=latency_preempt",
      "+test=bursts",
      "+test=ordering",
      "+test=slack",
      "+test=reset_core",
      "+test=reset_power",
      "+test=bist",
      "+test=bist_faults",
      "+test=test_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/madeleine_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_channel_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "analytics_engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/pe/pe_aggregate.sv",
    "rtl/pe/pe_credit_counter.sv",
    "rtl/pe/pe_match.sv",
    "rtl/pe/pe_merge.sv",
    "rtl/pe/pe_read_req.sv",
    "rtl/pe/pe_result.sv",
    "rtl/pe/pe_staging.sv",
    "rtl/pe/pe_task_ctrl.sv",
    "rtl/pe/runhead_ram.sv",
    "rtl/pe/staging_ram.sv",
    "rtl/pe/analytics_pe.sv",
    "rtl/top/completion_queue.sv",
    "rtl/top/completion_tracker.sv",
    "rtl/top/ctrl_crossing.sv",
    "rtl/top/ctrl_regs.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/distributor.sv",
    "rtl/top/read_buffer_ctrl.sv",
    "rtl/top/read_buffer_ram.sv",
    "rtl/top/read_engine.sv",
    "rtl/top/reset_regs.sv",
    "rtl/top/running_table.sv",
    "rtl/top/task_queue.sv",
    "rtl/top/timestamp.sv",
    "rtl/top/write_buffer.sv",
    "rtl/top/write_engine.sv",
    "rtl/top/analytics_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ctrl_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ctrl_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "analytics_tb",
    "files": [
      "tb/axi_checker.sv",
      "tb/axi_memory.sv",
      "tb/axil_checker.sv",
      "tb/axil_driver.sv",
      "tb/scoreboard.sv",
      "tb/analytics_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=ops",
      "+test=merge",
      "+test=dispatch",
      "+test=queues",
      "+test=errors",
      "+test=reorder",
      "+test=latency",
      "+test=cycles",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256", "analytics_pe"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/analytics_engine.tcl",
    "sdc": ["constraints/analytics_engine.func.sdc"]
  },
  "goal": {"figure": "bench_read_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Active SSD for web-scale data analysis"]}
}

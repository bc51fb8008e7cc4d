{
  "top": "defect_screen",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/popcount_tree.sv",
    "rtl/fail_ingest.sv",
    "rtl/update_queue.sv",
    "rtl/log_slice.sv",
    "rtl/sweep_control.sv",
    "rtl/classifier_lane.sv",
    "rtl/record_link.sv",
    "rtl/spare_solver.sv",
    "rtl/core_access.sv",
    "rtl/axi_registers.sv",
    "rtl/defect_screen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "defect_screen_tb",
    "files": [
      "tb/defect_screen_model.sv",
      "tb/defect_screen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update_queue",
      "+test=gross_defect",
      "+test=ready_random",
      "+test=remap",
      "+test=step_end",
      "+test=reset_start",
      "+test=reset_each",
      "+test=registers",
      "+test=irregular",
      "+test=step_order",
      "+test=settings_copy"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/defect_screen_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "nautical_cc",
  "files": [
    "rtl/cc_pkg.sv",
    "rtl/cc_icg.sv",
    "rtl/cc_sync.sv",
    "rtl/cc_reset_sync.sv",
    "rtl/cc_sram.sv",
    "rtl/cc_ingest.sv",
    "rtl/cc_cluster.sv",
    "rtl/cc_seed.sv",
    "rtl/cc_divider.sv",
    "rtl/cc_refine_index.sv",
    "rtl/cc_refine_solver.sv",
    "rtl/cc_refine.sv",
    "rtl/cc_lane_color.sv",
    "rtl/cc_lane.sv",
    "rtl/cc_select.sv",
    "rtl/cc_packer.sv",
    "rtl/cc_outq.sv",
    "rtl/cc_regs.sv",
    "rtl/cc_cfg_port.sv",
    "rtl/nautical_cc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nautical_cc_tb",
    "files": [
      "tb/nautical_cc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quadrants",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=gaps",
      "+test=registers",
      "+test=reset_traffic",
      "+test=reset_access",
      "+test=framing",
      "+test=degenerate",
      "+test=idle_reset",
      "+test=credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nautical_cc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nautical_cc.func.sdc"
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

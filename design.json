{
  "top": "afd_top",
  "files": [
    "rtl/afd_pkg.sv",
    "rtl/afd_top_pkg.sv",
    "rtl/afd_sync.sv",
    "rtl/afd_reset_sync.sv",
    "rtl/afd_clock_gate.sv",
    "rtl/afd_sram_128x64.sv",
    "rtl/afd_sram_64x64.sv",
    "rtl/afd_slice_*.sv",
    "rtl/afd_sketch_row.sv",
    "rtl/afd_slice.sv",
    "rtl/afd_ctl_*.sv",
    "rtl/afd_ahb_*.sv",
    "rtl/afd_top_*_cdc.sv",
    "rtl/afd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "afd_top_tb",
    "files": [
      "tb/afd_model_pkg.sv",
      "tb/afd_bench_pkg.sv",
      "tb/afd_top_bench_pkg.sv",
      "tb/afd_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=commit",
      "+test=snapshot",
      "+test=depth",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_commit",
      "+test=reset_snapshot",
      "+test=sketch",
      "+test=controller"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/afd_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "afd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/afd_top_drive.sdc",
      "constraints/afd_top_func.sdc"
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

{
  "top": "afd_slice",
  "files": [
    "rtl/afd_pkg.sv",
    "rtl/afd_sram_128x64.sv",
    "rtl/afd_sram_64x64.sv",
    "rtl/afd_slice*.sv",
    "rtl/afd_sketch_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "afd_slice_tb",
    "files": [
      "tb/afd_model_pkg.sv",
      "tb/afd_bench_pkg.sv",
      "tb/afd_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=boundary",
      "+test=saturate",
      "+test=share",
      "+test=fairness",
      "+test=rounding",
      "+test=tables",
      "+test=reset",
      "+test=rows",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/afd_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/afd_slice_drive.sdc",
      "constraints/afd_slice_func.sdc"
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

{
  "top": "fsync",
  "files": [
    "rtl/fsync_grade_fast.sv",
    "rtl/fsync_sync.sv",
    "rtl/fsync_reset_sync.sv",
    "rtl/fsync_clock_gate.sv",
    "rtl/fsync_sram.sv",
    "rtl/fsync_cfg.sv",
    "rtl/fsync_line.sv",
    "rtl/fsync_corr.sv",
    "rtl/fsync_fft16.sv",
    "rtl/fsync_bins.sv",
    "rtl/fsync_hdr.sv",
    "rtl/fsync_report.sv",
    "rtl/fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_rpt",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rpt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +design_source=rtl/fsync_grade_fast.sv",
      "+test=offsets +design_source=rtl/fsync_grade_fast.sv",
      "+test=phase +design_source=rtl/fsync_grade_fast.sv",
      "+test=peaks +design_source=rtl/fsync_grade_fast.sv",
      "+test=config +design_source=rtl/fsync_grade_fast.sv",
      "+test=stalls +design_source=rtl/fsync_grade_fast.sv",
      "+test=reset_sym +design_source=rtl/fsync_grade_fast.sv",
      "+test=reset_rpt +design_source=rtl/fsync_grade_fast.sv",
      "+test=report +design_source=rtl/fsync_grade_fast.sv",
      "+test=startup +design_source=rtl/fsync_grade_fast.sv",
      "+test=search +design_source=rtl/fsync_grade_fast.sv",
      "+test=rounding +design_source=rtl/fsync_grade_fast.sv"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/fsync_fast/config.mk",
    "sdc": [
      "constraints/fsync.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_lag",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

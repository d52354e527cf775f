{
  "top": "dtl_partition",
  "files": [
    "rtl/dtl_pkg.sv",
    "rtl/dtl_lin_tables_pkg.sv",
    "rtl/dtl_clock_gate.sv",
    "rtl/dtl_sram.sv",
    "rtl/dtl_lin_mul.sv",
    "rtl/dtl_lin_newton.sv",
    "rtl/dtl_linearizer.sv",
    "rtl/dtl_beat_in.sv",
    "rtl/dtl_state_banks.sv",
    "rtl/dtl_cal_banks.sv",
    "rtl/dtl_sweep.sv",
    "rtl/dtl_cfg.sv",
    "rtl/dtl_lane.sv",
    "rtl/dtl_root_gate.sv",
    "rtl/dtl_part_flags.sv",
    "rtl/dtl_result_out.sv",
    "rtl/dtl_partition.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/dtl_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtl_partition_tb",
    "files": [
      "tb/dtl_sram_fault_pkg.sv",
      "tb/dtl_ref_pkg.sv",
      "tb/dtl_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sweep +seed=2",
      "+test=resync +seed=3",
      "+test=config +seed=4",
      "+test=faults +seed=5",
      "+test=edges +seed=6",
      "+test=gaps +seed=7",
      "+test=sweep +seed=8",
      "+test=config +seed=9",
      "+test=resync +seed=10",
      "+test=gaps +seed=11",
      "+test=faults +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dtl_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  }
}

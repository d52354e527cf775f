{
  "top": "katherine_dtl",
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
    "rtl/dtl_partition.sv",
    "rtl/dtl_sync.sv",
    "rtl/dtl_reset_sync.sv",
    "rtl/dtl_reset_ctrl.sv",
    "rtl/dtl_rd_fifo.sv",
    "rtl/dtl_pop_ctrl.sv",
    "rtl/dtl_cmd_decode.sv",
    "rtl/dtl_cfg_pipe.sv",
    "rtl/dtl_cfg_port.sv",
    "rtl/dtl_merge.sv",
    "rtl/dtl_safety.sv",
    "rtl/katherine_dtl.sv"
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
    },
    {
      "port": "rd_clk",
      "period_ns": 3.03,
      "target_ns": 3.03
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "katherine_dtl_tb",
    "files": [
      "tb/dtl_sram_fault_pkg.sv",
      "tb/dtl_ref_pkg.sv",
      "tb/katherine_dtl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/linearizer_vectors.hex",
      "tests/cases/top_workload_commands.hex",
      "tests/cases/top_workload_beats.hex",
      "tests/cases/top_workload_results.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=errors +seed=1",
      "+test=faults +seed=1",
      "+test=edges +seed=1",
      "+test=config +seed=1",
      "+test=idle +seed=1",
      "+test=order +seed=1",
      "+test=latency +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x64",
    "dtl_partition"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/katherine_dtl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_fill_pct",
    "claimed": null
  }
}

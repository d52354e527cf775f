{
  "top": "katherine_dtl",
  "files": [
    "build/eco_ready/src/rtl/dtl_pkg.sv",
    "build/eco_ready/src/rtl/dtl_lin_tables_pkg.sv",
    "build/eco_ready/src/rtl/dtl_clock_gate.sv",
    "build/eco_ready/src/rtl/dtl_sram.sv",
    "build/eco_ready/src/rtl/dtl_lin_mul.sv",
    "build/eco_ready/src/rtl/dtl_lin_newton.sv",
    "build/eco_ready/src/rtl/dtl_linearizer.sv",
    "build/eco_ready/src/rtl/dtl_beat_in.sv",
    "build/eco_ready/src/rtl/dtl_state_banks.sv",
    "build/eco_ready/src/rtl/dtl_cal_banks.sv",
    "build/eco_ready/src/rtl/dtl_sweep.sv",
    "build/eco_ready/src/rtl/dtl_cfg.sv",
    "build/eco_ready/src/rtl/dtl_lane.sv",
    "build/eco_ready/src/rtl/dtl_root_gate.sv",
    "build/eco_ready/src/rtl/dtl_part_flags.sv",
    "build/eco_ready/src/rtl/dtl_result_out.sv",
    "build/eco_ready/src/rtl/dtl_partition.sv",
    "build/eco_ready/src/rtl/dtl_sync.sv",
    "build/eco_ready/src/rtl/dtl_reset_sync.sv",
    "build/eco_ready/src/rtl/dtl_reset_ctrl.sv",
    "build/eco_ready/src/rtl/dtl_rd_fifo.sv",
    "build/eco_ready/src/rtl/dtl_pop_ctrl.sv",
    "build/eco_ready/src/rtl/dtl_cmd_decode.sv",
    "build/eco_ready/src/rtl/dtl_cfg_pipe.sv",
    "build/eco_ready/src/rtl/dtl_cfg_port.sv",
    "build/eco_ready/src/rtl/dtl_merge.sv",
    "build/eco_ready/src/rtl/dtl_safety.sv",
    "build/eco_ready/src/rtl/katherine_dtl.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/eco_ready/src/model/dtl_model.py",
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
      "build/eco_ready/src/tb/dtl_sram_fault_pkg.sv",
      "build/eco_ready/src/tb/dtl_ref_pkg.sv",
      "build/eco_ready/src/tb/katherine_dtl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_ready/src/tests/cases/linearizer_vectors.hex",
      "build/eco_ready/src/tests/cases/top_workload_commands.hex",
      "build/eco_ready/src/tests/cases/top_workload_beats.hex",
      "build/eco_ready/src/tests/cases/top_workload_results.hex"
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
      "+test=latency +seed=1",
      "+test=mask +seed=1",
      "+test=mask_resets,ready_reset +seed=1",
      "+test=mask_images,mask_payload +seed=1"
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

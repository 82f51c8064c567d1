{
  "top": "quoll_svd",
  "files": [
    "rtl/angle_unit.v",
    "rtl/angle_vector_first_stage.v",
    "rtl/block_normalizer.v",
    "rtl/capacity.v",
    "rtl/carry_save_adder.v",
    "rtl/carry_save_tree.v",
    "rtl/clock_gate.v",
    "rtl/column_sort.v",
    "rtl/column_store.v",
    "rtl/convergence_test.v",
    "rtl/cordic_iteration_pair.v",
    "rtl/cordic_rotate_stage.v",
    "rtl/cordic_vector_stage.v",
    "rtl/crossbar.v",
    "rtl/csr.v",
    "rtl/divide_by_three.v",
    "rtl/gain_correction.v",
    "rtl/ingest.v",
    "rtl/kc_multiplier.v",
    "rtl/loader.v",
    "rtl/log2_table.v",
    "rtl/log2_unit.v",
    "rtl/pair_engine.v",
    "rtl/phase_first_stage.v",
    "rtl/port_buffer.v",
    "rtl/port_energy.v",
    "rtl/quoll_svd.v",
    "rtl/real_first_stage.v",
    "rtl/reduction.v",
    "rtl/reset_sync.v",
    "rtl/result_buffer.v",
    "rtl/rotator_angles.v",
    "rtl/rotator_element.v",
    "rtl/scheduler.v",
    "rtl/selection.v",
    "rtl/snr_divider.v",
    "rtl/sram_1r1w_64x64.v",
    "rtl/sram_sp_256x64.v",
    "rtl/user_accumulator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quoll_svd_tb",
    "files": [
      "tb/quoll_svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=threshold",
      "+test=corner",
      "+test=fullscale",
      "+test=counters",
      "+test=counters +shift=1",
      "+test=ingest48",
      "+test=selection",
      "+test=one_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/quoll_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/quoll_svd_func.sdc",
      "flow/constraints/quoll_svd_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_matrix",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

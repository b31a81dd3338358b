{
  "top": "cmu",
  "files": [
    "rtl/cmu_sync.sv",
    "rtl/cmu_clock_gate.sv",
    "rtl/cmu_sram.sv",
    "rtl/cmu_booth_encoder.sv",
    "rtl/cmu_prefix_adder.sv",
    "rtl/cmu_multiplier.sv",
    "rtl/cmu_lane.sv",
    "rtl/cmu_spline.sv",
    "rtl/cmu_intake.sv",
    "rtl/cmu_sequencer.sv",
    "rtl/cmu_split.sv",
    "rtl/cmu_rf_slice.sv",
    "rtl/cmu_queue.sv",
    "rtl/cmu_home_target.sv",
    "rtl/cmu_home_select.sv",
    "rtl/cmu_drain.sv",
    "rtl/cmu_cfg_port.sv",
    "rtl/cmu_cfg_regs.sv",
    "rtl/cmu_cfg.sv",
    "rtl/cmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmu_tb",
    "files": [
      "tb/cmu_tb_pkg.sv",
      "tb/cmu_tb_packing_pkg.sv",
      "tb/cmu_tb_expected_pkg.sv",
      "tb/cmu_tb_source.sv",
      "tb/cmu_tb_router.sv",
      "tb/cmu_tb_cfg.sv",
      "tb/cmu_tb_monitor.sv",
      "tb/cmu_tb_scoreboard.sv",
      "tb/cmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/worked_atoms.txt",
      "tests/cases/admission_schedule.txt"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=1",
      "+test=credits +seed=2",
      "+test=core_reset +seed=3",
      "+test=box_end +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=reset_alone +seed=6",
      "+test=queue_full +seed=7",
      "+test=credit_reinit +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=worked +seed=10 +worked=tests/cases/worked_atoms.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cmu_func.sdc",
      "constraints/cmu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

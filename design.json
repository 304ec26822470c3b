{
  "top": "pnc",
  "files": [
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_reset_sync.sv",
    "rtl/pnc_sram_256x256.sv",
    "rtl/pnc_sram_128x64.sv",
    "rtl/pnc_host_stages.sv",
    "rtl/pnc_ingest.sv",
    "rtl/pnc_buffer_ctrl.sv",
    "rtl/pnc_buffer_lane.sv",
    "rtl/pnc_ptrs_ingest.sv",
    "rtl/pnc_smoother.sv",
    "rtl/pnc_interpolator.sv",
    "rtl/pnc_rotation_table.sv",
    "rtl/pnc_derotator.sv",
    "rtl/pnc_axil.sv",
    "rtl/pnc_regs.sv",
    "rtl/pnc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "aclk", "period_ns": 1.88236, "target_ns": 1.88236}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pnc_tb",
    "files": ["tb/pnc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_valid",
      "+test=long_prefix",
      "+test=measurements",
      "+test=config",
      "+test=history",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pnc_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pnc_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Towards Arithmetic-Centered Filter Design", "Hardware LTI filters computing just right"]}
}

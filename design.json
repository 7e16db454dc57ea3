{
  "top": "tofino",
  "files": [
    "rtl/tofino_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/async_fifo.sv",
    "rtl/bcjr_acs.sv",
    "rtl/clock_gate.sv",
    "rtl/bcjr_columns.sv",
    "rtl/bcjr_gain.sv",
    "rtl/bcjr_llr.sv",
    "rtl/bcjr_rotate.sv",
    "rtl/sram_512x64.sv",
    "rtl/bcjr_obs_store.sv",
    "rtl/bcjr_offset.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x16.sv",
    "rtl/bcjr_demod.sv",
    "rtl/burst_sched.sv",
    "rtl/ctrl_regs.sv",
    "rtl/sram_64x64.sv",
    "rtl/ldpc_check_store.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_post_arbiter.sv",
    "rtl/ldpc_rotate.sv",
    "rtl/ldpc_schedule.sv",
    "rtl/ldpc_dec.sv",
    "rtl/out_serializer.sv",
    "rtl/out_framer.sv",
    "rtl/pkt_parser.sv",
    "rtl/smp_capture.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/test_ctrl.sv",
    "rtl/tone_phase.sv",
    "rtl/tone_corr.sv",
    "rtl/tofino_core.sv",
    "rtl/tofino.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_smp", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_out", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "rst_out_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tofino_tb",
    "files": ["tb/tofino_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=config",
      "+test=malformed",
      "+test=backpressure",
      "+test=overflow",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_out",
      "+test=reset_all",
      "+test=shift +period_ns=20",
      "+test=stagger"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tofino_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tofino_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_burst", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

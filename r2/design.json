{
  "top": "tofino",
  "files": [
    "r2/rtl/tofino_pkg.sv",
    "r2/rtl/sync_2ff.sv",
    "r2/rtl/async_fifo.sv",
    "r2/rtl/bcjr_acs.sv",
    "r2/rtl/clock_gate.sv",
    "r2/rtl/bcjr_columns.sv",
    "r2/rtl/bcjr_gain.sv",
    "r2/rtl/bcjr_llr.sv",
    "r2/rtl/bcjr_rotate.sv",
    "r2/rtl/sram_512x64.sv",
    "r2/rtl/bcjr_obs_store.sv",
    "r2/rtl/bcjr_offset.sv",
    "r2/rtl/sram_256x48.sv",
    "r2/rtl/sram_512x16.sv",
    "r2/rtl/bcjr_demod.sv",
    "r2/rtl/burst_sched.sv",
    "r2/rtl/ctrl_regs.sv",
    "r2/rtl/sram_64x64.sv",
    "r2/rtl/ldpc_check_store.sv",
    "r2/rtl/ldpc_lane.sv",
    "r2/rtl/ldpc_post_arbiter.sv",
    "r2/rtl/ldpc_rotate.sv",
    "r2/rtl/ldpc_schedule.sv",
    "r2/rtl/ldpc_dec.sv",
    "r2/rtl/out_serializer.sv",
    "r2/rtl/out_framer.sv",
    "r2/rtl/pkt_parser.sv",
    "r2/rtl/smp_capture.sv",
    "r2/rtl/clock_mux.sv",
    "r2/rtl/reset_sync.sv",
    "r2/rtl/clear_sync.sv",
    "r2/rtl/test_ctrl.sv",
    "r2/rtl/tone_phase.sv",
    "r2/rtl/tone_corr.sv",
    "r2/rtl/tofino_core.sv",
    "r2/rtl/tofino.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_smp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_out",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tofino_tb",
    "files": [
      "r2/tb/tofino_tb.sv"
    ],
    "inc": [],
    "data": [
      "r2/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=r2/tests/cases",
      "+test=phases +cases=r2/tests/cases",
      "+test=config +then=malformed +cases=r2/tests/cases",
      "+test=backpressure +cases=r2/tests/cases",
      "+test=overflow +cases=r2/tests/cases",
      "+test=reset_smp +then=test_clear +cases=r2/tests/cases",
      "+test=reset_core +cases=r2/tests/cases",
      "+test=reset_out +cases=r2/tests/cases",
      "+test=reset_all +then=port_resets +cases=r2/tests/cases",
      "+test=shift +period_ns=20 +cases=r2/tests/cases",
      "+test=stagger +cases=r2/tests/cases",
      "+test=parity +cases=r2/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "r2/model/tofino_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tofino_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_burst",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

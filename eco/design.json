{
  "top": "pcr_engine",
  "files": [
    "build/eco/src/rtl/pcr_tables_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/coef_bank.sv",
    "build/eco/src/rtl/rpt_bitmap_count.sv",
    "build/eco/src/rtl/rpt_select.sv",
    "build/eco/src/rtl/rpt_dequant.sv",
    "build/eco/src/rtl/coef_scatter.sv",
    "build/eco/src/rtl/rpt_ingest.sv",
    "build/eco/src/rtl/seq_ctrl.sv",
    "build/eco/src/rtl/phase_gen.sv",
    "build/eco/src/rtl/rot_lane.sv",
    "build/eco/src/rtl/beam_acc.sv",
    "build/eco/src/rtl/beam_acc_array.sv",
    "build/eco/src/rtl/col_csa.sv",
    "build/eco/src/rtl/col_stage.sv",
    "build/eco/src/rtl/col_norm.sv",
    "build/eco/src/rtl/out_bank.sv",
    "build/eco/src/rtl/out_buffer.sv",
    "build/eco/src/rtl/wgt_egress.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/pcr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcr_engine_tb",
    "files": [
      "build/eco/src/tb/pcr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=largest",
      "+test=limits",
      "+test=malformed",
      "+test=backpressure",
      "+test=collision",
      "+test=cfgchange",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep_cfg",
      "+test=reset_sweep_stat +seed=2",
      "+test=shift_exit +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pcr_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pcr_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

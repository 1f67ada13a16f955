{
  "top": "pcr_engine",
  "files": [
    "rtl/pcr_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_bank.sv",
    "rtl/rpt_bitmap_count.sv",
    "rtl/rpt_select.sv",
    "rtl/rpt_dequant.sv",
    "rtl/coef_scatter.sv",
    "rtl/rpt_ingest.sv",
    "rtl/seq_ctrl.sv",
    "rtl/phase_gen.sv",
    "rtl/rot_lane.sv",
    "rtl/beam_acc.sv",
    "rtl/beam_acc_array.sv",
    "rtl/col_csa.sv",
    "rtl/col_stage.sv",
    "rtl/col_norm.sv",
    "rtl/out_bank.sv",
    "rtl/out_buffer.sv",
    "rtl/wgt_egress.sv",
    "rtl/apb_regs.sv",
    "rtl/pcr_engine.sv"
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
      "tb/pcr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/pcr_model.py",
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

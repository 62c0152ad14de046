{
  "top": "sts_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/cg_icg.sv",
    "rtl/iso_clamp.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/smp_fifo.sv",
    "rtl/corr_align.sv",
    "rtl/corr_window.sv",
    "rtl/corr_taps.sv",
    "rtl/corr_fold.sv",
    "rtl/drbg_aes.sv",
    "rtl/pol_banks.sv",
    "rtl/tx_stream.sv",
    "rtl/fp_check.sv",
    "rtl/cir_readout.sv",
    "rtl/round_ctrl.sv",
    "rtl/sts_sw.sv",
    "rtl/pkt_rx.sv",
    "rtl/pkt_tx.sv",
    "rtl/cfg_regs.sv",
    "rtl/test_ctrl.sv",
    "rtl/pwr_seq.sv",
    "rtl/sts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_smp",
      "period_ns": 8.012,
      "target_ns": 8.012
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sts_tb",
    "files": [
      "tb/sts_tb_pkg.sv",
      "tb/sts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=four_seg",
      "+test=back_to_back,key_alias,scan_flush",
      "+test=power_cycle,key_clear",
      "+test=reset_core,secure_reset",
      "+test=reset_sw,secure_entry,secure_fill",
      "+test=reset_cross,scan_en_alone",
      "+test=rx_errors",
      "+test=abort_overflow",
      "+test=tx_rules,key_refused",
      "+test=off_sequence,scan_entry,smp_stop,clamp_hold",
      "+test=attack,secure_exit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sts_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_accept_permille",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

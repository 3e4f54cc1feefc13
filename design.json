{
  "top": "shendi_bef",
  "files": [
    "rtl/aes_engine.sv",
    "rtl/aes_round.sv",
    "rtl/aes_sbox.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/crc16_step.sv",
    "rtl/crypto_core.sv",
    "rtl/ghash.sv",
    "rtl/key_expand.sv",
    "rtl/key_store.sv",
    "rtl/mbist_bus.sv",
    "rtl/pn_store.sv",
    "rtl/reset_level_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_beat_pack.sv",
    "rtl/rx_buffer.sv",
    "rtl/rx_check.sv",
    "rtl/rx_deframer.sv",
    "rtl/rx_event_merge.sv",
    "rtl/rx_first_free.sv",
    "rtl/rx_line_writer.sv",
    "rtl/rx_lines.sv",
    "rtl/rx_path.sv",
    "rtl/rx_read_channel.sv",
    "rtl/rx_reseq.sv",
    "rtl/sram_pn.sv",
    "rtl/sram_rb.sv",
    "rtl/sram_rk.sv",
    "rtl/sram_txf.sv",
    "rtl/sync2.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_line_encoder.sv",
    "rtl/tx_lines.sv",
    "rtl/tx_path.sv",
    "rtl/tx_splitter.sv",
    "rtl/shendi_bef.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shendi_bef_tb",
    "files": [
      "tb/bench_crypto_pkg.sv",
      "tb/bench_line_pkg.sv",
      "tb/bench_score_pkg.sv",
      "tb/shendi_bef_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rx_eight_groups",
      "+test=line_loss",
      "+test=tx_lines",
      "+test=resets",
      "+test=keys",
      "+test=latency_f89",
      "+test=ready_high",
      "+test=bist",
      "+test=backpressure",
      "+test=registers",
      "+test=checked_stages"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gcm.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shendi_bef_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

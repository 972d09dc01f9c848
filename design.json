{
  "top": "gambrel_tpp",
  "files": [
    "rtl/tpp_sync.sv",
    "rtl/tpp_reset_sync.sv",
    "rtl/tpp_clock_gate.sv",
    "rtl/tpp_sram_2p.sv",
    "rtl/tpp_sram_1p.sv",
    "rtl/tpp_rxif.sv",
    "rtl/tpp_posdec.sv",
    "rtl/tpp_ptrint_pointer.sv",
    "rtl/tpp_ptrint_overhead.sv",
    "rtl/tpp_ptrint_drain.sv",
    "rtl/tpp_ptrint.sv",
    "rtl/tpp_estore_write.sv",
    "rtl/tpp_estore_queue.sv",
    "rtl/tpp_estore_scan.sv",
    "rtl/tpp_estore_read.sv",
    "rtl/tpp_estore.sv",
    "rtl/tpp_txasm_frame.sv",
    "rtl/tpp_txasm_map.sv",
    "rtl/tpp_txasm.sv",
    "rtl/tpp_alarm_word.sv",
    "rtl/tpp_spi_slave.sv",
    "rtl/tpp_regs.sv",
    "rtl/tpp_mbist.sv",
    "rtl/tpp_sensor.sv",
    "rtl/tpp_core.sv",
    "rtl/gambrel_tpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "rx_clk",
      "period_ns": 25.717,
      "target_ns": 25.717
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tpp_tb",
    "files": [
      "model/tpp_model_pkg.sv",
      "tb/tpp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=paths",
      "+test=spi",
      "+test=bist",
      "+test=rxerr",
      "+test=txfs",
      "+test=resets",
      "+test=startq",
      "+test=bistret +cnt_fault",
      "+test=pointer",
      "+test=epoch",
      "+test=fill"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tpp_sensor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "pktbuf",
  "files": [
    "rtl/pktbuf_pkg.sv",
    "rtl/cdc_word.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/csr.sv",
    "rtl/ctrl_buf.sv",
    "rtl/egress_sched.sv",
    "rtl/fcs_crc.sv",
    "rtl/fdb.sv",
    "rtl/fdb_hash.sv",
    "rtl/ingress_parser.sv",
    "rtl/jtag_tap.sv",
    "rtl/mac_rx.sv",
    "rtl/mac_tx.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mdio_master.sv",
    "rtl/pktbuf.sv",
    "rtl/pktbuf_core.sv",
    "rtl/queue_mgr.sv",
    "rtl/rmii_mac.sv",
    "rtl/rst_sync.sv",
    "rtl/scan_en_gate.sv",
    "rtl/scan_mux.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/tdm_wheel.sv",
    "rtl/tx_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pktbuf_tb",
    "files": [
      "tb/pktbuf_tb_pkg.sv",
      "tb/jtag_driver.sv",
      "tb/mdio_phy.sv",
      "tb/pktbuf_tb.sv",
      "tb/rmii_phy.sv",
      "tb/spi_master.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=mbist",
      "+test=unicast",
      "+test=fdb",
      "+test=qos",
      "+test=errors",
      "+test=resets",
      "+test=csr",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pktbuf_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/mbist.sdc"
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

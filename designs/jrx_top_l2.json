{
  "top": "jrx_top_l2",
  "files": [
    "rtl/common/jrx_clock_gate.sv",
    "rtl/common/jrx_reset_sync.sv",
    "rtl/common/jrx_sram_2p_256x32.sv",
    "rtl/common/jrx_sync_2ff.sv",
    "rtl/lane/jrx_correction_table.sv",
    "rtl/lane/jrx_descrambler.sv",
    "rtl/lane/jrx_emb_lock.sv",
    "rtl/lane/jrx_fec.sv",
    "rtl/lane/jrx_fec_decoder.sv",
    "rtl/lane/jrx_gearbox.sv",
    "rtl/lane/jrx_header_lock.sv",
    "rtl/lane/jrx_lane.sv",
    "rtl/lane/jrx_mb_align.sv",
    "rtl/lane/jrx_read_control.sv",
    "rtl/lane/jrx_start_tracker.sv",
    "rtl/lane/jrx_syndrome.sv",
    "rtl/lane/jrx_write_control.sv",
    "rtl/top/jrx_bus_station.sv",
    "rtl/top/jrx_lane_reset.sv",
    "rtl/top/jrx_lemc.sv",
    "rtl/top/jrx_reg_port.sv",
    "rtl/top/jrx_regs.sv",
    "rtl/top/jrx_release.sv",
    "rtl/top/jrx_xbar.sv",
    "rtl/top/jrx_top_l2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jrx_top_tb",
    "files": [
      "tb/cells/sg13g2_slgcp_1.v",
      "tb/jrx_tb_pkg.sv",
      "tb/jrx_tb_transmitter_pkg.sv",
      "tb/jrx_tb_scoreboard_pkg.sv",
      "tb/jrx_tb_reg_driver.sv",
      "tb/jrx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=fec",
      "+test=window_e1",
      "+test=window_e8",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_cut",
      "+test=realign",
      "+test=remap",
      "+test=lanes",
      "+test=emb_error"
    ],
    "defines": [
      "JRX_LANES=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jrx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "jrx_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jrx_top_l2/config.mk",
    "sdc": [
      "constraints/jrx_top_l2.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

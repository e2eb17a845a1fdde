{
  "top": "lucerne_ec",
  "files": [
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_config_pkg.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_clock_gate.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_sync.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_reset_sync.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_sram_1p_256x32.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_sram_2p_256x32.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_sram_2p_256x16.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_twiddle_rom.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_frame_ctrl.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_clear.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_dft.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_power.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_weight.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_product.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_error.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_result_buffer.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_bist_compare.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band_bist.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_band.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_stream_in.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_stream_out.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_feeder.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_cfg_decoder.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_bist_ctrl.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_tap.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/ec_clear_seq.sv",
    "build/tall/lucerne_ec_tall_biststat/src/rtl/lucerne_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "lucerne_ec_tb",
    "files": [
      "build/tall/lucerne_ec_tall_biststat/src/model/ec_model_pkg.sv",
      "build/tall/lucerne_ec_tall_biststat/src/tb/ec_tb_fault_pkg.sv",
      "build/tall/lucerne_ec_tall_biststat/src/tb/ec_tb_pkg.sv",
      "build/tall/lucerne_ec_tall_biststat/src/tb/ec_tb_tap.sv",
      "build/tall/lucerne_ec_tall_biststat/src/tb/lucerne_ec_tb.sv"
    ],
    "inc": [
      "build/tall/lucerne_ec_tall_biststat/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=cancel",
      "+test=config",
      "+test=stalls +seed=2",
      "+test=delay",
      "+test=fullscale",
      "+test=reset_clk +seed=3",
      "+test=reset_tap",
      "+test=bist",
      "+test=bist_fault",
      "+test=review",
      "+test=clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/tall/lucerne_ec_clear/src/model/ec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "ec_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lucerne_ec/settings.tcl",
    "sdc": [
      "constraints/lucerne_ec_layout.sdc"
    ]
  },
  "goal": {
    "figure": "frame_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

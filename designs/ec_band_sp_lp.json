{
  "top": "ec_band",
  "files": [
    "build/splp/src/rtl/ec_config_pkg.sv",
    "build/splp/src/rtl/ec_clock_gate.sv",
    "build/splp/src/rtl/ec_reset_sync.sv",
    "build/splp/src/rtl/ec_sram_1p_64x64.sv",
    "build/splp/src/rtl/ec_twiddle_rom.sv",
    "build/splp/src/rtl/ec_band_frame_ctrl.sv",
    "build/splp/src/rtl/ec_band_clear.sv",
    "build/splp/src/rtl/ec_band_dft.sv",
    "build/splp/src/rtl/ec_band_power.sv",
    "build/splp/src/rtl/ec_band_weight.sv",
    "build/splp/src/rtl/ec_band_product.sv",
    "build/splp/src/rtl/ec_band_error.sv",
    "build/splp/src/rtl/ec_band_result_buffer.sv",
    "build/splp/src/rtl/ec_band_bist_compare.sv",
    "build/splp/src/rtl/ec_band_bist.sv",
    "build/splp/src/rtl/ec_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lucerne_ec_tb",
    "files": [
      "build/splp/src/rtl/ec_sync.sv",
      "build/splp/src/rtl/ec_sram_1p_256x32.sv",
      "build/splp/src/rtl/ec_stream_in.sv",
      "build/splp/src/rtl/ec_stream_out.sv",
      "build/splp/src/rtl/ec_feeder.sv",
      "build/splp/src/rtl/ec_cfg_decoder.sv",
      "build/splp/src/rtl/ec_bist_ctrl.sv",
      "build/splp/src/rtl/ec_tap.sv",
      "build/splp/src/rtl/ec_clear_seq.sv",
      "build/splp/src/rtl/lucerne_ec.sv",
      "build/splp/src/model/ec_model_pkg.sv",
      "build/splp/src/tb/ec_tb_fault_pkg.sv",
      "build/splp/src/tb/ec_tb_pkg.sv",
      "build/splp/src/tb/ec_tb_tap.sv",
      "build/splp/src/tb/lucerne_ec_tb.sv"
    ],
    "inc": [
      "build/splp/src/tb"
    ],
    "data": [],
    "seconds": 6,
    "instance": "dut.u_band0",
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
  "spec": "doc/plan.rst",
  "model": "build/splp/src/model/ec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ec_band/settings.tcl",
    "sdc": [
      "constraints/ec_band_layout.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

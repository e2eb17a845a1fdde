{
  "top": "ec_band",
  "files": [
    "rtl/ec_config_pkg.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_sram_2p_256x32.sv",
    "rtl/ec_sram_2p_256x16.sv",
    "rtl/ec_twiddle_rom.sv",
    "rtl/ec_band_frame_ctrl.sv",
    "rtl/ec_band_clear.sv",
    "rtl/ec_band_dft.sv",
    "rtl/ec_band_power.sv",
    "rtl/ec_band_weight.sv",
    "rtl/ec_band_product.sv",
    "rtl/ec_band_error.sv",
    "rtl/ec_band_result_buffer.sv",
    "rtl/ec_band_bist_compare.sv",
    "rtl/ec_band_bist.sv",
    "rtl/ec_band.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lucerne_ec_tb",
    "files": [
      "rtl/ec_sync.sv",
      "rtl/ec_sram_1p_256x32.sv",
      "rtl/ec_stream_in.sv",
      "rtl/ec_stream_out.sv",
      "rtl/ec_feeder.sv",
      "rtl/ec_cfg_decoder.sv",
      "rtl/ec_bist_ctrl.sv",
      "rtl/ec_tap.sv",
      "rtl/lucerne_ec.sv",
      "model/ec_model_pkg.sv",
      "tb/ec_tb_fault_pkg.sv",
      "tb/ec_tb_pkg.sv",
      "tb/ec_tb_tap.sv",
      "tb/lucerne_ec_tb.sv"
    ],
    "inc": [],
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
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ec_band/settings.tcl", "sdc": ["constraints/ec_band_layout.sdc"]},
  "goal": {"figure": "macro_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

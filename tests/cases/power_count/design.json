{
  "top": "ec_band",
  "files": [
    "rtl/ec_band.sv"
  ],
  "bench": {
    "top": "case_tb",
    "instance": "dut",
    "files": []
  }
}

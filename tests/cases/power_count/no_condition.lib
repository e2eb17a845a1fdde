/* The 64x64 single-port SRAM's clock-pin energies at the typical corner,
   with the write condition of A_CLK left out */
library (no_condition) {
  time_unit : "1ns";
  cell (RM_IHPSG13_1P_64x64_c2_bm_bist) {
    memory () {
      type : ram;
      address_width : 6;
      word_width : 64;
    }
    pin (A_MEN) { direction : input; }
    pin (A_WEN) { direction : input; }
    pin (A_REN) { direction : input; }
    pin (A_BIST_EN) { direction : input; }
    pin (A_BIST_MEN) { direction : input; }
    pin (A_BIST_WEN) { direction : input; }
    pin (A_BIST_REN) { direction : input; }
    pin (A_CLK) {
      direction : input;
      clock : true;
      internal_power () {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power (scalar) { values ("0"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "!A_MEN & A_WEN & !A_REN";
        rise_power (scalar) { values ("2.5876"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "A_MEN & A_WEN & A_REN";
        rise_power (scalar) { values ("56.8028"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power (scalar) { values ("39.0507"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "!A_MEN & !A_WEN & A_REN";
        rise_power (scalar) { values ("0.2514"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "!A_MEN & A_WEN & A_REN";
        rise_power (scalar) { values ("2.0967"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "A_MEN & !A_WEN & !A_REN";
        rise_power (scalar) { values ("0"); }
        fall_power (scalar) { values ("0"); }
      }
    }
    pin (A_BIST_CLK) {
      direction : input;
      clock : true;
      internal_power () {
        when : "!A_BIST_MEN & !A_BIST_WEN & !A_BIST_REN";
        rise_power (scalar) { values ("0"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "!A_BIST_MEN & A_BIST_WEN & !A_BIST_REN";
        rise_power (scalar) { values ("2.5876"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "A_BIST_MEN & A_BIST_WEN & !A_BIST_REN";
        rise_power (scalar) { values ("50.4983"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "A_BIST_MEN & A_BIST_WEN & A_BIST_REN";
        rise_power (scalar) { values ("56.8028"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "A_BIST_MEN & !A_BIST_WEN & A_BIST_REN";
        rise_power (scalar) { values ("39.0507"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "!A_BIST_MEN & !A_BIST_WEN & A_BIST_REN";
        rise_power (scalar) { values ("0.2514"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "!A_BIST_MEN & A_BIST_WEN & A_BIST_REN";
        rise_power (scalar) { values ("2.0967"); }
        fall_power (scalar) { values ("0"); }
      }
      internal_power () {
        when : "A_BIST_MEN & !A_BIST_WEN & !A_BIST_REN";
        rise_power (scalar) { values ("0"); }
        fall_power (scalar) { values ("0"); }
      }
    }
  }
}

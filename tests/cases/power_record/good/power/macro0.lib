library (toyram) {
  cell (toyram_16x8) {
    pin (clk) {
      direction : input;
      clock : true;
      internal_power () {
        rise_power (scalar) { values ("1.0"); }
        fall_power (scalar) { values ("1.0"); }
      }
    }
    pin (ce_in) { direction : input; }
    pin (we_in) { direction : input; }
    pin (rd_out) { direction : output; }
  }
}

/* A block view with pin constraints and no clock tree path */
library (no_tree_view) {
  time_unit : "1ns";
  cell (no_tree_view) {
    pin ("adc0_clk") {
      direction : input;
      clock : true;
    }
    pin ("adc0_data[0]") {
      direction : input;
      timing () {
        related_pin : "adc0_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.30"); }
        fall_constraint (scalar) { values ("0.32"); }
      }
      timing () {
        related_pin : "adc0_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.40"); }
        fall_constraint (scalar) { values ("0.41"); }
      }
    }
  }
}

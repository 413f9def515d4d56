library (wide_block_view) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;

  /* The registers behind clk_core are 0.2 to 0.9 ns from the pin. */
  cell ("sacc_channel") {
    area : 10000;
    is_macro_cell : true;
    pin ("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.1319;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("0.2");
        }
        cell_fall (scalar) {
          values ("0.2");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("0.9");
        }
        cell_fall (scalar) {
          values ("0.9");
        }
      }
    }
    /* An output timed from clk_core makes that pin a register clock. */
    pin ("chan_busy") {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("1.5");
        }
        cell_fall (scalar) {
          values ("1.5");
        }
        rise_transition (scalar) {
          values ("0.1");
        }
        fall_transition (scalar) {
          values ("0.1");
        }
      }
    }
  }
}

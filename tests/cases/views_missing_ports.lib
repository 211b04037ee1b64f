library (gse_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_voltage : 0.63;
  cell (gse) {
    area : 56336.7;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 1.0;
    }
  }
}

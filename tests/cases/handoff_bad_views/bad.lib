/* Bad case for the view read-back: the cell lacks the data_out pin of its abstract */
library (handoff_case_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.0);

  cell (handoff_case) {
    area : 100.0;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin (data_in) {
      direction : input;
      capacitance : 1.0;
    }
  }
}

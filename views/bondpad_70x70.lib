/* Timing view of the kit's 70 x 70 um bond pad (bondpad_70x70), written by hand for this project.
   The bond pad is metal only: one pin, no arcs, no power. Its capacitance is counted in the I/O cell's own
   pad pin, so the pin here carries none. The same view serves every corner. */
library (bondpad_70x70) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  cell (bondpad_70x70) {
    area : 4900.0;
    dont_use : true;
    dont_touch : true;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}

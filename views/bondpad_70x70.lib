/* ------------------------------------------------------------------
   bondpad_70x70.lib    Bond pad view: one pin, no timing arcs
   ------------------------------------------------------------------ */

/* The bond pad is metal only, so the same view serves every corner. Its
   pin is an input, as the LEF, which gives no direction, is read. */
library (oneonta_bondpad) {
  delay_model             : table_lookup;
  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1nW";
  capacitive_load_unit (1, pf);
  nom_process             : 1.0;
  nom_temperature         : 25.0;
  nom_voltage             : 1.2;

  cell (bondpad_70x70) {
    area       : 4900.0;
    dont_touch : true;
    dont_use   : true;
    pin (pad) {
      direction   : input;
      capacitance : 0.0;
    }
  }
}

/* Deliberate test fault: a Liberty cell whose output has no function, so cells.sh writes no model for it. */
library (power_fault_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  cell (fault_buf) {
    area : 1.0;
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (X) {
      direction : output;
    }
  }
  cell (fault_inv) {
    area : 1.0;
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
}

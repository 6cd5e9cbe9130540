library (check_cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (INVx2_ASAP7_75t_R) {
    area : 0.05832;
    pin (A) {
      direction : input;
      capacitance : 0.9;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
}

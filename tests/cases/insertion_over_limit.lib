library (insertion_over_limit) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("pol_slice") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 7.8;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("501.20000");
        }
        cell_fall(scalar) {
          values("512.40000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("583.70000");
        }
        cell_fall(scalar) {
          values("590.10000");
        }
      }
    }
  }
}

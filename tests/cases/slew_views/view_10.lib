library (slew_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell ("block") {
    area : 1.0;
    pin("data") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("20.0");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
  }
}

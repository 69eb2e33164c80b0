/* ============================================================================
   nsanje_bie_ff.lib    FF model, clk not a clock, slow clock-to-output
   ============================================================================ */

library (nsanje_bie_ff) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.77;
  cell ("nsanje_bie") {
    pin("clk") {
      direction : input;
      
      capacitance : 1.0;
    }
    pin("a[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("10.0"); }
        fall_constraint(scalar) { values("10.0"); }
      }
    }
    pin("a[1]") {
      direction : input;
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("320.0"); }
        cell_fall(scalar) { values("320.0"); }
      }
    }
  }
}

/* ============================================================================
   nsanje_bie_power.lib    Output arc with a power table
   ============================================================================ */

library (nsanje_bie_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.72000, 1.44000, 2.88000, 5.76000");
  }
  cell ("nsanje_bie") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("a") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-12.0"); }
        fall_constraint(scalar) { values("-10.0"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("160.0"); }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000, 1.44000, 2.88000, 5.76000");
          values("300.0, 306.0, 318.0, 342.0");
        }
        cell_fall(template_1) {
          index_1("0.72000, 1.44000, 2.88000, 5.76000");
          values("290.0, 295.0, 305.0, 325.0");
        }
        rise_power(template_1) {
          index_1("0.72000, 1.44000, 2.88000, 5.76000");
          values("0.8, 0.9, 1.1, 1.5");
        }
      }
    }
  }
}

library (view_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  cell ("view_case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-40,-38",\
 "-36,-34");
        }
        fall_constraint(template_1) {
 values("-40,-38",\
 "-36,-34");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("120,118",\
 "122,120");
        }
        fall_constraint(template_1) {
 values("120,118",\
 "122,120");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 3.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("360,380",\
 "366,386");
        }
        rise_transition(template_2) {
 values("20,60",\
 "20,60");
        }
        cell_fall(template_2) {
 values("358,376",\
 "364,382");
        }
        fall_transition(template_2) {
 values("18,50",\
 "18,50");
        }
      }
    }
  }
}

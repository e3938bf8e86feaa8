/* A small extracted model for the model arc raise's own test */
library (case_top) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,80");
    index_2("0,40,80");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80");
    index_2("1,6,11");
  }
  cell (case_top) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d_in") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
          values("10,11,12",\
          "20,21,22",\
          "30,31,32");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
          values("-50,-48,-46",\
          "-40,-38,-36",\
          "-30,-28,-26");
        }
        fall_constraint(check_template) {
          values("-52,-50,-48",\
          "-42,-40,-38",\
          "-32,-30,-28");
        }
      }
    }
    pin("q_out") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
          values("100,110,120",\
          "140,150,160",\
          "180,190,200");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("105,115,125",\
          "145,155,165",\
          "185,195,205");
        }
      }
    }
  }
}

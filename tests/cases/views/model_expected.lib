/* expected output of flow/timing_model.py on model_nominal.lib and model_derated.lib */
library (tiny_slow) {
  /* A small model for the test of flow/timing_model.py: one input with setup and hold, one output
     with early and late clock-to-output groups, written without derates. */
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
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,5,10");
  }
  cell ("tiny") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("100,101",\
 "104,105");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("-2,-4",\
 "0,-2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("60,62",\
 "58,60");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("225,240,249",\
 "205,215,225");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("240,260",\
 "245,265");
        }
      }
    }
  }
}

library (cqm_ff_n40C_1v95) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1,0.5");
    index_2("0,0.1,0.5");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.1,0.5");
  }
  cell ("cqm") {
    area : 4959076.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      capacitance : 0.0404;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("1.20,1.22,1.30");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("1.40,1.42,1.50");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 0.0310;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("1.00,1.02,1.10");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("1.10,1.12,1.20");
        }
      }
    }
    pin("ci_valid") {
      direction : input;
      capacitance : 0.0034;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("7.50,7.51,7.60", "7.49,7.50,7.59", "7.45,7.46,7.55");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("1.10,1.10,1.12", "1.11,1.11,1.13", "1.15,1.15,1.17");
        }
      }
    }
    pin("bw_valid") {
      direction : input;
      capacitance : 0.0030;
    }
  }
}

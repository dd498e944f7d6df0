library (cqm_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1,0.5");
    index_2("0,0.1,0.5");
  }
  cell ("cqm") {
    area : 4959076.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0404;
    }
    pin("ci_valid") {
      direction : input;
      capacitance : 0.0034;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.39,0.40,0.61",\
 "0.38,0.39,0.60",

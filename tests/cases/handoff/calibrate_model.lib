library (xbr_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.10000");
  }
  cell ("xbr_top") {
    is_macro_cell : true;
    pin("link0_rx_valid") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-3.50000");
        }
        fall_constraint(scalar) {
          values("-3.50000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("3.60000");
        }
        fall_constraint(scalar) {
          values("3.60000");
        }
      }
    }
    pin("link0_tx_valid") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.10000");
          values("6.30000,6.40000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.10000");
          values("0.10000,0.20000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.10000");
          values("6.30000,6.40000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.10000");
          values("0.10000,0.20000");
        }
      }
    }
    pin("clkstop[0]") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "rst_n";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise(template_1) {
          index_1("0.00100,  0.10000");
          values("1.00000,1.10000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.10000");
          values("0.10000,0.20000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.10000");
          values("1.00000,1.10000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.10000");
          values("0.10000,0.20000");
        }
      }
    }
  }
}

library (handoff_no_arcs) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (block) {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("data_in") {
      direction : input;
      capacitance : 1.0;
    }
    pin ("valid_in") {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("5");
        }
        fall_constraint (scalar) {
          values ("5");
        }
      }
    }
    pin ("data_out") {
      direction : output;
    }
    pin ("valid_out") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("100");
        }
        cell_fall (scalar) {
          values ("100");
        }
      }
    }
  }
}

library (handoff_case_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("handoff_case") {
    interface_timing : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0050;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0030;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        direction : input;
        capacitance : 0.0030;
      }
      pin("d[0]") {
        direction : input;
        capacitance : 0.0030;
      }
    }
    bus("q") {
      bus_type : q;
      direction : output;
      pin("q[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("0.4000"); }
          cell_fall(scalar) { values("0.4000"); }
          rise_transition(scalar) { values("0.1000"); }
          fall_transition(scalar) { values("0.1000"); }
        }
      }
      pin("q[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("0.4000"); }
          cell_fall(scalar) { values("0.4000"); }
          rise_transition(scalar) { values("0.1000"); }
          fall_transition(scalar) { values("0.1000"); }
        }
      }
    }
  }
}

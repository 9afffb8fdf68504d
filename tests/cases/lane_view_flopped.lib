library (lane_view_flopped) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type (cfg_rdata) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("arc_lane") {
    area : 100.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.024;
    }
    pin("cfg_write") {
      direction : input;
      capacitance : 0.002;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.10"); }
        fall_constraint(scalar) { values("0.10"); }
      }
    }
    pin("cfg_busy") {
      direction : output;
      capacitance : 0.001;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("2.35"); }
        cell_fall(scalar) { values("2.33"); }
      }
    }
    bus("cfg_rdata") {
      bus_type : cfg_rdata;
      direction : output;
      pin("cfg_rdata[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("2.28"); }
          cell_fall(scalar) { values("2.26"); }
        }
      }
      pin("cfg_rdata[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("2.28"); }
          cell_fall(scalar) { values("2.26"); }
        }
      }
    }
  }
}

library (decon_hold_ss) {
  comment                        : "s_axis_tready rising later than the timing model, m_axis_tdata[0] left out";
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  cell ("decon") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.8860;
    }
    pin("clk_out") {
      direction : input;
      clock : true;
      capacitance : 8.9569;
    }
    pin("s_axis_tready") {
      direction : output;
      capacitance : 0.4446;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.88460,11.96460,92.60460");
          values("684.05000,705.10000,880.20000");
        }
        cell_fall(template_1) {
          index_1("1.88460,11.96460,92.60460");
          values("503.61000,522.40000,589.59000");
        }
      }
    }
  }
}

library (block_typ) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("1.620");
        }
        cell_fall(scalar) {
          values("1.620");
        }
      }
    }
  }
}

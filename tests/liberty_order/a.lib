library(small) {
  cell(small) {
    pin("clk") {
      direction : input;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.2416;
      timing() {
        related_pin : "host_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.05448");
        }
      }
      timing() {
        related_pin : "adc_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.45445");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.12826");
        }
      }
    }
  }
}

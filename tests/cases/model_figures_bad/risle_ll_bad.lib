/* A bad timing model for make model-figures-fails: the PHY outputs have no arcs, dbg_probe falls in no group,
   host_rx_valid holds an internal_power group and reg_ack a falling_edge arc, which the script does not read.
   The fast model given beside it (missing.lib) does not exist. */
library (risle_ll_bad) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("1,50");
  }
  cell ("risle_ll") {
    area : 100.0;
    pin("clk_link") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk_link";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("800");
        }
      }
    }
    pin("clk_host") {
      direction : input;
      clock : true;
    }
    pin("phy_rx_valid") {
      direction : input;
      timing() {
        related_pin : "clk_link";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("20,30", "10,20");
        }
      }
      timing() {
        related_pin : "clk_link";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("60,50", "70,60");
        }
      }
    }
    pin("phy_tx_valid") {
      direction : output;
    }
    pin("host_tx_valid") {
      direction : input;
      timing() {
        related_pin : "clk_host";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("20,30", "10,20");
        }
      }
    }
    pin("host_rx_valid") {
      direction : output;
      internal_power() {
        related_pin : "clk_host";
      }
      timing() {
        related_pin : "clk_host";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("400,450", "420,470");
        }
      }
    }
    pin("reg_req") {
      direction : input;
      timing() {
        related_pin : "clk_host";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("20,30", "10,20");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "clk_host";
        timing_type : falling_edge;
        cell_rise(delay_2x2) {
          values("400,450", "420,470");
        }
      }
    }
    pin("rst_link_n") {
      direction : input;
      timing() {
        related_pin : "clk_link";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("500,510", "490,500");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("dbg_probe") {
      direction : output;
    }
    bus("scan_out") {
      direction : output;
      pin("scan_out[0]") {
        direction : output;
      }
    }
  }
}

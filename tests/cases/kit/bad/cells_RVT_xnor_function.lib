/* made-up cells in the kit's Liberty layout */
library (cells_RVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (XNOR2x1_ASAP7_75t_R) {
    area : 0.17;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (B) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
            "10, 12", \
            "11, 13" \
          );
        }
      }
    }
  }
  cell (XOR2x2_ASAP7_75t_R) {
    area : 0.2;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * !B) + (!A * B)";
    }
  }
}

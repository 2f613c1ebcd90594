/* made-up cells in the kit's Liberty layout */
library (cells_SLVT_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.63);
  cell (DFFHQNx1_ASAP7_75t_SL) {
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
  cell (DHLx1_ASAP7_75t_SL) {
    area : 0.23;
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    latch (IQ,IQN) {
      enable : "CLK";
      data_in : "D";
    }
  }
  cell (ICGx1_ASAP7_75t_SL) {
    area : 0.26;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
       table : "L L L : - : L , \
                L H - : - : H , \
                H - - : - : N " ;
    }
    pin (CLK) {
      direction : input;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK * IQ";
    }
  }
  cell (XOR2xp5_ASAP7_75t_SL) {
    area : 0.11;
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
  cell (XOR2x2_ASAP7_75t_SL) {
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
  cell (INVx1_ASAP7_75t_SL) {
area : 0.04
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
}

/* Scan flops with the scan enable inverted */
library (scan_hold_off_swapped) {
  cell (SDFHx1_ASAP7_75t_L) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * SE) + (!D * !SI) + (!SE * !SI)";
    }
  }
  cell (SDFHx2_ASAP7_75t_SL) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
  cell (DLLx1_ASAP7_75t_L) {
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
      enable : "!CLK";
      data_in : "D";
    }
  }
}

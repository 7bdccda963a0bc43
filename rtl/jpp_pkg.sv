package jpp_pkg;

  // record store
  localparam int MACRO_DEPTH = 64;
  localparam int THIRD_BITS = 256;
  localparam int RECORD_BITS = 3 * THIRD_BITS;
  localparam int ENTRY_BITS = 9;
  localparam int COUNT_BITS = 10;

  // fields of one third
  localparam int POSITION_LSB = 0;
  localparam int VELOCITY_LSB = 64;
  localparam int ACCELERATION_LSB = 96;
  localparam int JERK_LSB = 128;
  localparam int SNAP_LSB = 160;
  localparam int CRACKLE_LSB = 192;
  localparam int EXTRA_LSB = 224;

  // predicted record
  localparam int PRED_BITS = 512;
  localparam int PRED_POSITION_LSB = 0;
  localparam int PRED_VELOCITY_LSB = 192;
  localparam int PRED_ACCELERATION_LSB = 288;
  localparam int PRED_MASS_LSB = 384;
  localparam int PRED_JERK_LSB = 416;

  // internal floating-point exponent
  localparam int EXPONENT_BITS = 12;

  // step coefficients c1 to c5, each {zero, sign, exponent, mantissa}
  localparam int C1_BITS = 2 + EXPONENT_BITS + 32;
  localparam int C2_BITS = 2 + EXPONENT_BITS + 28;
  localparam int C3_BITS = 2 + EXPONENT_BITS + 24;
  localparam int C4_BITS = 2 + EXPONENT_BITS + 20;
  localparam int C5_BITS = 2 + EXPONENT_BITS + 16;
  localparam int C1_LSB = 0;
  localparam int C2_LSB = C1_LSB + C1_BITS;
  localparam int C3_LSB = C2_LSB + C2_BITS;
  localparam int C4_LSB = C3_LSB + C3_BITS;
  localparam int C5_LSB = C4_LSB + C4_BITS;
  localparam int COEFFICIENT_BITS = C5_LSB + C5_BITS;

  // clock gates, one bit each in the gate enable register: the datapath's
  // gates, then the macro clock gating of the record store, the last bit
  localparam int GATE_STORE = 0;
  localparam int GATE_REFILL = 1;
  localparam int GATE_STEP = 2;
  localparam int GATE_LANE = 3;
  localparam int GATE_OUTPUT = 4;
  localparam int GATE_MACRO = 5;
  localparam int GATE_COUNT = 6;

  // identification word: ID[15:13] the layout generation (0 for every
  // release 1.x layout, 1 for release 2.0, 2 for release 2.1), ID[12] the
  // revision, ID[11:10] the register level
  localparam logic [2:0] LAYOUT_GENERATION = 3'd2;
  localparam logic [1:0] REGISTER_LEVEL = 2'd2;

  // request handshake to first pred_valid, in core cycles
  localparam int LATENCY = 26;

endpackage

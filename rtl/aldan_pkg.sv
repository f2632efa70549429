package aldan_pkg;

  // equalizer size, set after the first synthesis
  localparam int EQ_TAPS = 7;

  // where the turn-start pair sits, in cycles after rev_sync is registered
  localparam int TURN_AT_COMBINER = 9;
  localparam int TURN_AT_NOTCH = 11;
  localparam int TURN_AT_EQ = 12;
  localparam int TURN_AT_GAIN = 17;
  localparam int TURN_AT_DAC = 20;

  localparam logic [31:0] BLOCK_ID = 32'h414C_4402;

endpackage

package lrj_pkg;

  // clustering size
  localparam int K = 13;
  localparam int STEP_CYCLES = 16;
  localparam int PAIRS = K * (K - 1) / 2;
  localparam int CANDIDATES = K + PAIRS;

  // distance format
  localparam int EXP_BIAS = 36;
  localparam logic [15:0] DIST_MAX = 16'hFFFE;
  localparam logic [15:0] DIST_MASKED = 16'hFFFF;

  // event framing
  localparam int WORDS_PER_STREAM = 48;
  localparam int EVENT_SPACING = 405;
  localparam int PAIR_WINDOW = 200;

  // control words
  localparam logic [3:0] SECTOR_CONTROL = 4'd15;
  localparam logic [3:0] CONTROL_HEADER = 4'd1;
  localparam logic [3:0] CONTROL_TRAILER = 4'd2;

endpackage

package lrj_pkg;

  // clustering size
  localparam int K = 12;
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

  // tile sizes
  localparam int ROW_BITS = $clog2(K);
  localparam int POSITION_BITS = $clog2(CANDIDATES);
  localparam int FILL_CYCLES = K + 5;
  localparam int JET_PLACES = 4;

  // cluster fields, in the order of the jet word
  typedef struct packed {
    logic [4:0] count;
    logic [3:0] sector;
    logic [9:0] phi;
    logic [9:0] eta;
    logic [15:0] pt;
  } cluster_t;

  // working-array row
  typedef struct packed {
    cluster_t cluster;
    logic [15:0] weight;
  } row_t;

  // capture entry
  typedef struct packed {
    logic [3:0] sector;
    logic [9:0] phi;
    logic [9:0] eta;
    logic [15:0] pt;
    logic [15:0] weight;
  } entry_t;

  // reciprocal table entry R(g)
  function automatic logic [11:0] recip_entry(input int g);
    return 12'((32'h000F_FFFF) / (256 + g));
  endfunction

  // weight table entry, the distance code of 2^34 / (64 + f)^2
  function automatic logic [15:0] weight_entry(input int f);
    longint base;
    longint quotient;
    int msb;
    logic [5:0] exponent;
    logic [9:0] mantissa;
    base = longint'(f) + 64'd64;
    quotient = (64'd1 << 34) / (base * base);
    msb = 0;
    for (int b = 0; b < 23; b++) begin
      if (quotient[b]) begin
        msb = b;
      end
    end
    exponent = 6'(msb + EXP_BIAS);
    mantissa = 10'(quotient >> (msb - 10));
    return {exponent, mantissa};
  endfunction

  // row and column of a candidate, beams first and then pairs in row-major order
  function automatic int candidate_row(input int number);
    int remaining;
    int row;
    if (number < K) begin
      return number;
    end
    remaining = number - K;
    row = 0;
    while (row < K - 1 && remaining >= K - 1 - row) begin
      remaining = remaining - (K - 1 - row);
      row = row + 1;
    end
    return row;
  endfunction

  function automatic int candidate_column(input int number);
    int remaining;
    int row;
    if (number < K) begin
      return number;
    end
    remaining = number - K;
    row = 0;
    while (row < K - 1 && remaining >= K - 1 - row) begin
      remaining = remaining - (K - 1 - row);
      row = row + 1;
    end
    return row + 1 + remaining;
  endfunction

  // index of the leading one, 0 for a zero input
  function automatic logic [4:0] leading_one(input logic [20:0] value);
    logic [4:0] index;
    index = '0;
    for (int b = 0; b < 21; b++) begin
      if (value[b]) begin
        index = 5'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] leading_one_pt(input logic [15:0] value);
    logic [3:0] index;
    index = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  // sum of two squares, each cross term a_i a_j entering once at twice its weight
  function automatic logic [20:0] sum_of_squares(input logic [9:0] a, input logic [9:0] b);
    logic [20:0] total;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      total = total + (21'(a[i]) << (2 * i)) + (21'(b[i]) << (2 * i));
      for (int j = i + 1; j < 10; j++) begin
        total = total + (21'(a[i] & a[j]) << (i + j + 1)) + (21'(b[i] & b[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

endpackage

`timescale 1ns / 1ps

module lrj_top_tb;

  import lrj_model_pkg::*;

  localparam int K = lrj_pkg::K;
  localparam int N_WORDS = lrj_pkg::WORDS_PER_STREAM;
  localparam int T_EVENT = lrj_pkg::EVENT_SPACING;
  localparam int T_PAIR = lrj_pkg::PAIR_WINDOW;
  localparam int LATENCY_LIMIT = 450;

  // rst_n reaches the output register through two registers, so words of the cut event may
  // still leave in the cycles of the first two edges that sample rst_n low, and jet_valid is
  // low from the third (interface, section Resets).
  localparam int RESET_GRACE = 2;

  // outputs are judged only after the first reset has reached every tile
  localparam int STARTUP_CYCLES = 20;

  localparam real HCLK_HALF = 2.5;
  localparam real HCLK_PHASE = 1.7;

  // the status snapshot has no stated crossing time, so a read may return any value
  // that the counter held during the last 80 ns.
  localparam real SNAPSHOT_WINDOW = 80.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_R2 = 12'h008;
  localparam logic [11:0] ADDR_BAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h014;
  localparam logic [11:0] ADDR_ABORTED = 12'h018;
  localparam logic [11:0] ADDR_DROPPED = 12'h01C;
  localparam logic [11:0] ADDR_CLEARED = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4C52_4A31;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0050;
  localparam logic [31:0] R2_RESET = 32'h0000_CD2C;
  localparam logic [31:0] BAND_RESET = 32'h0000_0078;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int NO_CASE = 0;
  localparam int CASE_DR1 = 1;
  localparam int CASE_DR2 = 2;
  localparam int CASE_DR3 = 3;
  localparam int CASE_DR4 = 4;
  localparam int CASE_DR5 = 5;
  localparam int CASE_DR12 = 12;
  localparam int CASE_EMPTY = 20;
  localparam int CASE_SINGLE = 21;
  localparam int CASE_DENSE = 22;
  localparam int CASE_CROWDED = 23;
  localparam int CASE_BOUNDARY = 24;
  localparam int CASE_THRESHOLD_LOW = 25;
  localparam int CASE_THRESHOLD_HIGH = 26;

  localparam int CASE_RADIUS = 27;
  localparam int CASE_FINALIZED_NEIGHBOUR = 28;
  localparam int CASE_EQUAL_PAIRS = 29;
  localparam int CASE_FIFTH_OWNED = 30;
  localparam int CASE_BAND_REPLACED = 31;

  // pt of rows 0 and 1 in the fifth-owned-jet case, one pair per sector. Row 1 is one unit
  // harder, so the two weight codes differ by less than bit 7 of the row 0 code, and the order
  // in which the two jets are found turns on that bit.
  localparam int FIFTH_PT[12] = '{81, 82, 83, 84, 85, 91, 92, 93, 97, 98, 99, 100};

  // soft constituents that fill a tile's buffer away from the hard ones and from each other,
  // enough for K up to 16
  localparam int FILLER_SPOTS[16][2] = '{
    '{-300, -50}, '{-100, -50}, '{100, -50}, '{300, -50}, '{-300, 50}, '{-100, 50},
    '{100, 50}, '{300, 50}, '{-480, 0}, '{480, 0}, '{-480, -50}, '{480, -50},
    '{-480, 50}, '{480, 50}, '{-200, -50}, '{200, -50}
  };

  // R2 with its leading one at bits 0 to 20, a pair (eta, phi) at exactly that squared
  // distance and a pair whose distance code lies just below it
  localparam int RADIUS_CASES[21][5] = '{
    '{1, 1, 0, 0, 0},
    '{2, 1, 1, 1, 0},
    '{5, 2, 1, 2, 0},
    '{13, 3, 2, 3, 1},
    '{25, 5, 0, 4, 2},
    '{52, 6, 4, 7, 1},
    '{104, 10, 2, 10, 1},
    '{212, 14, 4, 12, 8},
    '{424, 18, 10, 15, 14},
    '{850, 29, 3, 28, 8},
    '{1700, 40, 10, 41, 4},
    '{3400, 58, 6, 45, 37},
    '{6800, 80, 20, 67, 48},
    '{13597, 94, 69, 115, 19},
    '{27197, 154, 59, 158, 47},
    '{54394, 213, 95, 233, 7},
    '{108778, 327, 43, 329, 21},
    '{217570, 459, 83, 466, 14},
    '{435173, 658, 47, 659, 21},
    '{870305, 932, 41, 932, 28},
    '{1054484, 1022, 100, 1022, 91}
  };

  // row words not written in the worst case's overflow: the copies beyond the FIFOs' room, and the left-out
  // event's header, copies and trailer in both rows
  localparam int WORST_CASE_DROPPED = 47;

  // lengths of the short core resets ahead of a trailer. The first is timed on the summaries waiting in the
  // tiles, the others on a jet reaching the output stage.
  localparam int SHORT_RESETS[5] = '{1, 1, 2, 3, 4};

  // words on each stream that take SLOTS_CLEARED and WORDS_DROPPED past 65535
  localparam int SATURATION_WORDS = 32840;

  localparam int THRESHOLD_LOW = 16'h5A5A;
  localparam int THRESHOLD_HIGH = 16'hA5A5;

  typedef struct {
    bit reset;
    bit valid0;
    bit last0;
    word_t data0;
    bit valid1;
    bit last1;
    word_t data1;
    int label;
  } beat_t;

  typedef struct {
    real begins;
    real settles;
    logic [31:0] value;
  } change_t;

  typedef struct {
    real at;
    logic [31:0] value;
  } sample_t;

  class outcome;
    jet_word_t jets[$];
    jet_word_t trailer;
    // the output FIFO entries of each row, as the model's output_stage takes them
    int entries0[$];
    int entries1[$];
  endclass

  class status_trace;
    sample_t samples[$];
  endclass

  class expected_event;
    int serial;
    logic [7:0] number;
    int closed_at;
    int label;
    int words_taken;
    int arrival[2];
    outcome options[$];
  endclass

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cons0_valid = 1'b0;
  logic cons0_last = 1'b0;
  logic [79:0] cons0_data = '0;
  logic cons1_valid = 1'b0;
  logic cons1_last = 1'b0;
  logic [79:0] cons1_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hscan_in = 1'b0;
  wire hready;
  wire jet_valid;
  wire jet_last;
  wire [63:0] jet_data;
  wire [15:0] scan_out;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire hscan_out;

  assign hready = hreadyout;

  lrj_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cons0_valid(cons0_valid),
    .cons0_last(cons0_last),
    .cons0_data(cons0_data),
    .cons1_valid(cons1_valid),
    .cons1_last(cons1_last),
    .cons1_data(cons1_data),
    .jet_valid(jet_valid),
    .jet_last(jet_last),
    .jet_data(jet_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .hscan_in(hscan_in),
    .hscan_out(hscan_out)
  );

  // clocks

  real period_ns = 1.111;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // a generator of the bench keeps the stimulus the same on every netlist, whatever
  // seed the simulator gives $urandom.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // errors

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 400) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // words

  function automatic logic [39:0] constituent(input int pt, input int eta, input int global_phi);
    int phi = ((global_phi % 1440) + 1440) % 1440;
    int sector = ((phi + 60) % 1440) / 120;
    int local_phi = phi - 120 * sector;
    if (local_phi >= 720)
      local_phi -= 1440;
    return {4'(sector), 10'(local_phi), 10'(eta), 16'(pt)};
  endfunction

  function automatic logic [39:0] local_slot(input int pt, input int eta, input int local_phi, input int sector);
    return {4'(sector), 10'(local_phi), 10'(eta), 16'(pt)};
  endfunction

  function automatic word_t two(input logic [39:0] slot0, input logic [39:0] slot1);
    return {slot1, slot0};
  endfunction

  function automatic logic [39:0] random_slot(input int sector_low, input int sector_high, input bit rare_sectors);
    int roll = pick(0, 99);
    int pt;
    int sector = pick(sector_low, sector_high);
    if (roll < 12)
      return 40'd0;
    if (rare_sectors && roll < 15)
      return local_slot(pick(0, 65535), pick(-512, 511), pick(-512, 511), pick(12, 15));
    if (rare_sectors && roll < 25)
      sector = pick(0, 11);
    roll = pick(0, 99);
    if (roll < 60)
      pt = pick(2, 120);
    else if (roll < 92)
      pt = pick(80, 700);
    else
      pt = pick(700, 6000);
    return local_slot(pt, pick(-480, 480), pick(-60, 59), sector);
  endfunction

  function automatic void random_words(input int count, input int sector_low, input int sector_high,
                                       input bit rare_sectors, output word_t words[$]);
    words = {};
    repeat (count)
      words.push_back(two(random_slot(sector_low, sector_high, rare_sectors),
                          random_slot(sector_low, sector_high, rare_sectors)));
  endfunction

  // every constituent is in a sector that both rows receive, in six eta clusters per
  // sector, so eight tiles own six jets each and every row FIFO fills.
  function automatic void dense_words(input int stream, input int variant, output word_t words[$]);
    int sectors[4];
    words = {};
    if (stream == 0)
      sectors = '{0, 1, 4, 5};
    else
      sectors = '{6, 7, 10, 11};
    for (int w = 0; w < N_WORDS; w++) begin
      logic [39:0] slots[2];
      for (int s = 0; s < 2; s++) begin
        int n = 2 * w + s;
        int m = n / 4;
        int eta = -400 + 160 * (m % 6) + 3 * (m / 6);
        int phi = -5 + (m * 7 + variant) % 11;
        int pt = 200 + 40 * ((m * 5 + variant) % 11);
        slots[s] = local_slot(pt, eta, phi, sectors[n % 4]);
      end
      words.push_back(two(slots[0], slots[1]));
    end
  endfunction

  // slot 0 is in a band sector, so every word is copied to both rows, and slot 1 is in
  // sector 2, 3, 8 or 9. Every tile holds four tight clusters of its own sector and finds
  // its four owned jets in its last steps.
  function automatic void crowded_words(input int stream, output word_t words[$]);
    int band_sectors[4];
    int inner_sectors[2];
    words = {};
    if (stream == 0) begin
      band_sectors = '{0, 1, 4, 5};
      inner_sectors = '{2, 3};
    end else begin
      band_sectors = '{6, 7, 10, 11};
      inner_sectors = '{8, 9};
    end
    for (int w = 0; w < N_WORDS; w++) begin
      int band_index = w / 4;
      int inner_index = w / 2;
      logic [39:0] band_slot = local_slot(150 + 25 * ((band_index * 7 + 1) % 13),
                                          -420 + 280 * (band_index % 4) + 2 * (band_index / 4),
                                          -4 + (band_index * 3) % 9, band_sectors[w % 4]);
      logic [39:0] inner_slot = local_slot(150 + 25 * ((inner_index * 7 + 4) % 13),
                                           -420 + 280 * (inner_index % 4) + 2 * (inner_index / 4),
                                           -4 + (inner_index * 3) % 9, inner_sectors[w % 2]);
      words.push_back(two(band_slot, inner_slot));
    end
  endfunction

  // constituents around a few jet axes, with soft ones scattered, exactly two slots per
  // word requested on each stream
  function automatic void jetty_words(input int words_wanted, input int axes, input bit rare_sectors,
                                      output word_t words0[$], output word_t words1[$]);
    logic [39:0] slots0[$];
    logic [39:0] slots1[$];
    repeat (axes) begin
      int axis_phi = pick(0, 1439);
      int axis_eta = pick(-420, 420);
      int spread = pick(5, 150);
      int count = pick(1, 8);
      for (int c = 0; c < count; c++) begin
        int eta = axis_eta + pick(-spread, spread);
        logic [39:0] slot;
        eta = eta > 511 ? 511 : eta < -512 ? -512 : eta;
        slot = constituent(c == 0 ? pick(100, 3000) : pick(4, 400), eta, axis_phi + pick(-spread, spread));
        if (slot[39:36] < 4'd6)
          slots0.push_back(slot);
        else
          slots1.push_back(slot);
      end
    end
    stream_words(0, slots0, words_wanted, rare_sectors, words0);
    stream_words(1, slots1, words_wanted, rare_sectors, words1);
  endfunction

  // pads with soft constituents or cuts to the word count, then shuffles
  function automatic void stream_words(input int stream, input logic [39:0] slots[$], input int words_wanted,
                                       input bit rare_sectors, output word_t words[$]);
    logic [39:0] mixed[$];
    while (slots.size() < 2 * words_wanted)
      slots.push_back(pick(0, 5) == 0 ? 40'd0 : local_slot(pick(1, 60), pick(-500, 500), pick(-60, 59),
                                                           6 * stream + pick(0, 5)));
    while (slots.size() > 2 * words_wanted)
      void'(slots.pop_back());
    while (slots.size() > 0) begin
      int index = pick(0, slots.size() - 1);
      logic [39:0] slot = slots[index];
      slots.delete(index);
      if (rare_sectors && pick(0, 24) == 0)
        slot = local_slot(pick(0, 65535), pick(-512, 511), pick(-512, 511), pick(12, 15));
      mixed.push_back(slot);
    end
    words = {};
    for (int w = 0; w < words_wanted; w++)
      words.push_back(two(mixed[2 * w], mixed[2 * w + 1]));
  endfunction

  // pairs of pt 1 in every sector of a stream, alternately at the radius and one distance code
  // inside it. a weight of 1.0 keeps every product exact.
  function automatic void boundary_words(input int stream, input int tie_eta, input int tie_phi, input int near_eta,
                                         input int near_phi, input bit grouped, output word_t words[$]);
    logic [39:0] firsts[$];
    logic [39:0] seconds[$];
    logic [39:0] slots[$];
    for (int sector = 6 * stream; sector < 6 * stream + 6; sector++)
      for (int pair = 0; pair < 4; pair++) begin
        int eta = -500 + 243 * pair;
        int deta = pair % 2 == 0 ? tie_eta : near_eta;
        int dphi = pair % 2 == 0 ? tie_phi : near_phi;
        firsts.push_back(local_slot(1, eta, -dphi / 2, sector));
        seconds.push_back(local_slot(1, eta + deta, dphi - dphi / 2, sector));
      end
    if (grouped)
      slots = {firsts, seconds};
    else
      foreach (firsts[i])
        slots = {slots, firsts[i], seconds[i]};
    words = {};
    for (int w = 0; w < slots.size() / 2; w++)
      words.push_back(two(slots[2 * w], slots[2 * w + 1]));
  endfunction

  // four isolated constituents per sector, at the threshold and one above it
  function automatic void threshold_words(input int stream, input int threshold, output word_t words[$]);
    words = {};
    for (int sector = 6 * stream; sector < 6 * stream + 6; sector++)
      words = {words, two(local_slot(threshold, -450, 0, sector), local_slot(threshold + 1, -150, 0, sector)),
               two(local_slot(threshold, 150, 0, sector), local_slot(threshold + 1, 450, 0, sector))};
  endfunction

  function automatic void pack_words(input logic [39:0] slots[$], output word_t words[$]);
    if (slots.size() % 2 == 1)
      slots.push_back(40'd0);
    words = {};
    for (int w = 0; w < slots.size() / 2; w++)
      words.push_back(two(slots[2 * w], slots[2 * w + 1]));
  endfunction

  // the same count of constituents in every sector, pt 100 to 5000 at random eta and local phi
  function automatic void scattered_words(input int per_sector, output word_t words0[$], output word_t words1[$]);
    logic [39:0] slots0[$];
    logic [39:0] slots1[$];
    for (int sector = 0; sector < 12; sector++)
      for (int n = 0; n < per_sector; n++) begin
        logic [39:0] slot = local_slot(pick(100, 5000), pick(-480, 480), pick(-60, 59), sector);
        if (sector < 6)
          slots0.push_back(slot);
        else
          slots1.push_back(slot);
      end
    pack_words(slots0, words0);
    pack_words(slots1, words1);
  endfunction

  function automatic logic [39:0] filler(input int sector, input int index);
    return local_slot(6, FILLER_SPOTS[index][0], FILLER_SPOTS[index][1], sector);
  endfunction

  // rows of one tile for the cases that run with band 0, in arrival order. Each case fills
  // all K rows, so the row numbers below are those of the working array.
  function automatic void tile_rows(input int label, input int sector, output logic [39:0] rows[$]);
    int fillers = 0;
    rows = {};
    case (label)
      // rows 0 and 1 are the hardest and go first. Row 2 is finalized next, and row 3 sits at
      // twice R2 from it with a quarter of its pt, so their pair distance stays below the beam
      // distance of row 3 after row 2 has gone.
      CASE_FINALIZED_NEIGHBOUR:
        rows = {local_slot(1000, -400, 0, sector), local_slot(800, 400, 0, sector),
                local_slot(480, 0, 0, sector), local_slot(120, 40, 40, sector)};

      // rows 8 and 9 lie at the same squared distance from row 4, one in phi and one in eta,
      // so pairs (4, 8) and (4, 9) tie and the order of the two merges sets the jet axis.
      // The two orders end one unit apart in eta. The tied code has bit 4 clear, so a pair
      // register that reads a few codes high loses the tie.
      CASE_EQUAL_PAIRS: begin
        while (rows.size() < 4)
          rows.push_back(filler(sector, fillers++));
        rows.push_back(local_slot(400, 0, 0, sector));
        while (rows.size() < 8)
          rows.push_back(filler(sector, fillers++));
        rows.push_back(local_slot(160, 0, 7, sector));
        rows.push_back(local_slot(200, 7, 0, sector));
      end

      // five isolated owned jets, so the softest one is dropped
      CASE_FIFTH_OWNED:
        rows = {local_slot(FIFTH_PT[sector], -400, 0, sector), local_slot(FIFTH_PT[sector] + 1, -200, 0, sector),
                local_slot(400, 0, 0, sector), local_slot(360, 200, 0, sector), local_slot(320, 400, 0, sector)};

      default: ;
    endcase
    while (rows.size() < K)
      rows.push_back(filler(sector, fillers++));
  endfunction

  function automatic void every_sector_words(input int label, output word_t words0[$], output word_t words1[$]);
    logic [39:0] slots0[$];
    logic [39:0] slots1[$];
    for (int sector = 0; sector < 12; sector++) begin
      logic [39:0] rows[$];
      tile_rows(label, sector, rows);
      if (sector < 6)
        slots0 = {slots0, rows};
      else
        slots1 = {slots1, rows};
    end
    pack_words(slots0, words0);
    pack_words(slots1, words1);
  endfunction

  // centre tiles three sectors apart, each with four soft owned constituents and four hard
  // constituents in the two neighbouring sectors. A centre tile fills its places with band
  // jets, and then each owned jet replaces one of them.
  function automatic void replaced_band_words(input int first_centre, output word_t words0[$],
                                              output word_t words1[$]);
    logic [39:0] slots0[$];
    logic [39:0] slots1[$];
    for (int centre = first_centre; centre < 12; centre += 3) begin
      int east = (centre + 1) % 12;
      int west = (centre + 11) % 12;
      logic [39:0] slots[$];
      slots = {local_slot(800, -200, -50, east), local_slot(840, 200, -50, east),
               local_slot(880, -200, 50, west), local_slot(920, 200, 50, west)};
      for (int n = 0; n < 4; n++)
        slots.push_back(local_slot(120 + 10 * n, -300 + 200 * n, 0, centre));
      foreach (slots[i])
        if (slots[i][39:36] < 4'd6)
          slots0.push_back(slots[i]);
        else
          slots1.push_back(slots[i]);
    end
    pack_words(slots0, words0);
    pack_words(slots1, words1);
  endfunction

  // stimulus plan by clk cycle

  beat_t plan[int];
  bit idle_garbage = 1'b0;
  int planned_close = -100000;

  function automatic beat_t quiet_beat();
    beat_t beat;
    beat.reset = 1'b0;
    beat.valid0 = 1'b0;
    beat.last0 = 1'b0;
    beat.data0 = '0;
    beat.valid1 = 1'b0;
    beat.last1 = 1'b0;
    beat.data1 = '0;
    beat.label = NO_CASE;
    return beat;
  endfunction

  function automatic beat_t beat_at(input int at);
    if (at <= cycle + 1)
      fail($sformatf("stimulus planned for cycle %0d, which has passed", at));
    return plan.exists(at) ? plan[at] : quiet_beat();
  endfunction

  function automatic void plan_word(input int at, input int stream, input word_t data, input bit last,
                                    input int label);
    beat_t beat = beat_at(at);
    if (stream == 0) begin
      beat.valid0 = 1'b1;
      beat.last0 = last;
      beat.data0 = data;
    end else begin
      beat.valid1 = 1'b1;
      beat.last1 = last;
      beat.data1 = data;
    end
    if (label != NO_CASE)
      beat.label = label;
    plan[at] = beat;
  endfunction

  function automatic void plan_reset(input int at, input int length);
    for (int c = at; c < at + length; c++) begin
      beat_t beat = beat_at(c);
      beat.reset = 1'b1;
      plan[c] = beat;
    end
  endfunction

  // part starting at a cycle
  function automatic int plan_part(input int stream, input int at, input word_t words[$], input bit with_last,
                                   input int gap_percent, input int label);
    int t = at;
    foreach (words[i]) begin
      if (i > 0) begin
        t++;
        while (gap_percent > 0 && pick(0, 99) < gap_percent)
          t++;
      end
      plan_word(t, stream, words[i], with_last && i == words.size() - 1, i == 0 ? label : NO_CASE);
    end
    return t;
  endfunction

  // part ending at a cycle
  function automatic int plan_part_ending(input int stream, input int last_at, input word_t words[$],
                                          input int gap_percent, input int label);
    int at[$];
    int t = last_at;
    for (int i = words.size() - 1; i >= 0; i--) begin
      at.push_front(t);
      t--;
      while (gap_percent > 0 && pick(0, 99) < gap_percent)
        t--;
    end
    foreach (words[i])
      plan_word(at[i], stream, words[i], i == words.size() - 1, i == 0 ? label : NO_CASE);
    return at[0];
  endfunction

  // skew is the cycle of the last word of stream 1 minus that of stream 0
  function automatic int plan_event(input word_t words0[$], input word_t words1[$], input int close_at,
                                    input int skew, input int gap_percent, input int label);
    int last0 = close_at - (skew > 0 ? skew : 0);
    int last1 = close_at + (skew < 0 ? skew : 0);
    int first0 = plan_part_ending(0, last0, words0, gap_percent, label);
    int first1 = plan_part_ending(1, last1, words1, gap_percent, label);
    int opens = first0 < first1 ? first0 : first1;
    if (opens <= planned_close)
      fail($sformatf("event closing at %0d opens before the previous one closed at %0d", close_at, planned_close));
    planned_close = close_at;
    return opens;
  endfunction

  // bench copy of the sequencer

  event cycle_done;

  bit core_in_reset = 1'b0;
  bit core_checks_on = 1'b0;
  int reset_started = 0;
  int cut_events = 0;
  int words_after_reset = 0;
  int last_word_after_reset = 0;

  bit event_open = 1'b0;
  int open_label;
  int open_serial;
  logic [7:0] open_number;
  real open_time;
  logic [7:0] next_number = 8'd0;
  int serial_count = 0;
  bit part_ended[2];
  int ended_at[2];
  int part_words[2];
  in_word_t part0[$];
  in_word_t part1[$];
  bit have_accepted = 1'b0;
  int accepted_at = 0;

  int count_accepted = 0;
  int count_aborted = 0;
  int count_dropped = 0;
  int count_cleared = 0;
  logic [4:0] flags = '0;

  expected_event pending[$];
  int latency_worst = 0;
  int trailer_at[int];
  int events_checked = 0;

  // the model's timing of the row FIFOs and of the output stage
  framer_timing framer = new;
  bit output_turn = 1'b0;
  int output_free = 0;
  int trailers_timed = 0;
  int events_left_out = 0;

  function automatic void sequencer_reset();
    framer.reset();
    output_turn = 1'b0;
    output_free = 0;
    event_open = 1'b0;
    next_number = 8'd0;
    have_accepted = 1'b0;
    count_accepted = 0;
    count_aborted = 0;
    count_dropped = 0;
    count_cleared = 0;
    flags = '0;
  endfunction

  function automatic void open_event(input int label);
    event_open = 1'b1;
    open_label = label;
    open_number = next_number;
    next_number++;
    open_time = $realtime;
    serial_count++;
    open_serial = serial_count;
    part_ended = '{1'b0, 1'b0};
    part_words = '{0, 0};
    part0 = {};
    part1 = {};
  endfunction

  function automatic void drop_word();
    count_dropped++;
    flags[2] = 1'b1;
  endfunction

  function automatic void take_word(input int stream, input bit last, input word_t data, input int label,
                                   inout bit opened, output bit sent);
    int cleared = int'(data[39:36] >= 4'd12) + int'(data[79:76] >= 4'd12);
    sent = 1'b0;
    if (!event_open) begin
      open_event(label);
      opened = 1'b1;
    end
    count_cleared += cleared;
    if (cleared > 0)
      flags[4] = 1'b1;
    if (part_ended[stream]) begin
      drop_word();
      return;
    end
    if (part_words[stream] < N_WORDS) begin
      in_word_t word;
      word.cycle = cycle;
      word.data = data;
      word.last = last;
      if (stream == 0)
        part0.push_back(word);
      else
        part1.push_back(word);
      sent = 1'b1;
    end else begin
      drop_word();
    end
    part_words[stream]++;
    if (last) begin
      part_ended[stream] = 1'b1;
      ended_at[stream] = cycle;
    end
  endfunction

  // gives 1 when the event is accepted
  function automatic bit close_event();
    event_open = 1'b0;
    if (have_accepted && cycle - accepted_at < T_EVENT) begin
      count_aborted++;
      flags[0] = 1'b1;
      $display("cycle %0d: event %0d (serial %0d) closes early, %0d cycles after the last accepted one",
               cycle, open_number, open_serial, cycle - accepted_at);
      return 1'b0;
    end
    count_accepted++;
    have_accepted = 1'b1;
    accepted_at = cycle;
    return 1'b1;
  endfunction

  // The words of this cycle, then the close: a normal one, or an abort T_PAIR cycles after the first last
  // word, whose cycle's words still belong to the event. The row words that follow from this cycle are written
  // in the next one.
  function automatic void sequencer_step();
    bit opened = 1'b0;
    bit sent0 = 1'b0;
    bit sent1 = 1'b0;
    bit closed = 1'b0;
    bit accepted = 1'b0;
    int arrival[2];
    int fifo_dropped;
    if (cons0_valid)
      take_word(0, cons0_last, cons0_data, driven.label, opened, sent0);
    if (cons1_valid)
      take_word(1, cons1_last, cons1_data, driven.label, opened, sent1);
    if (event_open && part_ended[0] && part_ended[1]) begin
      closed = 1'b1;
      accepted = close_event();
    end else if (event_open && part_ended[0] != part_ended[1]) begin
      int first = part_ended[0] ? ended_at[0] : ended_at[1];
      if (cycle - first >= T_PAIR) begin
        event_open = 1'b0;
        closed = 1'b1;
        count_aborted++;
        flags[1] = 1'b1;
        $display("cycle %0d: event %0d (serial %0d) aborted as unpaired", cycle, open_number, open_serial);
      end
    end
    framer.write_cycle(cycle + 1, opened, sent0, cons0_data, sent1, cons1_data, closed, arrival, fifo_dropped);
    if (fifo_dropped > 0) begin
      count_dropped += fifo_dropped;
      flags[3] = 1'b1;
    end
    if (accepted && arrival[0] < 0) begin
      // the header found a row FIFO above its room, so the event was left out of both rows
      events_left_out++;
      $display("cycle %0d: event %0d (serial %0d) left out at a full row FIFO", cycle, open_number, open_serial);
    end else if (accepted) begin
      expect_output(arrival);
    end
  endfunction

  // configuration seen by the core

  change_t threshold_changes[$];
  change_t r2_changes[$];
  change_t band_changes[$];

  function automatic real settle_time();
    // allows three copies queued behind one another, each taking 4 hclk and 3 clk cycles
    return 3.0 * (8.0 * HCLK_HALF + 3.0 * period_ns);
  endfunction

  function automatic void add_change(input int field, input real begins, input real settles, input logic [31:0] value);
    change_t change;
    change.begins = begins;
    change.settles = settles;
    change.value = value;
    case (field)
      0: threshold_changes.push_back(change);
      1: r2_changes.push_back(change);
      default: band_changes.push_back(change);
    endcase
  endfunction

  function automatic void field_values(input change_t changes[$], input logic [31:0] base, input real at,
                                       output logic [31:0] values[$]);
    logic [31:0] settled = base;
    logic [31:0] maybe[$];
    foreach (changes[i]) begin
      if (changes[i].settles <= at) begin
        settled = changes[i].value;
        maybe = {};
      end else if (changes[i].begins <= at) begin
        maybe.push_back(changes[i].value);
      end
    end
    values = {settled};
    foreach (maybe[i]) begin
      bit known = 1'b0;
      foreach (values[j])
        if (values[j] == maybe[i])
          known = 1'b1;
      if (!known)
        values.push_back(maybe[i]);
    end
  endfunction

  function automatic void config_options(input real at, output config_t options[$]);
    logic [31:0] thresholds[$];
    logic [31:0] radii[$];
    logic [31:0] bands[$];
    field_values(threshold_changes, THRESHOLD_RESET, at, thresholds);
    field_values(r2_changes, R2_RESET, at, radii);
    field_values(band_changes, BAND_RESET, at, bands);
    options = {};
    foreach (thresholds[a])
      foreach (radii[b])
        foreach (bands[c]) begin
          config_t option;
          option.threshold = thresholds[a][15:0];
          option.r2 = radii[b][20:0];
          option.band = bands[c][7:0];
          options.push_back(option);
        end
  endfunction

  // expected output

  function automatic bit same_outcome(input outcome a, input outcome b);
    if (a.trailer != b.trailer || a.jets.size() != b.jets.size() || a.entries0 != b.entries0 ||
        a.entries1 != b.entries1)
      return 1'b0;
    foreach (a.jets[i])
      if (a.jets[i] != b.jets[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int jets_with(input outcome result, input int pt, input int sector);
    int count = 0;
    foreach (result.jets[i])
      if (int'(result.jets[i][15:0]) == pt && (sector < 0 || int'(result.jets[i][40:37]) == sector))
        count++;
    return count;
  endfunction

  function automatic void require(input bit condition, input string message);
    if (!condition)
      fail({"model outcome: ", message});
  endfunction

  // known answers of the review cases
  function automatic void check_case(input int label, input outcome result);
    case (label)
      CASE_DR1: begin
        require(jets_with(result, 200, 1) == 1, "DR-1 needs the 50 GeV jet of sector 1 exactly once");
        require(jets_with(result, 800, -1) == 4, "DR-1 needs the four 200 GeV jets once each");
      end
      CASE_DR2: begin
        require(jets_with(result, 200, -1) == 1, "DR-2 needs one 50 GeV jet");
        require(jets_with(result, 100, -1) == 0, "DR-2 needs the pair merged");
      end
      CASE_DR3: begin
        require(result.jets.size() == 1, "DR-3 needs exactly one jet");
        require(jets_with(result, 480, 6) == 1, "DR-3 needs one 120 GeV jet owned by sector 6");
      end
      CASE_DR4: begin
        require(jets_with(result, 200, 1) == 1, "DR-4 needs J exactly once");
        require(jets_with(result, 1640, 11) == 1, "DR-4 needs E and D as one jet of sector 11");
      end
      CASE_DR5: begin
        require(jets_with(result, 400, 2) == 1, "DR-5 needs the 100 GeV jet of sector 2 once");
        require(result.trailer[23:16] != 8'd0, "DR-5 needs the eviction counted");
      end
      CASE_DR12: begin
        require(jets_with(result, 65535, 3) == 1, "DR-12 needs one saturated jet");
        foreach (result.jets[i])
          if (result.jets[i][15:0] == 16'hFFFF)
            require(result.jets[i][25:16] == 10'd300, "DR-12 needs eta 300 kept");
      end
      CASE_EMPTY:
        require(result.jets.size() == 0 && result.trailer[15:8] == 8'd0, "an empty event has no jets");
      CASE_SINGLE:
        require(result.jets.size() == 1 && jets_with(result, 400, 5) == 1, "one constituent gives one jet");
      CASE_DENSE:
        require(result.jets.size() >= 24, "the dense event needs at least 24 jets");
      CASE_BOUNDARY: begin
        require(jets_with(result, 2, -1) == 24 && jets_with(result, 1, -1) == 24,
                "the boundary event needs two merged and two single jets per tile");
        require(result.trailer[31:24] == 8'd24, "the boundary event needs two jets dropped per tile");
      end
      CASE_RADIUS:
        require(jets_with(result, 1, -1) == 12 && jets_with(result, 2, -1) == 6,
                "a pair at the radius stays apart and a pair inside it merges");
      CASE_THRESHOLD_LOW:
        require(result.jets.size() == 24 && jets_with(result, THRESHOLD_LOW + 1, -1) == 24,
                "only pt above the threshold makes a jet");
      CASE_THRESHOLD_HIGH:
        require(result.jets.size() == 24 && jets_with(result, THRESHOLD_HIGH + 1, -1) == 24,
                "only pt above the threshold makes a jet");
      CASE_CROWDED:
        require(result.jets.size() == 48, "the crowded event needs four owned jets in every tile");
      CASE_FINALIZED_NEIGHBOUR:
        require(result.jets.size() == 48 && jets_with(result, 120, -1) == 12,
                "every tile needs its four constituents as four jets");
      CASE_EQUAL_PAIRS: begin
        require(result.jets.size() == 12 && jets_with(result, 760, -1) == 12,
                "every tile needs one jet of its three hard constituents");
        foreach (result.jets[i])
          require(result.jets[i][25:16] == 10'd1, "pair (4, 8) wins the tie, which leaves the jet at eta 1");
      end
      CASE_FIFTH_OWNED: begin
        require(result.jets.size() == 48 && result.trailer[31:24] == 8'd12,
                "every tile needs four owned jets sent and one dropped");
        foreach (FIFTH_PT[sector])
          require(jets_with(result, FIFTH_PT[sector], sector) == 0 && jets_with(result, FIFTH_PT[sector] + 1, sector) == 1,
                  "the softest owned jet is the one dropped");
      end
      CASE_BAND_REPLACED:
        for (int pt = 120; pt < 160; pt += 10)
          require(jets_with(result, pt, -1) == 4, "every soft owned jet of a centre tile needs to be sent");
      default: ;
    endcase
  endfunction

  function automatic void expect_output(input int arrival[2]);
    config_t options[$];
    expected_event entry = new;
    config_options(open_time, options);
    entry.serial = open_serial;
    entry.number = open_number;
    entry.closed_at = cycle;
    entry.label = open_label;
    entry.words_taken = 0;
    entry.arrival = arrival;
    foreach (options[i]) begin
      outcome result = new;
      jet_word_t jets[$];
      jet_word_t trailer;
      int entries0[$];
      int entries1[$];
      bit known = 1'b0;
      top_event_timed(part0, part1, options[i], open_number, arrival[0], arrival[1], jets, trailer, entries0,
                      entries1);
      result.jets = jets;
      result.trailer = trailer;
      result.entries0 = entries0;
      result.entries1 = entries1;
      check_case(open_label, result);
      foreach (entry.options[j])
        if (same_outcome(entry.options[j], result))
          known = 1'b1;
      if (!known)
        entry.options.push_back(result);
    end
    $display("cycle %0d: event %0d (serial %0d) accepted, %0d+%0d words, %0d jets expected%s", cycle,
             open_number, open_serial, part0.size(), part1.size(), entry.options[0].jets.size(),
             entry.options.size() > 1 ? $sformatf(" (%0d configurations possible)", entry.options.size()) : "");
    pending.push_back(entry);
  endfunction

  function automatic string describe(input jet_word_t word, input bit last);
    if (last)
      return $sformatf("trailer %h (event %0d, %0d jets, %0d dropped constituents, %0d dropped jets)", word,
                       word[7:0], word[15:8], word[23:16], word[31:24]);
    return $sformatf("jet %h (pt %0d, eta %0d, phi %0d, sector %0d, count %0d, event %0d)", word, word[15:0],
                     $signed(word[25:16]), word[36:26], word[40:37], word[45:41], word[53:46]);
  endfunction

  function automatic void finish_event(input expected_event head);
    int latency = cycle - head.closed_at;
    void'(pending.pop_front());
    if (cut_events > 0)
      cut_events--;
    trailer_at[head.serial] = cycle;
    events_checked++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("event %0d: %0d cycles from the last input word to the trailer, limit %0d", head.number,
                     latency, LATENCY_LIMIT));
    $display("cycle %0d: trailer of event %0d (serial %0d), latency %0d", cycle, head.number, head.serial, latency);
  endfunction

  function automatic void take_output();
    expected_event head;
    outcome kept[$];
    if (pending.size() == 0) begin
      fail({"unexpected output: ", describe(jet_data, jet_last)});
      return;
    end
    head = pending[0];
    if (cut_events > 0) begin
      words_after_reset++;
      last_word_after_reset = cycle - reset_started;
    end
    foreach (head.options[i]) begin
      outcome option = head.options[i];
      if (jet_last) begin
        if (option.jets.size() == 0 && option.trailer == jet_data)
          kept.push_back(option);
      end else begin
        int found = -1;
        foreach (option.jets[j])
          if (found < 0 && option.jets[j] == jet_data)
            found = j;
        if (found >= 0) begin
          option.jets.delete(found);
          kept.push_back(option);
        end
      end
    end
    if (kept.size() == 0) begin
      outcome first = head.options[0];
      fail($sformatf("event %0d (serial %0d): observed %s", head.number, head.serial, describe(jet_data, jet_last)));
      if (errors <= 40) begin
        foreach (first.jets[j])
          $display("  still expected %s", describe(first.jets[j], 1'b0));
        $display("  then %s", describe(first.trailer, 1'b1));
      end
      if (jet_last)
        finish_event(head);
      return;
    end
    head.options = kept;
    head.words_taken++;
    if (jet_last) begin
      check_trailer_cycle(head);
      finish_event(head);
    end
  endfunction

  // The trailer's cycle, from the model's output stage on the entries of each outcome still possible. An
  // event cut by a core reset is not timed.
  function automatic void check_trailer_cycle(input expected_event head);
    outcome timed[$];
    int expected_cycle = -1;
    bit turn_after = output_turn;
    if (cut_events > 0)
      return;
    foreach (head.options[i]) begin
      int trailer_cycle;
      bit turn;
      output_stage(head.options[i].entries0, head.options[i].entries1, output_turn, output_free, trailer_cycle,
                   turn);
      if (i == 0) begin
        expected_cycle = trailer_cycle;
        turn_after = turn;
      end
      if (trailer_cycle == cycle) begin
        if (timed.size() == 0)
          turn_after = turn;
        timed.push_back(head.options[i]);
      end
    end
    if (timed.size() == 0)
      fail($sformatf("event %0d (serial %0d): trailer in cycle %0d, the model gives cycle %0d", head.number,
                     head.serial, cycle, expected_cycle));
    else
      head.options = timed;
    trailers_timed++;
    output_turn = turn_after;
    output_free = cycle;
  endfunction

  // edge at which a core reset of the given length must be sampled to end as the middle jet of an event can
  // leave its row FIFO, so that the output stage holds jets of the cut event when the reset is over
  function automatic int reset_before_jet(input expected_event entry, input int length);
    outcome first = entry.options[0];
    int leaves[$];
    foreach (first.entries0[i])
      if (first.entries0[i] % 2 == 0)
        leaves.push_back(first.entries0[i] / 2);
    foreach (first.entries1[i])
      if (first.entries1[i] % 2 == 0)
        leaves.push_back(first.entries1[i] / 2);
    leaves.sort();
    return leaves[leaves.size() / 2] - length - 1;
  endfunction

  // edge at which a one-cycle core reset reaches the tiles of row 0 while their summaries wait for the jet stream
  function automatic int reset_at_summaries(input expected_event entry);
    return entry.arrival[0] + LAST_OFFER - 2;
  endfunction

  // status counted in the core

  // each history is held in a class because an unpacked array of queues loses
  // entries in this Verilator.
  status_trace status_history[5];
  real snapshot_empty_until = 0.0;

  initial
    foreach (status_history[i])
      status_history[i] = new;

  function automatic logic [31:0] saturated(input int count);
    return count > 65535 ? 32'd65535 : 32'(count);
  endfunction

  function automatic void record_status();
    logic [31:0] now_values[5];
    now_values[0] = {27'd0, flags};
    now_values[1] = saturated(count_accepted);
    now_values[2] = saturated(count_aborted);
    now_values[3] = saturated(count_dropped);
    now_values[4] = saturated(count_cleared);
    for (int i = 0; i < 5; i++) begin
      status_trace trace = status_history[i];
      int size = trace.samples.size();
      if (size == 0 || trace.samples[size - 1].value != now_values[i]) begin
        sample_t sample;
        sample.at = $realtime;
        sample.value = now_values[i];
        trace.samples.push_back(sample);
        while (trace.samples.size() > 2 && trace.samples[1].at < $realtime - 4.0 * SNAPSHOT_WINDOW)
          void'(trace.samples.pop_front());
      end
    end
  endfunction

  function automatic void status_values(input int index, input real at, output logic [31:0] values[$]);
    status_trace trace = status_history[index];
    int size = trace.samples.size();
    values = {};
    for (int i = 0; i < size; i++) begin
      real ends = i + 1 < size ? trace.samples[i + 1].at : 1.0e30;
      if (trace.samples[i].at <= at && ends > at - SNAPSHOT_WINDOW)
        values.push_back(trace.samples[i].value);
    end
    if (at < snapshot_empty_until)
      values.push_back(32'd0);
  endfunction

  // sample, model and drive on clk

  beat_t driven;

  initial
    driven = quiet_beat();

  always @(posedge clk) begin
    beat_t next;
    cycle = cycle + 1;

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_started = cycle;
        cut_events = pending.size();
        words_after_reset = 0;
      end
      sequencer_reset();
      if (cycle - reset_started >= STARTUP_CYCLES)
        core_checks_on = 1'b1;
    end else begin
      core_in_reset = 1'b0;
      sequencer_step();
    end
    if ((cut_events > 0 || words_after_reset > 0) && cycle - reset_started == RESET_GRACE) begin
      $display("cycle %0d: %0d events cut by the core reset, %0d words after rst_n fell, the last %0d cycles after",
               cycle, cut_events, words_after_reset, last_word_after_reset);
      repeat (cut_events)
        void'(pending.pop_front());
      cut_events = 0;
    end
    record_status();

    next = quiet_beat();
    if (plan.exists(cycle + 1)) begin
      next = plan[cycle + 1];
      plan.delete(cycle + 1);
    end
    if (idle_garbage && !next.valid0) begin
      next.data0 = {next_random(), next_random(), next_random()};
      next.last0 = next_random() % 2;
    end
    if (idle_garbage && !next.valid1) begin
      next.data1 = {next_random(), next_random(), next_random()};
      next.last1 = next_random() % 2;
    end
    driven = next;
    rst_n <= !next.reset;
    cons0_valid <= next.valid0;
    cons0_last <= next.last0;
    cons0_data <= next.data0;
    cons1_valid <= next.valid1;
    cons1_last <= next.last1;
    cons1_data <= next.data1;
    -> cycle_done;
  end

  // output checks on the falling edge

  always @(negedge clk) begin
    // scan_out is not judged, because the gate-level runs use the stitched
    // netlist, in which it carries the chains; the scan shift simulation covers it
    if (core_checks_on) begin
      if (jet_valid === 1'b1)
        take_output();
      else if (jet_valid !== 1'b0 || jet_last !== 1'b0 || jet_data !== 64'd0)
        fail($sformatf("idle output not zero: valid %b last %b data %h", jet_valid, jet_last, jet_data));
    end
  end

  // bench copy of the register block

  logic [31:0] fabric_threshold = THRESHOLD_RESET;
  logic [31:0] fabric_r2 = R2_RESET;
  logic [31:0] fabric_band = BAND_RESET;
  bit fabric_in_reset = 1'b0;
  bit fabric_checks_on = 1'b0;
  int fabric_reset_edges = 0;
  bit read_phase = 1'b0;
  bit write_phase = 1'b0;
  logic [11:0] phase_address;
  logic [2:0] phase_size;
  logic [31:0] read_allowed[$];

  function automatic void register_values(input logic [11:0] address, output logic [31:0] values[$]);
    values = {};
    case (address[11:2])
      10'h000: values = {ID_VALUE};
      10'h001: values = {fabric_threshold};
      10'h002: values = {fabric_r2};
      10'h003: values = {fabric_band};
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008:
        status_values(int'(address[11:2]) - 4, $realtime, values);
      default: values = {32'd0};
    endcase
  endfunction

  function automatic int apply_write(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    real begins = $realtime - 6.0 * period_ns;
    real settles = $realtime + settle_time();
    if (size != 3'd2)
      return -1;
    case (address[11:2])
      10'h001: begin
        fabric_threshold = {16'd0, data[15:0]};
        add_change(0, begins, settles, fabric_threshold);
      end
      10'h002: begin
        fabric_r2 = {11'd0, data[20:0]};
        add_change(1, begins, settles, fabric_r2);
      end
      10'h003: begin
        fabric_band = data[7:0] > 8'd240 ? 32'd240 : {24'd0, data[7:0]};
        add_change(2, begins, settles, fabric_band);
      end
      default: return -1;
    endcase
    return int'(address[11:2]);
  endfunction

  always @(posedge hclk) begin
    real begins;
    real settles;
    int written;
    if (!hresetn) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 2)
        fabric_checks_on = 1'b1;
      if (!fabric_in_reset) begin
        begins = $realtime - 6.0 * period_ns;
        add_change(0, begins, 1.0e30, THRESHOLD_RESET);
        add_change(1, begins, 1.0e30, R2_RESET);
        add_change(2, begins, 1.0e30, BAND_RESET);
      end
      fabric_in_reset = 1'b1;
      fabric_threshold = THRESHOLD_RESET;
      fabric_r2 = R2_RESET;
      fabric_band = BAND_RESET;
      read_phase = 1'b0;
      write_phase = 1'b0;
    end else begin
      if (fabric_in_reset) begin
        settles = $realtime + settle_time();
        threshold_changes[threshold_changes.size() - 1].settles = settles;
        r2_changes[r2_changes.size() - 1].settles = settles;
        band_changes[band_changes.size() - 1].settles = settles;
        snapshot_empty_until = $realtime + SNAPSHOT_WINDOW;
      end
      fabric_in_reset = 1'b0;
      fabric_reset_edges = 0;
      written = -1;
      if (write_phase)
        written = apply_write(phase_address, phase_size, hwdata);
      read_phase = 1'b0;
      write_phase = 1'b0;
      if (hsel && hready && htrans[1]) begin
        phase_address = haddr;
        phase_size = hsize;
        if (hwrite) begin
          write_phase = 1'b1;
        end else begin
          read_phase = 1'b1;
          // a read in the data phase of a write to the same word returns the written value
          register_values(haddr, read_allowed);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checks_on) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout low");
      if (hresp !== 1'b0)
        fail("hresp not OKAY");
      if (read_phase) begin
        bit found;
        found = 1'b0;
        foreach (read_allowed[i])
          if (read_allowed[i] === hrdata)
            found = 1'b1;
        if (!found)
          fail($sformatf("read of 0x%03h returned %h, expected %h%s", phase_address, hrdata, read_allowed[0],
                         read_allowed.size() > 1 ? " or another value held within the snapshot window" : ""));
      end else if (hrdata !== 32'd0) begin
        fail($sformatf("hrdata %h outside a read data phase", hrdata));
      end
    end
  end

  // AHB-Lite master

  // inputs change on the falling edge of hclk, because Verilator runs a non-blocking
  // assignment in an initial block as a blocking one, which would race the slave. every
  // task starts and ends just after a falling edge.

  task automatic ahb_idle();
    hsel = idle_garbage ? 1'(next_random() % 2) : 1'b0;
    htrans = IDLE;
    haddr = idle_garbage ? 12'(next_random()) : 12'd0;
    hwrite = idle_garbage ? 1'(next_random() % 2) : 1'b0;
    hsize = 3'(next_random() % 3);
  endtask

  task automatic ahb_address(input logic [11:0] address, input bit write, input logic [2:0] size, input bit select);
    hsel = select;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_address(address, 1'b1, size, 1'b1);
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    @(negedge hclk);
    if (idle_garbage)
      hwdata = next_random();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_address(address, 1'b0, size, 1'b1);
    @(negedge hclk);
    ahb_idle();
    data = hrdata;
    @(negedge hclk);
  endtask

  task automatic ahb_check(input logic [11:0] address);
    logic [31:0] data;
    ahb_read(address, data);
  endtask

  // write and read back to back
  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address);
    ahb_address(write_address, 1'b1, 3'd2, 1'b1);
    @(negedge hclk);
    ahb_address(read_address, 1'b0, 3'd2, 1'b1);
    hwdata = data;
    @(negedge hclk);
    ahb_idle();
    @(negedge hclk);
  endtask

  // single transfers back to back
  task automatic ahb_write_burst(input logic [11:0] addresses[$], input logic [31:0] values[$]);
    foreach (addresses[i]) begin
      ahb_address(addresses[i], 1'b1, 3'd2, 1'b1);
      if (i > 0)
        hwdata = values[i - 1];
      @(negedge hclk);
    end
    ahb_idle();
    hwdata = values[values.size() - 1];
    @(negedge hclk);
  endtask

  // transfer to another slave
  task automatic ahb_other_slave(input logic [11:0] address, input logic [31:0] data);
    ahb_address(address, 1'b1, 3'd2, 1'b0);
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    @(negedge hclk);
  endtask

  // the next transfer is sampled at the first edge with hresetn high
  task automatic fabric_reset(input int edges, input bit try_write);
    hresetn = 1'b0;
    if (try_write) begin
      ahb_address(ADDR_THRESHOLD, 1'b1, 3'd2, 1'b1);
      hwdata = 32'h0000_0123;
    end else begin
      ahb_idle();
    end
    repeat (edges)
      @(negedge hclk);
    hresetn = 1'b1;
    ahb_idle();
  endtask

  // hresetn sampled low at the end of a transfer's data phase: a write is lost, and a read
  // has returned its data in the data phase
  task automatic fabric_reset_in_data_phase(input logic [11:0] address, input bit write, input logic [31:0] data);
    ahb_address(address, write, 3'd2, 1'b1);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_idle();
    hwdata = data;
    repeat (3)
      @(negedge hclk);
    hresetn = 1'b1;
    ahb_idle();
  endtask

  task automatic read_registers();
    @(negedge hclk);
    for (int a = 0; a <= 8; a++)
      ahb_check(12'(4 * a));
    $display("registers: threshold %0d, R2 %0d, band %0d, status %b, accepted %0d, aborted %0d, dropped %0d, cleared %0d",
             fabric_threshold, fabric_r2, fabric_band, flags, count_accepted, count_aborted, count_dropped,
             count_cleared);
  endtask

  // waiting on the core clock

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(cycle_done);
  endtask

  task automatic expect_counts(input int accepted, input int aborted, input int dropped, input int cleared,
                               input logic [4:0] status);
    if (count_accepted != accepted || count_aborted != aborted || count_dropped != dropped ||
        count_cleared != cleared || flags != status)
      fail($sformatf("bench counts %0d %0d %0d %0d %b differ from the case's %0d %0d %0d %0d %b", count_accepted,
                     count_aborted, count_dropped, count_cleared, flags, accepted, aborted, dropped, cleared, status));
  endtask

  task automatic start_up();
    plan_reset(2, 30);
    fork
      begin
        repeat (4)
          @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none
    wait_cycle(40);
  endtask

  // power-up with a one-cycle core reset. An event is sent before any reset, so that every stage holds words
  // whatever the simulator's initial values, and the reset comes while its jets leave. Outputs are judged from
  // the edge at which jet_valid must be low.
  task automatic start_up_short();
    word_t words0[$];
    word_t words1[$];
    int at;
    int close;
    rst_n = 1'b1;
    fork
      begin
        repeat (4)
          @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none

    crowded_words(0, words0);
    crowded_words(1, words1);
    close = 100;
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    wait_cycle(close + 1);
    at = reset_before_jet(pending[0], 1);
    plan_reset(at, 1);

    // first event from the first edge with rst_n high
    close = plan_part(0, at + 1, words0, 1'b1, 0, NO_CASE);
    void'(plan_part(1, at + 1, words1, 1'b1, 0, NO_CASE));
    planned_close = close;
    wait_cycle(at + RESET_GRACE);
    core_checks_on = 1'b1;
    wait_cycle(close + 10);
    expect_counts(1, 0, 0, 0, 5'b00000);
    while (pending.size() > 0 && cycle < close + LATENCY_LIMIT)
      @(cycle_done);
  endtask

  // runs

  int series_first = 0;
  int series_last = 0;

  task automatic run_directed();
    word_t words0[$];
    word_t words1[$];
    int close = cycle + 160;
    idle_garbage = 1'b1;

    // dr-1 owned jet first
    words0 = {two(constituent(800, -400, 0), constituent(800, 400, 0)),
              two(constituent(800, -400, 240), constituent(800, 400, 240)),
              two(constituent(200, 0, 120), 40'd0)};
    words1 = {two(constituent(120, 0, 1080), 40'd0)};
    void'(plan_event(words0, words1, close, 0, 0, CASE_DR1));

    // dr-2 pair across a sector edge
    close += 430;
    words0 = {two(constituent(100, 0, 55), constituent(100, 0, 65))};
    words1 = {two(40'd0, 40'd0)};
    void'(plan_event(words0, words1, close, -3, 0, CASE_DR2));

    // dr-13 sectors 12 to 15
    close += 430;
    words0 = {two({40{1'b1}}, constituent(300, 100, 300)),
              two(local_slot(300, 0, 0, 12), local_slot(0, 0, 0, 13)),
              two(constituent(150, -200, 420), local_slot(500, 10, 10, 14))};
    words1 = {two(constituent(250, 50, 900), local_slot(40, 0, 0, 15))};
    void'(plan_event(words0, words1, close, 2, 0, NO_CASE));

    // dr-12 saturated pt
    close += 430;
    words0 = {two(local_slot(65535, 300, 0, 3), local_slot(65535, 300, 10, 3))};
    words1 = {two(constituent(90, -300, 1100), 40'd0)};
    void'(plan_event(words0, words1, close, 5, 0, CASE_DR12));

    // empty event
    close += 430;
    words0 = {two(40'd0, 40'd0)};
    words1 = {two(40'd0, 40'd0)};
    void'(plan_event(words0, words1, close, 0, 0, CASE_EMPTY));

    // one constituent
    close += 430;
    words0 = {two(40'd0, constituent(400, 0, 600))};
    words1 = {two(40'd0, 40'd0)};
    void'(plan_event(words0, words1, close, 0, 0, CASE_SINGLE));

    // band 240 and R 200
    wait_cycle(close + 40);
    @(negedge hclk);
    ahb_write(ADDR_BAND, 240);
    ahb_write(ADDR_R2, 40000);

    // dr-3 equal distances
    // X and B come first on stream 1, so every tile orders them X, B, A.
    close += 430;
    words0 = {two(constituent(80, 0, 530), 40'd0)};
    words1 = {two(constituent(400, 0, 720), constituent(80, 0, 910))};
    void'(plan_event(words0, words1, close, -1, 0, CASE_DR3));

    // dr-4 hardest sector owns
    close += 430;
    words0 = {two(constituent(40, 0, 20), constituent(200, 0, 130))};
    words1 = {two(constituent(1600, 0, 1290), 40'd0)};
    void'(plan_event(words0, words1, close, 0, 0, CASE_DR4));

    // dr-5 eviction by an own constituent
    close += 430;
    words0 = {};
    for (int i = 0; i < K; i += 2) begin
      logic [39:0] first = local_slot(4, 300 + 12 * i, 0, 1 + 2 * (i % 2));
      logic [39:0] second = i + 1 < K ? local_slot(4, 312 + 12 * i, 0, 3) : 40'd0;
      words0.push_back(two(first, second));
    end
    words0.push_back(two(constituent(400, 0, 240), 40'd0));
    words1 = {two(40'd0, 40'd0)};
    void'(plan_event(words0, words1, close, 0, 0, CASE_DR5));

    // full buffer in one tile
    close += 430;
    words0 = {};
    for (int i = 0; i < K; i += 2)
      words0.push_back(two(local_slot(60 + 20 * i, -450 + 70 * i, -50 + 8 * i, 4),
                           local_slot(70 + 20 * i, -400 + 70 * i, 45 - 8 * i, 4)));
    words1 = {two(constituent(300, 0, 900), 40'd0)};
    void'(plan_event(words0, words1, close, 1, 0, NO_CASE));

    // radius and threshold boundaries in every tile, with complementary register bits
    wait_cycle(close + 40);
    @(negedge hclk);
    ahb_write(ADDR_BAND, 0);
    ahb_write(ADDR_THRESHOLD, 0);
    ahb_write(ADDR_R2, 10000);
    close += 430;
    boundary_words(0, 100, 0, 99, 14, 1'b0, words0);
    boundary_words(1, 100, 0, 99, 14, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_BOUNDARY));
    wait_cycle(close + 40);
    @(negedge hclk);
    ahb_write(ADDR_R2, 14569);
    close += 430;
    boundary_words(0, 120, 13, 119, 20, 1'b1, words0);
    boundary_words(1, 120, 13, 119, 20, 1'b1, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_BOUNDARY));
    wait_cycle(close + 40);
    @(negedge hclk);
    ahb_write(ADDR_THRESHOLD, THRESHOLD_LOW);
    close += 430;
    threshold_words(0, THRESHOLD_LOW, words0);
    threshold_words(1, THRESHOLD_LOW, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_THRESHOLD_LOW));
    wait_cycle(close + 40);
    @(negedge hclk);
    ahb_write(ADDR_THRESHOLD, THRESHOLD_HIGH);
    close += 430;
    threshold_words(0, THRESHOLD_HIGH, words0);
    threshold_words(1, THRESHOLD_HIGH, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_THRESHOLD_HIGH));

    wait_cycle(close + 10);
    expect_counts(14, 0, 0, 5, 5'b10000);
  endtask

  task automatic run_radius();
    word_t words0[$];
    word_t words1[$];
    int close;
    idle_garbage = 1'b1;
    @(negedge hclk);
    ahb_write(ADDR_BAND, 0);
    ahb_write(ADDR_THRESHOLD, 0);
    close = cycle + 100;
    foreach (RADIUS_CASES[p]) begin
      wait_cycle(close + 40);
      @(negedge hclk);
      ahb_write(ADDR_R2, RADIUS_CASES[p][0]);
      close += 410;
      for (int stream = 0; stream < 2; stream++) begin
        word_t words[$];
        words = {};
        for (int sector = 6 * stream; sector < 6 * stream + 6; sector++) begin
          int deta = sector % 2 == 0 ? RADIUS_CASES[p][1] : RADIUS_CASES[p][3];
          int dphi = sector % 2 == 0 ? RADIUS_CASES[p][2] : RADIUS_CASES[p][4];
          words.push_back(two(local_slot(1, -deta / 2, -dphi / 2, sector),
                              local_slot(1, deta - deta / 2, dphi - dphi / 2, sector)));
        end
        if (stream == 0)
          words0 = words;
        else
          words1 = words;
      end
      void'(plan_event(words0, words1, close, 0, 0, CASE_RADIUS));
    end
    wait_cycle(close + 10);
    expect_counts(21, 0, 0, 0, 5'b00000);
  endtask

  task automatic run_random();
    word_t words0[$];
    word_t words1[$];
    int close = cycle + 200;
    idle_garbage = 1'b1;
    for (int e = 0; e < 16; e++) begin
      int skew = pick(0, 3) == 0 ? 0 : pick(-60, 60);
      if (pick(0, 2) == 0)
        jetty_words(pick(1, 8), pick(1, 4), 1'b1, words0, words1);
      else
        jetty_words(pick(12, N_WORDS), pick(6, 14), 1'b1, words0, words1);
      if (pick(0, 2) == 0)
        random_words(pick(1, 12), 0, 5, 1'b1, words0);
      void'(plan_event(words0, words1, close, skew, pick(0, 30), NO_CASE));
      wait_cycle(close + 60);
      @(negedge hclk);
      case (pick(0, 4))
        0: ahb_write(ADDR_THRESHOLD, pick(20, 400));
        1: ahb_write(ADDR_R2, pick(60, 280) * pick(60, 280));
        2: ahb_write(ADDR_BAND, pick(0, 255));
        default: ;
      endcase
      close += pick(0, 3) == 0 ? T_EVENT : T_EVENT + pick(1, 60);
    end
  endtask

  task automatic run_workload();
    word_t words0[$];
    word_t words1[$];
    word_t first0[$];
    word_t first1[$];
    int close = cycle + 200;
    series_first = serial_count + 1;

    // the series ends with the event it began with, so both ends have the same latency
    // and the mean trailer spacing is not biased by the content of its last event.
    for (int e = 0; e < 22; e++) begin
      jetty_words(16, pick(1, 6), 1'b0, words0, words1);
      if (e == 0) begin
        first0 = words0;
        first1 = words1;
      end else if (e == 21) begin
        words0 = first0;
        words1 = first1;
      end
      void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
      close += T_EVENT;
    end
    series_last = series_first + 21;

    // status polling
    while (cycle < close) begin
      repeat (100)
        @(negedge hclk);
      ahb_check(ADDR_STATUS);
      ahb_check(ADDR_ACCEPTED);
    end
  endtask

  task automatic run_worst_case();
    word_t words0[$];
    word_t words1[$];
    int close;
    int base;
    idle_garbage = 1'b1;
    @(negedge hclk);
    ahb_write(ADDR_BAND, 240);
    ahb_write(ADDR_R2, 10000);
    close = cycle + 200;
    for (int variant = 0; variant < 3; variant++) begin
      dense_words(0, variant, words0);
      dense_words(1, variant, words1);
      void'(plan_event(words0, words1, close, 20 * (variant - 1), 0, CASE_DENSE));
      close += 440;
    end
    crowded_words(0, words0);
    crowded_words(1, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_CROWDED));

    // Row FIFO overflow. An early event of N_WORDS words on each stream, every slot eligible for both rows,
    // follows the crowded event's words closely and fills both row FIFOs, so that copies find no room. The
    // accepted event that opens in the cycle after it closes finds them above their room, and is left out of
    // both rows with no output. The next event comes out as usual.
    base = close + 20;
    dense_words(0, 0, words0);
    dense_words(1, 0, words1);
    void'(plan_part(0, base, words0, 1'b1, 0, NO_CASE));
    void'(plan_part(1, base, words1, 1'b1, 0, NO_CASE));
    base += N_WORDS;
    random_words(2, 0, 5, 1'b0, words0);
    void'(plan_part(0, base, words0[0:0], 1'b0, 0, NO_CASE));
    close += T_EVENT + 20;
    void'(plan_part(0, close, words0[1:1], 1'b1, 0, NO_CASE));
    random_words(1, 6, 11, 1'b0, words1);
    void'(plan_part(1, close, words1, 1'b1, 0, NO_CASE));
    planned_close = close;
    close += 430;
    random_words(8, 0, 5, 1'b0, words0);
    random_words(8, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    wait_cycle(close + 10);
    if (events_left_out != 1)
      fail($sformatf("%0d events left out at a full row FIFO, expected 1", events_left_out));
    expect_counts(6, 1, WORST_CASE_DROPPED, 0, 5'b01001);
  endtask

  task automatic run_core_reset();
    word_t words0[$];
    word_t words1[$];
    int close = cycle + 200;
    int burst_serial;
    int at;
    idle_garbage = 1'b1;
    @(negedge hclk);
    ahb_write(ADDR_R2, 10000);

    // plain and dense events
    random_words(6, 0, 5, 1'b0, words0);
    random_words(6, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 4, 10, NO_CASE));
    close += 430;
    dense_words(0, 1, words0);
    dense_words(1, 1, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_DENSE));
    burst_serial = serial_count + 2;

    // dr-11 short reset in a jet burst
    while (!(pending.size() > 0 && pending[0].serial == burst_serial && pending[0].words_taken >= 3))
      @(negedge clk);
    at = cycle + 2;
    plan_reset(at, 3);

    // dr-8 word in the first cycle after reset
    planned_close = at + 2;
    random_words(3, 0, 5, 1'b0, words0);
    random_words(3, 6, 11, 1'b0, words1);
    close = plan_part(0, at + 3, words0, 1'b1, 0, NO_CASE);
    void'(plan_part(1, at + 3, words1, 1'b1, 0, NO_CASE));
    planned_close = close;
    close += T_EVENT;
    random_words(8, 0, 5, 1'b0, words0);
    random_words(8, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, -7, 10, NO_CASE));
    wait_cycle(close + 10);
    expect_counts(2, 0, 0, 0, 5'b00000);

    // reset ending between the two last words
    // the rest of stream 1 then forms an event of its own, aborted as unpaired.
    close += 430;
    random_words(3, 0, 5, 1'b0, words0);
    void'(plan_part(0, close - 12, words0, 1'b1, 0, NO_CASE));
    random_words(2, 6, 11, 1'b0, words1);
    void'(plan_part(1, close - 13, words1, 1'b0, 0, NO_CASE));
    plan_reset(close - 8, 4);
    random_words(2, 6, 11, 1'b0, words1);
    close = plan_part(1, close - 2, words1, 1'b1, 0, NO_CASE);
    planned_close = close;
    close += 400;
    random_words(5, 0, 5, 1'b0, words0);
    random_words(5, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    close += T_EVENT;
    random_words(5, 0, 5, 1'b0, words0);
    random_words(5, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 3, 0, NO_CASE));
    wait_cycle(close + 10);
    expect_counts(2, 1, 0, 0, 5'b00010);

    // long core reset in mid-traffic
    // an event sent during it is ignored, and the configuration written before it stays.
    @(negedge hclk);
    ahb_write(ADDR_THRESHOLD, 200);
    at = cycle + 300;
    plan_reset(at, 40);
    random_words(4, 0, 5, 1'b0, words0);
    random_words(4, 6, 11, 1'b0, words1);
    void'(plan_part(0, at + 5, words0, 1'b1, 0, NO_CASE));
    void'(plan_part(1, at + 6, words1, 1'b1, 0, NO_CASE));
    planned_close = at + 40;
    close = at + 200;
    random_words(10, 0, 5, 1'b0, words0);
    random_words(10, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    close += T_EVENT;
    random_words(10, 0, 5, 1'b0, words0);
    random_words(10, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, -2, 0, NO_CASE));
    // a write whose copy crosses while the core is in reset reaches the core copy
    wait_cycle(at + 2);
    @(negedge hclk);
    ahb_write(ADDR_R2, 40000);
    wait_cycle(at + 10);
    @(negedge hclk);
    ahb_check(ADDR_THRESHOLD);
    ahb_check(ADDR_R2);
    repeat (20)
      @(negedge hclk);
    ahb_check(ADDR_ACCEPTED);
    ahb_check(ADDR_STATUS);
    wait_cycle(close + 10);
    expect_counts(2, 0, 0, 0, 5'b00000);
  endtask

  task automatic run_short_resets();
    word_t words0[$];
    word_t words1[$];
    int close;
    int at;
    idle_garbage = 1'b1;
    while (pending.size() > 0)
      @(cycle_done);
    @(negedge hclk);
    ahb_write(ADDR_R2, 30);
    ahb_write(ADDR_THRESHOLD, 0);
    close = cycle + 200;

    // resets of one to four cycles while jets leave, with no event after
    for (int length = 1; length <= 4; length++) begin
      scattered_words(5, words0, words1);
      void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
      wait_cycle(close + 1);
      plan_reset(reset_before_jet(pending[pending.size() - 1], length), length);
      close += 430;
    end

    // resets ahead of a trailer, each with the next event from the first edge with rst_n high
    foreach (SHORT_RESETS[i]) begin
      int length = SHORT_RESETS[i];
      scattered_words(4, words0, words1);
      void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
      wait_cycle(close + 1);
      if (i == 0)
        at = reset_at_summaries(pending[pending.size() - 1]);
      else
        at = reset_before_jet(pending[pending.size() - 1], length);
      plan_reset(at, length);
      scattered_words(3, words0, words1);
      close = plan_part(0, at + length, words0, 1'b1, 0, NO_CASE);
      void'(plan_part(1, at + length, words1, 1'b1, 0, NO_CASE));
      planned_close = close;
      wait_cycle(close + 10);
      expect_counts(1, 0, 0, 0, 5'b00000);
      close += T_EVENT + 20;
    end

    // one-cycle reset as the summaries wait, then a quiet spell and full events without a reset
    // R2 and band are written while the cut event clusters, so only the events after the reset take them.
    scattered_words(4, words0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    wait_cycle(close + 1);
    at = reset_at_summaries(pending[pending.size() - 1]);
    plan_reset(at, 1);
    @(negedge hclk);
    ahb_write(ADDR_R2, 2000);
    ahb_write(ADDR_BAND, 0);
    close = at + 20;
    for (int e = 0; e < 5; e++) begin
      scattered_words(12, words0, words1);
      close += e == 0 ? words0.size() : e % 2 == 1 ? T_EVENT : T_EVENT + pick(1, 40);
      void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    end
    wait_cycle(close + 10);
    expect_counts(5, 0, 0, 0, 5'b00000);
  endtask

  task automatic run_fabric_reset();
    word_t words0[$];
    word_t words1[$];
    int close;
    idle_garbage = 1'b1;
    @(negedge hclk);
    ahb_write(ADDR_THRESHOLD, 200);
    ahb_write(ADDR_BAND, 200);
    ahb_write(ADDR_R2, 30000);
    close = cycle + 250;

    random_words(12, 0, 5, 1'b0, words0);
    random_words(12, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // fabric reset during an event
    // the event keeps the configuration of its header.
    close += 420;
    random_words(30, 0, 5, 1'b0, words0);
    random_words(30, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    wait_cycle(close - 10);
    @(negedge hclk);
    fabric_reset(3, 1'b0);

    // dr-8 write in the first cycle after reset
    ahb_write(ADDR_THRESHOLD, 120);
    ahb_check(ADDR_THRESHOLD);
    ahb_check(ADDR_BAND);
    ahb_check(ADDR_R2);
    ahb_check(ADDR_ACCEPTED);

    close += 430;
    random_words(12, 0, 5, 1'b0, words0);
    random_words(12, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // write attempted during reset
    wait_cycle(close + 100);
    @(negedge hclk);
    fabric_reset(4, 1'b1);
    ahb_check(ADDR_ID);
    ahb_check(ADDR_THRESHOLD);
    ahb_check(ADDR_ACCEPTED);

    // reset at the end of a write's data phase, which loses the write, and of a read's, which completes;
    // then a read in the first cycle after the reset
    ahb_write(ADDR_BAND, 200);
    fabric_reset_in_data_phase(ADDR_BAND, 1'b1, 32'd33);
    ahb_check(ADDR_BAND);
    ahb_write(ADDR_THRESHOLD, 150);
    fabric_reset_in_data_phase(ADDR_THRESHOLD, 1'b0, 32'd0);
    ahb_check(ADDR_THRESHOLD);

    close += 430;
    random_words(12, 0, 5, 1'b0, words0);
    random_words(12, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    wait_cycle(close + 10);
    expect_counts(4, 0, 0, 0, 5'b00000);
  endtask

  task automatic run_ahb();
    word_t words0[$];
    word_t words1[$];
    int close;
    int opens;
    int band_values[5] = '{250, 241, 240, 0, 37};
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    idle_garbage = 1'b1;
    @(negedge hclk);

    // reset values and unmapped words
    for (int a = 0; a <= 8; a++)
      ahb_check(12'(4 * a));
    ahb_check(12'h024);
    ahb_check(12'h0FC);
    ahb_check(12'h800);
    ahb_check(12'hFFC);

    // field widths and band limit
    ahb_write(ADDR_THRESHOLD, 32'hABCD_0123);
    ahb_check(ADDR_THRESHOLD);
    ahb_write(ADDR_R2, 32'hFFFF_FFFF);
    ahb_check(ADDR_R2);
    foreach (band_values[i]) begin
      ahb_write(ADDR_BAND, band_values[i]);
      ahb_check(ADDR_BAND);
    end

    // sub-word writes and address bits 1:0
    ahb_write(ADDR_THRESHOLD, 32'h0000_0077, 3'd0);
    ahb_write(ADDR_THRESHOLD + 12'd2, 32'h0000_0066, 3'd1);
    ahb_check(ADDR_THRESHOLD);
    ahb_write(ADDR_THRESHOLD + 12'd3, 32'h0000_0055);
    ahb_check(ADDR_THRESHOLD);
    begin
      logic [31:0] data;
      ahb_read(ADDR_ID + 12'd1, data, 3'd0);
      ahb_read(ADDR_BAND + 12'd2, data, 3'd1);
    end

    // read-only and unmapped writes
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_ACCEPTED, 32'h0000_1234);
    ahb_write(ADDR_ABORTED, 32'h0000_1234);
    ahb_write(ADDR_DROPPED, 32'h0000_1234);
    ahb_write(ADDR_CLEARED, 32'h0000_1234);
    ahb_write(12'h024, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    ahb_other_slave(ADDR_THRESHOLD, 32'h0000_0999);
    for (int a = 0; a <= 9; a++)
      ahb_check(12'(4 * a));
    ahb_check(12'hFFC);

    // back to back
    ahb_write_read(ADDR_R2, 32'd52524, ADDR_THRESHOLD);
    ahb_write_read(ADDR_THRESHOLD, 32'd80, ADDR_R2);
    ahb_write_read(ADDR_BAND, 32'd120, ADDR_BAND);
    ahb_check(ADDR_BAND);

    // writes queued behind one another
    addresses = {ADDR_THRESHOLD, ADDR_R2, ADDR_BAND, ADDR_THRESHOLD, ADDR_BAND};
    values = {32'd111, 32'd23456, 32'd77, 32'd222, 32'd66};
    ahb_write_burst(addresses, values);
    ahb_check(ADDR_THRESHOLD);
    ahb_check(ADDR_R2);
    ahb_check(ADDR_BAND);

    // writes in mid-traffic
    close = cycle + 300;
    random_words(12, 0, 5, 1'b0, words0);
    random_words(12, 6, 11, 1'b0, words1);
    opens = plan_event(words0, words1, close, 0, 0, NO_CASE);
    wait_cycle(opens - 200);
    @(negedge hclk);
    ahb_write(ADDR_THRESHOLD, 300);

    // write landing with a header
    // either value is allowed for that event.
    close += 430;
    random_words(12, 0, 5, 1'b0, words0);
    random_words(12, 6, 11, 1'b0, words1);
    opens = plan_event(words0, words1, close, 0, 0, NO_CASE);
    wait_cycle(opens - 4);
    @(negedge hclk);
    ahb_write(ADDR_R2, 20000);

    close += 430;
    random_words(12, 0, 5, 1'b0, words0);
    random_words(12, 6, 11, 1'b0, words1);
    opens = plan_event(words0, words1, close, 0, 0, NO_CASE);
    wait_cycle(opens - 200);
    @(negedge hclk);
    ahb_write(ADDR_BAND, 240);

    // write inside an event
    close += 430;
    random_words(30, 0, 5, 1'b0, words0);
    random_words(30, 6, 11, 1'b0, words1);
    opens = plan_event(words0, words1, close, 0, 0, NO_CASE);
    wait_cycle(opens + 10);
    @(negedge hclk);
    ahb_write(ADDR_THRESHOLD, 60);

    for (int e = 0; e < 2; e++) begin
      close += 430;
      random_words(12, 0, 5, 1'b0, words0);
      random_words(12, 6, 11, 1'b0, words1);
      void'(plan_event(words0, words1, close, 0, 0, NO_CASE));
    end
    wait_cycle(close + 10);
    expect_counts(6, 0, 0, 0, 5'b00000);
  endtask

  task automatic run_misaligned();
    word_t words0[$];
    word_t words1[$];
    word_t extra[$];
    int close = cycle + 200;
    int base;
    idle_garbage = 1'b1;

    // more than N_WORDS words
    random_words(N_WORDS + 4, 0, 5, 1'b0, words0);
    random_words(4, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // missing last, stream 0 quiet past T_PAIR
    base = close + 430;
    random_words(3, 0, 5, 1'b0, words0);
    void'(plan_part(0, base - 10, words0, 1'b0, 0, NO_CASE));
    random_words(3, 6, 11, 1'b0, words1);
    void'(plan_part_ending(1, base, words1, 0, NO_CASE));
    planned_close = base + T_PAIR + 1;
    close = base + 430;
    random_words(4, 0, 5, 1'b0, words0);
    random_words(4, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // missing last, stream 0 resumes within T_PAIR
    // its next part joins the open event, and the next part of stream 1 is misaligned.
    base = close + 430;
    random_words(3, 0, 5, 1'b0, words0);
    void'(plan_part(0, base - 60, words0, 1'b0, 0, NO_CASE));
    random_words(3, 6, 11, 1'b0, words1);
    void'(plan_part(1, base - 50, words1, 1'b1, 0, NO_CASE));
    random_words(3, 6, 11, 1'b0, words1);
    void'(plan_part(1, base - 20, words1, 1'b1, 0, NO_CASE));
    random_words(3, 0, 5, 1'b0, words0);
    void'(plan_part(0, base - 2, words0, 1'b1, 0, NO_CASE));
    planned_close = base;
    close = base + 430;
    random_words(4, 0, 5, 1'b0, words0);
    random_words(4, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // extra last on stream 0
    base = close + 430;
    random_words(2, 0, 5, 1'b0, words0);
    void'(plan_part(0, base - 20, words0, 1'b1, 0, NO_CASE));
    random_words(2, 0, 5, 1'b0, extra);
    void'(plan_part(0, base - 18, extra, 1'b1, 0, NO_CASE));
    random_words(3, 6, 11, 1'b0, words1);
    void'(plan_part_ending(1, base, words1, 0, NO_CASE));
    planned_close = base;
    close = base + 430;
    random_words(4, 0, 5, 1'b0, words0);
    random_words(4, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // one cycle early, then exactly T_EVENT
    base = close;
    random_words(2, 0, 5, 1'b0, words0);
    random_words(2, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, base + T_EVENT - 1, 0, 0, NO_CASE));
    random_words(1, 0, 5, 1'b0, words0);
    random_words(1, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, base + T_EVENT, 0, 0, NO_CASE));
    close = base + T_EVENT;

    // well early, then accepted
    random_words(3, 0, 5, 1'b0, words0);
    random_words(3, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close + 200, 1, 0, NO_CASE));
    close += 430;
    random_words(3, 0, 5, 1'b0, words0);
    random_words(3, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // stream 1 late past T_PAIR
    // its late words pair with the next part of stream 0.
    base = close + 430;
    random_words(3, 0, 5, 1'b0, words0);
    void'(plan_part_ending(0, base, words0, 0, NO_CASE));
    random_words(3, 6, 11, 1'b0, words1);
    void'(plan_part(1, base + 250, words1, 1'b1, 0, NO_CASE));
    random_words(3, 0, 5, 1'b0, words0);
    close = plan_part(0, base + 260, words0, 1'b1, 0, NO_CASE);
    planned_close = close;
    close += 430;
    random_words(4, 0, 5, 1'b0, words0);
    random_words(4, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    // events every six cycles, mostly early, so the event number wraps and the aborted count passes 255
    base = close + 20;
    for (int e = 0; e < 260; e++) begin
      words0 = {two(40'd0, 40'd0)};
      words1 = {two(local_slot(30, 0, 0, 2), 40'd0)};
      void'(plan_event(words0, words1, base + 6 * e, 0, 0, NO_CASE));
    end
    close += 430 + 6 * 260;
    random_words(4, 0, 5, 1'b0, words0);
    random_words(4, 6, 11, 1'b0, words1);
    void'(plan_event(words0, words1, close, 0, 0, NO_CASE));

    wait_cycle(close + 10);
    expect_counts(14, 261, 9, 0, 5'b00111);

    // saturating counters: one event of SATURATION_WORDS words on both streams with every slot in sector 15,
    // so that four slots are cleared and two words dropped beyond N_WORDS in each cycle. SLOTS_CLEARED and
    // WORDS_DROPPED stop at 65535, which the closing register reads check.
    base = close + 430;
    words0 = {};
    repeat (SATURATION_WORDS)
      words0.push_back(two(local_slot(7, 0, 0, 15), local_slot(9, 0, 0, 15)));
    void'(plan_part(0, base, words0, 1'b1, 0, NO_CASE));
    close = plan_part(1, base, words0, 1'b1, 0, NO_CASE);
    planned_close = close;
    wait_cycle(close + 10);
    expect_counts(15, 261, 9 + 2 * (SATURATION_WORDS - N_WORDS), 4 * SATURATION_WORDS, 5'b10111);
  endtask

  task automatic run_clustering();
    word_t words0[$];
    word_t words1[$];
    int close;
    idle_garbage = 1'b1;
    @(negedge hclk);
    ahb_write(ADDR_BAND, 0);
    ahb_write(ADDR_R2, 1600);
    close = cycle + 200;

    // one pattern in every tile
    every_sector_words(CASE_FINALIZED_NEIGHBOUR, words0, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_FINALIZED_NEIGHBOUR));
    close += 430;
    every_sector_words(CASE_EQUAL_PAIRS, words0, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_EQUAL_PAIRS));
    close += 430;
    every_sector_words(CASE_FIFTH_OWNED, words0, words1);
    void'(plan_event(words0, words1, close, 0, 0, CASE_FIFTH_OWNED));

    // owned jets replacing band jets, centre tiles 0, 3, 6 and 9 first
    wait_cycle(close + 40);
    @(negedge hclk);
    ahb_write(ADDR_BAND, 120);
    for (int first_centre = 0; first_centre < 3; first_centre++) begin
      close += 430;
      replaced_band_words(first_centre, words0, words1);
      void'(plan_event(words0, words1, close, 0, 0, CASE_BAND_REPLACED));
    end

    wait_cycle(close + 10);
    expect_counts(6, 0, 0, 0, 5'b00000);
  endtask

  // end of a run

  task automatic finish_run(input string test);
    int waited = 0;
    while ((plan.num() > 0 || event_open || pending.size() > 0) && waited < 3000) begin
      @(cycle_done);
      waited++;
    end
    if (plan.num() > 0 || event_open)
      fail("the stimulus left an event open");
    foreach (pending[i])
      fail($sformatf("event %0d (serial %0d, closed at cycle %0d) has no trailer", pending[i].number,
                     pending[i].serial, pending[i].closed_at));
    repeat (120)
      @(cycle_done);
    read_registers();

    if (events_checked > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    else
      fail("no event reached the output");
    if (test == "workload") begin
      if (trailer_at.exists(series_first) && trailer_at.exists(series_last)) begin
        int span = trailer_at[series_last] - trailer_at[series_first];
        int intervals = series_last - series_first;
        if (span % intervals == 0)
          $display("FIGURE event_period_cycles %0d", span / intervals);
        else
          $display("FIGURE event_period_cycles %0.2f", real'(span) / intervals);
      end else begin
        fail("the sustained series did not complete");
      end
    end
    $display("%0d events checked, %0d trailers timed, %0d errors", events_checked, trailers_timed, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string test = "directed";
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, K %0d", test, seed, K);
    if (test == "core_reset")
      start_up_short();
    else
      start_up();
    case (test)
      "directed": run_directed();
      "random": run_random();
      "radius": run_radius();
      "workload": run_workload();
      "worst_case": run_worst_case();
      "core_reset": begin
        run_core_reset();
        run_short_resets();
      end
      "fabric_reset": run_fabric_reset();
      "ahb": run_ahb();
      "misaligned": run_misaligned();
      "clustering": run_clustering();
      default: fail({"unknown test ", test});
    endcase
    finish_run(test);
  end

  initial begin
    #(60000.0);
    $display("ERROR watchdog: the run did not finish in 60 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

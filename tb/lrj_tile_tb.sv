module lrj_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lrj_model_pkg::*;

  localparam int K = lrj_pkg::K;
  localparam int BUSY_CYCLES = K + 6 + lrj_pkg::STEP_CYCLES * K;
  localparam int JETS_FROM = 6;
  localparam int WAIT_LIMIT = 3000;
  localparam int ERROR_LIMIT = 10;
  localparam int GEV = 4;
  localparam logic [20:0] R2_DEFAULT = 21'd52524;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst_in_n = 1'b0;
  logic [3:0] sector_in = 4'd0;
  logic cons_in_valid = 1'b0;
  logic [79:0] cons_in_data = '0;
  logic jet_in_valid = 1'b0;
  logic [63:0] jet_in_data = '0;
  logic [7:0] scan_in = '0;
  logic rst_out_n;
  logic [3:0] sector_out;
  logic cons_out_valid;
  logic [79:0] cons_out_data;
  logic jet_out_valid;
  logic [63:0] jet_out_data;
  logic [7:0] scan_out;

  lrj_tile dut (
    .clk(clk),
    .scan_en(scan_en),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .sector_in(sector_in),
    .sector_out(sector_out),
    .cons_in_valid(cons_in_valid),
    .cons_in_data(cons_in_data),
    .cons_out_valid(cons_out_valid),
    .cons_out_data(cons_out_data),
    .jet_in_valid(jet_in_valid),
    .jet_in_data(jet_in_data),
    .jet_out_valid(jet_out_valid),
    .jet_out_data(jet_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "directed";
  int seed = 1;
  int tile = 0;
  real period_ns = 1.111;
  int cycle_limit = 60000;

  // random numbers, one generator per process
  logic [63:0] event_random = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] traffic_random = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] next_random(ref logic [63:0] state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int pick(input int low, input int high);
    logic [31:0] value = next_random(event_random);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic logic [79:0] random_80();
    logic [31:0] high = next_random(event_random);
    logic [31:0] middle = next_random(event_random);
    logic [31:0] low = next_random(event_random);
    return {high[15:0], middle, low};
  endfunction

  // inputs as sampled at the last edge
  int cycle = 0;
  logic rst_q = 1'b0;
  logic rst_qq = 1'b0;
  logic [3:0] sector_q;
  logic cons_valid_q;
  logic [79:0] cons_data_q;
  logic jet_valid_q;
  logic [63:0] jet_data_q;
  int last_upstream_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_qq <= rst_q;
    rst_q <= rst_in_n;
    sector_q <= sector_in;
    cons_valid_q <= cons_in_valid;
    cons_data_q <= cons_in_data;
    jet_valid_q <= jet_in_valid;
    jet_data_q <= jet_in_data;
    if (jet_in_valid)
      last_upstream_cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      $display("watchdog: test %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // expected words and measurements
  int errors = 0;
  jet_word_t expected_words[$];
  int expected_events[$];
  int event_count = 0;
  int trailer_cycle[int];
  bit step_event[int];
  jet_word_t last_out[$];

  int step_gap_max = 0;
  int step_gap_first = 0;
  int step_last_cycle = -1;
  int step_last_event = -1;
  bit collect_summaries = 1'b0;
  int summary_cycles[$];

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("test %s, sector %0d: stopped after %0d errors", test_name, tile, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string jet_text(input jet_word_t word);
    /* verilator no_inline_task */
    if (word[57])
      return $sformatf("%h (summary: event %0d tile %0d, %0d found, %0d dropped, %0d jets dropped)", word,
                       word[56:49], word[39:36], word[7:0], word[15:8], word[23:16]);
    return $sformatf("%h (jet: event %0d tile %0d owner %0d, pt %0d eta %0d phi %0d, %0d constituents)", word,
                     word[56:49], word[39:36], word[43:40], word[15:0], $signed(word[25:16]), $signed(word[35:26]),
                     word[48:44]);
  endfunction

  // every output after every edge
  always @(negedge clk) begin
    if (cycle >= 1) begin
      if (rst_out_n !== rst_q)
        fail($sformatf("rst_out_n %b, expected %b", rst_out_n, rst_q));
      if (sector_out !== 4'(sector_q + 4'd1))
        fail($sformatf("sector_out %0d, expected %0d", sector_out, 4'(sector_q + 4'd1)));
      if (cons_out_valid !== (cons_valid_q & rst_qq))
        fail($sformatf("cons_out_valid %b, expected %b", cons_out_valid, cons_valid_q & rst_qq));
      if (cons_out_data !== cons_data_q)
        fail($sformatf("cons_out_data %h, expected %h", cons_out_data, cons_data_q));
    end
    if (cycle >= JETS_FROM)
      check_jet_stream();
  end

  task automatic check_jet_stream();
    // a tile in reset passes no word on and sends none of its own
    if (!rst_qq) begin
      if (jet_out_valid !== 1'b0 || jet_out_data !== jet_data_q)
        fail($sformatf("in reset: jet_out valid %b data %h, expected 0 and %h", jet_out_valid, jet_out_data, jet_data_q));
    end else if (jet_valid_q) begin
      if (jet_out_valid !== 1'b1 || jet_out_data !== jet_data_q)
        fail($sformatf("upstream word %h left as valid %b data %h", jet_data_q, jet_out_valid, jet_out_data));
    end else if (jet_out_valid === 1'b1) begin
      own_word(jet_out_data);
    end else if (jet_out_valid !== 1'b0) begin
      fail($sformatf("jet_out_valid is %b", jet_out_valid));
    end else if (jet_out_data !== jet_data_q) begin
      fail($sformatf("jet_out_data %h while idle, expected %h", jet_out_data, jet_data_q));
    end

    // the tile's own reset is low at this edge, so nothing it held may follow
    if (!rst_qq) begin
      expected_words = {};
      expected_events = {};
    end
  endtask

  task automatic own_word(input jet_word_t word);
    jet_word_t expected;
    int index;
    if (expected_words.size() == 0) begin
      fail($sformatf("tile inserted %s with nothing owed", jet_text(word)));
      return;
    end
    expected = expected_words.pop_front();
    index = expected_events.pop_front();
    if (word !== expected) begin
      fail($sformatf("event %0d: tile sent %s", index, jet_text(word)));
      fail($sformatf("event %0d:  expected %s", index, jet_text(expected)));
    end

    // owned jets of consecutive steps
    if (step_event[index] && !expected[57] && expected[43:40] == expected[39:36]) begin
      if (step_last_event == index) begin
        int gap = cycle - step_last_cycle;
        if (step_gap_first == 0)
          step_gap_first = gap;
        if (gap != step_gap_first)
          fail($sformatf("event %0d: owned jets %0d cycles apart, earlier %0d", index, gap, step_gap_first));
        if (gap > step_gap_max)
          step_gap_max = gap;
      end
      step_last_event = index;
      step_last_cycle = cycle;
    end

    // summary latency, judged where no upstream word could delay it
    if (expected[57]) begin
      int latency = cycle - trailer_cycle[index];
      if (collect_summaries)
        summary_cycles.push_back(cycle);
      if (last_upstream_cycle < trailer_cycle[index] && (latency < BUSY_CYCLES - 2 || latency > BUSY_CYCLES + 12))
        fail($sformatf("event %0d: summary %0d cycles after the trailer, expected %0d to %0d", index, latency,
                       BUSY_CYCLES - 2, BUSY_CYCLES + 12));
    end
  endtask

  // row stream words
  function automatic word_t header(input int number, input int threshold, input logic [15:0] r2, input int band);
    word_t word = '0;
    word[7:0] = 8'(number);
    word[35:32] = 4'd1;
    word[39:36] = 4'd15;
    word[55:40] = 16'(threshold);
    word[71:56] = r2;
    word[79:72] = 8'(band);
    return word;
  endfunction

  function automatic word_t trailer(input logic [7:0] number, input bit abort);
    word_t word = '0;
    word[7:0] = number;
    word[8] = abort;
    word[35:32] = 4'd2;
    word[39:36] = 4'd15;
    return word;
  endfunction

  function automatic logic [39:0] slot(input int pt, input int eta, input int phi, input int sector);
    return {4'(sector), 10'(phi), 10'(eta), 16'(pt)};
  endfunction

  function automatic int near(input int offset);
    return (tile + offset + 24) % 12;
  endfunction

  // a slot placed by its phi in the tile's frame, -420 to 419
  function automatic logic [39:0] frame_slot(input int pt, input int eta, input int phi);
    int offset = (phi + 540) / 120 - 4;
    return slot(pt, eta, phi - 120 * offset, near(offset));
  endfunction

  function automatic logic [15:0] distance_code(input logic [20:0] value);
    /* verilator no_inline_task */
    return dist_from_int(value);
  endfunction

  function automatic logic [15:0] radius_code(input int radius);
    return distance_code(21'(radius * radius));
  endfunction

  function automatic logic [15:0] default_r2();
    return distance_code(R2_DEFAULT);
  endfunction

  function automatic logic [79:0] random_data_word();
    return {frame_slot(pick(0, 3000), pick(-512, 511), pick(-420, 419)),
            frame_slot(pick(0, 3000), pick(-512, 511), pick(-420, 419))};
  endfunction

  // the model is called from this one place only, because each call is expanded in full
  function automatic void model_event(input int sector, input word_t words[$], output jet_word_t out[$]);
    /* verilator no_inline_task */
    tile_event(4'(sector), words, out);
  endfunction

  // event under construction
  word_t event_words[$];
  logic [39:0] held_slot;
  bit slot_held = 1'b0;
  int event_number = 0;

  task automatic open_event(input int threshold, input logic [15:0] r2, input int band);
    event_words = {header(event_number, threshold, r2, band)};
    event_number = (event_number + 1) % 256;
    slot_held = 1'b0;
  endtask

  task automatic close_words();
    if (slot_held)
      event_words.push_back({40'd0, held_slot});
    slot_held = 1'b0;
  endtask

  task automatic add_word(input word_t word);
    close_words();
    event_words.push_back(word);
  endtask

  task automatic add(input logic [39:0] constituent);
    if (slot_held)
      event_words.push_back({constituent, held_slot});
    else
      held_slot = constituent;
    slot_held = !slot_held;
  endtask

  // planned row traffic: events, and loose data words outside any event
  localparam int PLAN_ABORT = 1;
  localparam int PLAN_STEPS = 2;
  localparam int PLAN_LEFT = 4;
  localparam int PLAN_RIGHT = 8;
  localparam int PLAN_LOOSE = 16;

  // properties that the design review asks for, checked beside the model
  localparam int KEEPS_OWNED_50_GEV = 1 << 8;
  localparam int KEEPS_OWNED_100_GEV = 2 << 8;
  localparam int KEEPS_ETA_300 = 3 << 8;
  localparam int ONE_JET = 4 << 8;

  word_t plan_words[$];
  int plan_sizes[$];
  int plan_flags[$];
  int plan_gaps[$];

  task automatic plan_event(input int flags = 0, input int max_gap = 0);
    close_words();
    foreach (event_words[index])
      plan_words.push_back(event_words[index]);
    plan_sizes.push_back(event_words.size());
    plan_flags.push_back(flags);
    plan_gaps.push_back(max_gap);
  endtask

  task automatic plan_loose(input word_t word);
    plan_words.push_back(word);
    plan_sizes.push_back(1);
    plan_flags.push_back(PLAN_LOOSE);
    plan_gaps.push_back(0);
  endtask

  // Inputs change a quarter period after the edge. Driven at the edge itself, they reached the flops behind
  // the tile's clock gates within the same time step and were taken one cycle early.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // drives the inputs that the next edge samples
  task automatic drive(input bit valid, input word_t data);
    next_cycle();
    cons_in_valid = valid;
    cons_in_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, random_80());
  endtask

  task automatic send_words(input int count, input int max_gap);
    for (int index = 0; index < count && index < event_words.size(); index++) begin
      if (max_gap > 0)
        idle(pick(0, max_gap));
      drive(1'b1, event_words[index]);
    end
  endtask

  task automatic wait_engine_idle();
    int waited = 0;
    while (expected_words.size() > 0) begin
      drive(1'b0, random_80());
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("cycle %0d: tile still owes %0d words after %0d cycles, next %s", cycle, expected_words.size(),
                 waited, jet_text(expected_words[0]));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // the trailer, then the model's words for the event from its last header
  task automatic send_trailer(input bit abort, input bit steps, input bit wait_engine);
    word_t model_words[$];
    jet_word_t out[$];
    int first = 0;
    logic [7:0] number = event_words[0][7:0];

    if (wait_engine)
      wait_engine_idle();
    else if (expected_words.size() > 0)
      fail($sformatf("tile still owes %0d words at the next trailer", expected_words.size()));
    drive(1'b1, trailer(number, abort));

    foreach (event_words[index])
      if (event_words[index][39:32] == 8'hF1)
        first = index;
    for (int index = first; index < event_words.size(); index++)
      model_words.push_back(event_words[index]);
    model_words.push_back(trailer(number, abort));
    model_event(tile, model_words, out);
    event_count++;
    trailer_cycle[event_count] = cycle + 1;
    step_event[event_count] = steps;
    foreach (out[index]) begin
      expected_words.push_back(out[index]);
      expected_events.push_back(event_count);
    end
    last_out = out;
  endtask

  // the engine must be idle at every trailer, so each trailer waits for the last summary
  task automatic play_plan();
    int position = 0;
    foreach (plan_sizes[entry]) begin
      event_words = {};
      for (int index = 0; index < plan_sizes[entry]; index++)
        event_words.push_back(plan_words[position + index]);
      position += plan_sizes[entry];
      send_words(event_words.size(), plan_gaps[entry]);
      if (plan_flags[entry] & PLAN_LOOSE)
        continue;
      send_trailer((plan_flags[entry] & PLAN_ABORT) != 0, (plan_flags[entry] & PLAN_STEPS) != 0, 1'b1);
      if (plan_flags[entry] & (PLAN_LEFT | PLAN_RIGHT))
        check_frames((plan_flags[entry] & PLAN_LEFT) != 0, (plan_flags[entry] & PLAN_RIGHT) != 0);
      if (plan_flags[entry] & 32'hFF00)
        check_review_case(plan_flags[entry] & 32'hFF00);
    end
    plan_words = {};
    plan_sizes = {};
    plan_flags = {};
    plan_gaps = {};
  endtask

  task automatic finish_events();
    wait_engine_idle();
    idle(30);
  endtask

  // reset of the tile alone, with row traffic going on through it
  task automatic reset_tile(input int cycles, input int new_sector, input bit traffic);
    repeat (cycles) begin
      next_cycle();
      rst_in_n = 1'b0;
      sector_in = 4'(new_sector);
      cons_in_valid = traffic;
      cons_in_data = random_data_word();
    end
    tile = new_sector;
    next_cycle();
    rst_in_n = 1'b1;
    cons_in_valid = traffic;
    cons_in_data = random_data_word();
  endtask

  // upstream jet traffic
  int traffic_percent = 0;
  int traffic_burst = 0;

  task automatic upstream_traffic();
    int burst_left = 0;
    forever begin
      logic [31:0] draw;
      logic [31:0] high;
      logic [31:0] low;
      next_cycle();
      draw = next_random(traffic_random);
      high = next_random(traffic_random);
      low = next_random(traffic_random);
      if (burst_left == 0 && traffic_burst > 0 && draw[31:24] == 8'd0)
        burst_left = traffic_burst;
      if (burst_left > 0) begin
        burst_left--;
        jet_in_valid = 1'b1;
      end else begin
        jet_in_valid = int'(draw[15:0]) % 100 < traffic_percent;
      end
      jet_in_data = {high, low};
    end
  endtask

  // the last event seen from a neighbour that captures all of it: the same jets, the axis one sector over
  task automatic check_frames(input bit left, input bit right);
    word_t model_words[$];
    for (int index = 0; index < event_words.size(); index++)
      model_words.push_back(event_words[index]);
    model_words.push_back(trailer(event_words[0][7:0], 1'b0));
    for (int side = -1; side <= 1; side += 2) begin
      jet_word_t there[$];
      if (side < 0 ? !left : !right)
        continue;
      model_event(near(side), model_words, there);
      foreach (last_out[index]) begin
        int found = 0;
        if (last_out[index][57])
          continue;
        foreach (there[other])
          if (!there[other][57] && there[other][25:0] == last_out[index][25:0]
              && there[other][48:40] == last_out[index][48:40]
              && int'($signed(last_out[index][35:26])) - int'($signed(there[other][35:26])) == 120 * side)
            found++;
        if (found != 1)
          fail($sformatf("%s found %0d times in the frame of sector %0d", jet_text(last_out[index]), found,
                         near(side)));
      end
    end
  endtask

  task automatic check_review_case(input int review_case);
    int jets = 0;
    int hits = 0;
    jet_word_t summary = last_out[last_out.size() - 1];
    foreach (last_out[index])
      if (!last_out[index][57]) begin
        bit owned = last_out[index][43:40] == last_out[index][39:36];
        jets++;
        case (review_case)
          KEEPS_OWNED_50_GEV: hits += int'(owned && last_out[index][15:0] == 16'(50 * GEV));
          KEEPS_OWNED_100_GEV: hits += int'(owned && last_out[index][15:0] >= 16'(100 * GEV));
          KEEPS_ETA_300: hits += int'(last_out[index][15:0] == 16'hFFFF && last_out[index][25:16] == 10'd300
                                         && last_out[index][48:44] == 5'd2);
          default: hits += 1;
        endcase
      end
    if (review_case == KEEPS_OWNED_100_GEV && summary[15:8] != 8'd4)
      fail($sformatf("DR-5 case: %s, expected 4 constituents dropped", jet_text(summary)));
    if (review_case == ONE_JET ? jets != 1 || summary[7:0] != 8'd1 : hits != 1)
      fail($sformatf("design review case %0d: %0d matching jets of %0d", review_case >> 8, hits, jets));
  endtask

  // directed cases

  task automatic event_of(input int threshold, input logic [15:0] r2, input int band, input int pts[$],
                          input int etas[$], input int phis[$], input int offsets[$], input int flags = 0);
    open_event(threshold, r2, band);
    foreach (pts[index])
      add(slot(pts[index], etas[index], phis[index], near(offsets[index])));
    plan_event(flags);
  endtask

  // four probes far apart in eta, so that every one captured becomes a jet of its own
  task automatic band_probe(input int band, input int phis[$], input int offsets[$]);
    event_of(20, default_r2(), band, {400, 410, 420, 430}, {-400, -140, 120, 380}, phis, offsets);
  endtask

  task automatic plan_directed();
    logic [15:0] r2 = default_r2();

    // zero, one, K and more than K constituents
    open_event(80, r2, 120);
    plan_event();

    event_of(0, r2, 0, {1}, {0}, {0}, {0});
    event_of(80, r2, 0, {65535}, {-512}, {-60}, {0});
    event_of(80, r2, 0, {80, 81}, {-400, 400}, {0, 0}, {0, 0});

    open_event(20, radius_code(100), 120);
    for (int index = 0; index < K; index++)
      add(slot(pick(4, 800), pick(-512, 511), pick(-60, 59), tile));
    plan_event(0, 2);

    open_event(20, radius_code(100), 120);
    for (int index = 0; index < K + 3; index++)
      add(slot(pick(4, 800), pick(-512, 511), pick(-60, 59), tile));
    plan_event();

    // empty slots, and zero pt with stray fields
    open_event(40, r2, 60);
    add_word({slot(0, 100, 20, tile), 40'd0});
    add_word('0);
    add_word({slot(200, 33, -17, tile), slot(0, -5, 5, near(1))});
    add_word({40'd0, slot(0, 511, 59, tile)});
    add_word({40'd0, slot(150, -300, 59, tile)});
    plan_event(0, 3);

    // DR-5: soft band constituents fill the buffer ahead of a hard own one
    open_event(80, r2, 240);
    for (int index = 0; index < K + 3; index++)
      add(slot(GEV, pick(-500, 500), pick(-60, 59), near(index % 2 == 0 ? 1 : -1)));
    add(slot(100 * GEV, 0, 0, tile));
    plan_event(KEEPS_OWNED_100_GEV);

    // eviction takes the most recent band entry until none is left
    open_event(8, radius_code(60), 240);
    for (int index = 0; index < K; index++)
      add(slot(20 + index, -480 + 70 * index, 10, index % 3 == 0 ? tile : near(index % 2 == 0 ? 2 : -1)));
    for (int index = 0; index < K; index++)
      add(slot(300 + index, 450 - 70 * index, 40, tile));
    add(slot(999, 0, 0, near(1)));
    plan_event();

    // DR-1: four band jets must not push out the owned one
    event_of(80, r2, 120, {800, 800, 800, 800, 200}, {-400, 400, -400, 400, 0}, {0, 0, 0, 0, 0},
             {-1, -1, 1, 1, 0}, KEEPS_OWNED_50_GEV);

    // DR-3: equal distances from X, in both arrival orders, then closer so that the neighbours see all three
    event_of(80, r2, 240, {80, 400, 80}, {100, 100, 100}, {50, 0, -50}, {-2, 0, 2});
    event_of(80, r2, 240, {400, 80, 80}, {100, 100, 100}, {0, -50, 50}, {0, 2, -2});
    event_of(80, r2, 240, {80, 400, 80}, {100, 100, 100}, {-50, 0, 50}, {-1, 0, 1}, PLAN_LEFT | PLAN_RIGHT);
    event_of(80, r2, 240, {400, 80, 80}, {100, 100, 100}, {0, 50, -50}, {0, 1, -1}, PLAN_LEFT | PLAN_RIGHT);

    // equal beam distances go in row order
    event_of(20, r2, 0, {400, 400, 400}, {300, -300, 0}, {0, 10, -10}, {0, 0, 0});

    // DR-2: a pair across each edge of the sector
    event_of(80, r2, 120, {100, 100}, {40, 40}, {55, -55}, {-1, 0}, PLAN_LEFT);
    event_of(80, r2, 120, {100, 100}, {40, 40}, {55, -55}, {0, 1}, PLAN_RIGHT);

    // DR-4: ownership by the hardest constituent, from D's tile and from J's
    event_of(80, radius_code(200), 240, {1600, 40, 200}, {0, 0, 0}, {-30, 20, 10}, {-1, 0, 1},
             PLAN_LEFT | PLAN_RIGHT);
    event_of(80, radius_code(200), 240, {1600, 40, 200}, {0, 0, 0}, {-30, 20, 10}, {-2, -1, 0}, PLAN_LEFT);

    // DR-12: a merge of saturated pt keeps eta
    event_of(80, r2, 0, {65535, 65535}, {300, 300}, {0, 10}, {0, 0}, KEEPS_ETA_300);

    // extremes of eta and of phi in the tile's frame, all merging
    event_of(80, distance_code(21'h1FFFFF), 240, {65535, 65535, 1, 65534}, {-512, 511, 511, -512},
             {-60, 59, -60, 59}, {-2, 2, 0, 0});

    // DR-6: saturated distances, one constituent, empty steps. R2 code 0xFFFF times a weight of one would
    // read as a masked candidate, so it must saturate to 0xFFFE and still be finalized.
    event_of(0, 16'hFFFE, 0, {1}, {0}, {0}, {0}, ONE_JET);
    event_of(0, 16'hFFFE, 0, {1, 1}, {-500, 500}, {-60, 59}, {0, 0});
    event_of(0, 16'hFFFF, 0, {1}, {0}, {0}, {0}, ONE_JET);
    open_event(0, 16'hFFFE, 240);
    for (int index = 0; index < K; index++)
      add(frame_slot(pick(1, 3), pick(-512, 511), pick(-300, 299)));
    plan_event();

    // zero beam distances tie, and go in row order
    open_event(0, 16'h0000, 60);
    for (int index = 0; index < K; index++)
      add(slot(pick(1, 65535), 0, 0, index % 4 == 3 ? near(1) : tile));
    plan_event();

    // jets found in consecutive steps
    event_of(20, radius_code(40), 0, {400, 360, 320, 280, 240, 200, 160}, {-450, -300, -150, 0, 150, 300, 450},
             {0, 10, -10, 20, -20, 30, -30}, {0, 0, 0, 0, 0, 0, 0}, PLAN_STEPS);

    // more band jets than places, the owned jet found last
    event_of(40, radius_code(100), 240, {500, 490, 480, 470, 460, 450, 60}, {-450, -270, -90, 90, 270, 450, 0},
             {0, 0, 0, 0, 0, 0, 0}, {2, -2, 2, -2, 2, -2, 0});

    // merges where the band row is the harder one, and where the own row is
    event_of(20, r2, 120, {30, 900, 900, 30}, {-300, -290, 300, 310}, {55, -55, -55, 55}, {0, 1, 0, -1});

    // capture window edges
    band_probe(0, {59, -60, -60, 59}, {-1, 1, 0, 0});
    band_probe(1, {59, 58, -60, -59}, {-1, -1, 1, 1});
    band_probe(120, {-60, 59, 59, -60}, {-1, -2, 1, 2});
    band_probe(240, {-60, 59, 59, -60}, {-2, -3, 2, 3});
    band_probe(240, {0, 0, 50, -50}, {6, -5, -4, 4});
    band_probe(0, {60, -61, 0, 0}, {0, 0, 0, 0});

    // merge chain of K constituents
    open_event(20, r2, 240);
    for (int index = 0; index < K; index++)
      add(frame_slot(pick(1, 4000), pick(-20, 20), pick(-20, 20)));
    plan_event(0, 1);

    // threshold out of reach
    event_of(65535, r2, 120, {65535, 65535}, {0, 0}, {0, 0}, {0, 1});

    // data words outside events, and an aborted event
    plan_loose({slot(400, 0, 0, tile), slot(400, 200, 0, tile)});
    plan_loose({slot(400, -200, 0, tile), slot(400, 400, 0, tile)});
    event_of(20, r2, 60, {400, 500}, {0, 300}, {0, 20}, {0, 0}, PLAN_ABORT);
    plan_loose({slot(300, 0, 0, tile), slot(300, 200, 0, tile)});
    plan_loose({slot(300, -300, 0, tile), slot(300, 300, 0, tile)});

    // a header restart, with control words of other types
    open_event(20, r2, 60);
    add(slot(400, 0, 0, tile));
    add(slot(500, 300, 20, tile));
    add_word(header(event_words[0][7:0], 100, radius_code(300), 0));
    add(slot(700, -100, 0, tile));
    add_word({40'h12345_67890, 4'hF, 4'h3, 32'hDEAD_BEEF});
    add(slot(600, 100, 0, near(1)));
    add_word({40'hFFFFF_FFFFF, 4'hF, 4'h0, 32'h0000_0000});
    add(slot(800, -400, 0, tile));
    add_word({40'h0, 4'hF, 4'hF, 32'hFFFF_FFFF});
    plan_event(0, 2);

    // dropped count saturates
    open_event(20, r2, 0);
    for (int index = 0; index < 280; index++)
      add(slot(pick(1, 2000), pick(-512, 511), pick(-60, 59), tile));
    plan_event();

    // event numbers at the end of the range
    event_number = 255;
    event_of(20, r2, 120, {300}, {0}, {0}, {1});
    event_of(20, r2, 120, {300}, {0}, {0}, {0});
  endtask

  // random events

  task automatic plan_random(input int max_gap, input bit allow_abort);
    int bands[7] = '{0, 1, 60, 120, 121, 200, 240};
    int centres[4];
    int centre_count = pick(1, 4);
    int slots = pick(0, 2 * K + 6);
    int threshold = pick(0, 3) == 0 ? pick(0, 2) : pick(0, 300);
    logic [15:0] r2 = radius_code(pick(30, 420));
    int band = pick(0, 4) == 0 ? pick(0, 240) : bands[pick(0, 6)];
    bit abort = allow_abort && pick(0, 9) == 0;

    if (pick(0, 15) == 0)
      r2 = pick(0, 1) == 0 ? 16'h0000 : 16'hFFFE;
    foreach (centres[index])
      centres[index] = pick(-400, 400);
    open_event(threshold, r2, band);
    for (int index = 0; index < slots; index++) begin
      int pt;
      int eta;
      int phi;
      case (pick(0, 9))
        0: pt = 0;
        1: pt = pick(1, 4);
        2: pt = 65535 - pick(0, 3);
        default: pt = pick(1, 255) << pick(0, 8);
      endcase
      if (pick(0, 2) == 0) begin
        eta = pick(-512, 511);
        phi = pick(-420, 419);
      end else begin
        int centre = centres[pick(0, centre_count - 1)];
        eta = centre + pick(-60, 60);
        phi = centre / 2 + pick(-60, 60);
        eta = eta > 511 ? 511 : eta < -512 ? -512 : eta;
      end
      add(frame_slot(pt, eta, phi));
      if (pick(0, 30) == 0) begin
        logic [79:0] stray = random_80();
        add_word(pick(0, 1) == 0 ? 80'd0 : {stray[79:40], 4'hF, 4'(pick(3, 15)), stray[31:0]});
      end
    end
    plan_event(abort ? PLAN_ABORT : 0, max_gap);
    if (pick(0, 4) == 0)
      plan_loose(random_data_word());
  endtask

  // tests

  // trailers exactly one event period apart, the words spread through each period
  task automatic test_workload(input int events);
    int next_trailer = cycle + 2 + 200;
    int first_threshold;
    int first_radius;
    logic [39:0] first_slots[$];
    collect_summaries = 1'b1;
    for (int number = 0; number < events; number++) begin
      int spare;

      // the last event repeats the first, so that the mean spacing of the
      // summaries is not biased by a different count of band jets at the ends
      if (number == 0) begin
        first_threshold = pick(40, 120);
        first_radius = pick(150, 260);
        for (int index = pick(K, 3 * K); index > 0; index--)
          first_slots.push_back(frame_slot(pick(4, 2000), pick(-512, 511), pick(-180, 179)));
      end
      if (number == 0 || number == events - 1) begin
        open_event(first_threshold, radius_code(first_radius), 120);
        foreach (first_slots[index])
          add(first_slots[index]);
      end else begin
        open_event(pick(40, 120), radius_code(pick(150, 260)), 120);
        for (int index = pick(K, 3 * K); index > 0; index--)
          add(frame_slot(pick(4, 2000), pick(-512, 511), pick(-180, 179)));
      end
      close_words();
      idle(pick(2, 20));
      spare = (next_trailer - cycle - 2 - event_words.size()) / (event_words.size() + 1);
      send_words(event_words.size(), spare > 8 ? 8 : spare);
      while (cycle + 2 < next_trailer)
        drive(1'b0, random_80());
      send_trailer(1'b0, 1'b0, 1'b0);
      if (trailer_cycle[event_count] != next_trailer)
        fail($sformatf("workload trailer at cycle %0d, planned %0d", trailer_cycle[event_count], next_trailer));
      next_trailer += lrj_pkg::EVENT_SPACING;
    end
    finish_events();
  endtask

  task automatic test_reset();
    // reset while clustering, with the next event's capture open and traffic on both streams
    traffic_percent = 20;
    event_of(20, radius_code(60), 120, {300, 310, 320, 330, 340, 350}, {-480, -300, -120, 60, 240, 420},
             {0, 10, 20, -10, -20, 0}, {1, 0, 0, 0, 1, 0});
    play_plan();
    open_event(30, radius_code(120), 60);
    for (int index = 0; index < K; index++)
      add(slot(pick(50, 900), pick(-512, 511), pick(-60, 59), tile));
    close_words();
    send_words(event_words.size() / 2, 2);
    while (expected_words.size() > 3)
      idle(1);
    reset_tile(3, tile, 1'b1);
    repeat (3) drive(1'b1, random_data_word());
    idle(BUSY_CYCLES + 40);

    // a clean event after it
    event_of(20, radius_code(60), 120, {300, 310, 320, 330, 340, 350}, {-480, -300, -120, 60, 240, 420},
             {0, 0, 0, 0, 0, 0}, {0, 0, 0, 0, 0, 0});
    play_plan();
    finish_events();

    // one-cycle reset in mid capture, then a header in the first cycle after it
    open_event(20, default_r2(), 120);
    for (int index = 0; index < K; index++)
      add(slot(pick(50, 900), pick(-512, 511), pick(-60, 59), tile));
    close_words();
    send_words(event_words.size() / 2, 0);
    reset_tile(1, tile, 1'b1);
    event_of(20, radius_code(60), 0, {300, 310, 320, 330, 340}, {-480, -280, -80, 120, 320}, {0, 0, 0, 0, 0},
             {0, 0, 0, 0, 0});
    play_plan();
    finish_events();

    // reset while band jets and the summary wait behind upstream traffic
    traffic_percent = 100;
    event_of(20, radius_code(60), 240, {300, 310, 320, 330, 340, 350}, {-480, -300, -120, 60, 240, 420},
             {0, 0, 0, 0, 0, 0}, {1, -2, 1, -2, 1, -2});
    play_plan();
    idle(BUSY_CYCLES + 20);
    reset_tile(2, tile, 1'b0);
    traffic_percent = 10;
    idle(50);
    event_of(20, radius_code(60), 240, {300, 310, 320, 330, 340, 350}, {-480, -300, -120, 60, 240, 420},
             {0, 0, 0, 0, 0, 0}, {-1, 0, 1, -1, 0, 1});
    play_plan();

    // reset while owned jets are coming out, then events back to back
    traffic_percent = 0;
    finish_events();
    event_of(20, radius_code(40), 0, {400, 360, 320, 280, 240, 200}, {-450, -300, -150, 0, 150, 300},
             {0, 10, -10, 20, -20, 30}, {0, 0, 0, 0, 0, 0});
    play_plan();
    while (expected_words.size() > 5)
      idle(1);
    idle(pick(1, 16));
    reset_tile(4, tile, 1'b1);
    repeat (3) plan_random(1, 1'b0);
    play_plan();
    finish_events();
  endtask

  task automatic test_short_reset();
    // owned jets held in their places by upstream traffic, mid-clustering
    traffic_percent = 100;
    event_of(20, radius_code(60), 0, {300, 310, 320, 330, 340, 350}, {-480, -300, -120, 60, 240, 420},
             {0, 10, -10, 20, -20, 30}, {0, 0, 0, 0, 0, 0});
    play_plan();
    idle(K + 9 + lrj_pkg::STEP_CYCLES * 4);
    traffic_percent = 0;
    reset_tile(1, tile, 1'b1);
    idle(40);
    event_of(20, radius_code(60), 120, {300, 310, 320, 330, 340, 350}, {-480, -300, -120, 60, 240, 420},
             {0, 0, 0, 0, 0, 0}, {0, 1, 0, -1, 0, 0});
    play_plan();
    finish_events();

    // band jets and the summary held after the last step
    traffic_percent = 100;
    event_of(20, radius_code(60), 240, {300, 310, 320, 330, 340, 350}, {-480, -300, -120, 60, 240, 420},
             {0, 0, 0, 0, 0, 0}, {0, 1, -2, 1, -2, 2});
    play_plan();
    idle(BUSY_CYCLES + 20);
    traffic_percent = 0;
    reset_tile(1, tile, 1'b0);

    // events straight after, the first header in the first cycle with the tile's own reset high
    repeat (3) plan_random(1, 1'b0);
    play_plan();
    finish_events();
  endtask

  task automatic test_busy_jets();
    traffic_percent = 60;
    traffic_burst = 40;
    repeat (14) plan_random(2, 1'b1);
    play_plan();
    finish_events();

    // the stream full while the tile holds all its words, then freed
    traffic_percent = 100;
    traffic_burst = 0;
    event_of(20, default_r2(), 120, {400, 500, 600, 700}, {-400, -130, 130, 400}, {0, 0, 0, 0}, {0, 0, 1, -1});
    play_plan();
    idle(BUSY_CYCLES + 200);
    traffic_percent = 0;
    finish_events();

    // one free cycle in many
    traffic_percent = 92;
    repeat (3) plan_random(0, 1'b0);
    play_plan();
    traffic_percent = 0;
    finish_events();
  endtask

  task automatic test_sectors();
    jet_word_t edge_words[12][$];
    int edge_tile[12];
    for (int sector = 0; sector < 12; sector++) begin
      reset_tile(3, sector, 1'b0);
      idle(2);

      // DR-2 pair across each edge; every edge is seen by the tiles on both sides
      for (int side = 0; side < 2; side++) begin
        int edge_sector = near(side - 1);
        event_of(80, default_r2(), 120, {100, 100}, {40, 40}, {55, -55}, {side - 1, side});
        play_plan();
        if (edge_words[edge_sector].size() == 0) begin
          edge_words[edge_sector] = last_out;
          edge_tile[edge_sector] = sector;
        end else begin
          compare_edge(edge_words[edge_sector], edge_tile[edge_sector], last_out);
        end
      end

      // constituents at every ring distance up to three sectors
      event_of(20, default_r2(), 240, {388, 392, 396, 400, 404, 408, 412}, {-480, -330, -180, -30, 120, 270, 420},
               {-30, -20, -10, 0, 10, 20, 30}, {-3, -2, -1, 0, 1, 2, 3});
      play_plan();
      finish_events();
    end
  endtask

  // Partners share one power-of-two pt, which gives every weight a zero mantissa and makes the products exact.
  // R2 is the code of the partners' dR2, so each partner pair ties with the lower row's beam (above 0) or beats
  // it by one code step (above 1). A dR2 that is off by a few units then changes a merge.
  task automatic tie_event(input int power, input int eta_steps[$], input int phi_steps[$], input int rotation,
                           input bit lead, input int above);
    int groups = lead ? K / 2 - 1 : K / 2;
    int radius = eta_steps[0] * eta_steps[0] + phi_steps[0] * phi_steps[0];
    open_event(20, distance_code(21'(radius)) + 16'(above), 0);

    // a single row ahead moves the partners to odd rows
    if (lead)
      add(frame_slot(1 << power, -400, 0));
    for (int group = 0; group < groups; group++) begin
      int shape = (group + rotation) % eta_steps.size();
      int eta = -400 + 160 * (group + int'(lead));
      int phi = group % 2 == 0 ? -30 : 25;
      int eta_sign = (group / 2) % 2 == 0 ? 1 : -1;
      int phi_sign = group % 3 == 0 ? 1 : -1;
      add(frame_slot(1 << power, eta, phi));
      add(frame_slot(1 << power, eta + eta_sign * eta_steps[shape], phi + phi_sign * phi_steps[shape]));
    end
    plan_event();
  endtask

  // The rows merged and partner combine first. The merged row then lies closer to the observer than any beam,
  // which it did not before the merge, and a pair distance that is not rewritten after the merge is seen.
  task automatic stale_event(input int observer, input int merged, input int partner);
    int singles = 0;
    open_event(20, radius_code(40), 0);
    for (int row = 0; row < K; row++)
      if (row == observer)
        add(slot(256, 0, 10, tile));
      else if (row == merged)
        add(slot(256, -10, -20, tile));
      else if (row == partner)
        add(slot(256, 10, -20, tile));
      else begin
        // isolated rows
        add(slot(256, (singles % 2 == 0 ? -1 : 1) * (120 + 90 * (singles / 4)), singles % 4 < 2 ? 0 : 50, tile));
        singles++;
      end
    plan_event();
  endtask

  // Two clusters of coincident rows, at a dR2 with its leading one at bit msb. Each cluster merges at distance
  // zero first, and pt stays a power of two, so the last pair ties with the harder beam or lies one code step
  // below it. All K rows are used, because a shorter event places its rows differently in the array.
  task automatic wide_event(input int msb, input int above);
    int target = (1 << msb) + (1 << msb) / 4;
    int eta_step = 0;
    int phi_step = 0;
    int radius;
    int pt = 1 << (4 + msb % 9);
    while ((eta_step + 1) * (eta_step + 1) <= target && eta_step < 1023)
      eta_step++;
    while ((phi_step + 1) * (phi_step + 1) <= target - eta_step * eta_step)
      phi_step++;
    radius = eta_step * eta_step + phi_step * phi_step;
    open_event(8, distance_code(21'(radius)) + 16'(above), 240);
    for (int row = 0; row < K; row++)
      if (row == 0 || row >= K - 3)
        add(frame_slot(pt, -eta_step / 2 - eta_step % 2, -phi_step / 2));
      else
        add(frame_slot(pt, eta_step / 2, phi_step / 2 + phi_step % 2));
    plan_event();
  endtask

  task automatic test_distances();
    for (int above = 0; above < 2; above++)
      for (int lead = 0; lead < 2; lead++) begin
        for (int rotation = 0; rotation < 4; rotation++)
          tie_event(8, {20, 22, 10, 4}, {10, 4, 20, 22}, rotation, lead, above);
        for (int rotation = 0; rotation < 6; rotation++)
          tie_event(6 + rotation, {18, 17, 15, 1, 6, 10}, {1, 6, 10, 18, 17, 15}, rotation, lead, above);
        for (int rotation = 0; rotation < 3; rotation++)
          tie_event(4 + 4 * rotation, {74, 71, 70}, {7, 22, 25}, rotation, lead, above);
      end
    play_plan();

    stale_event(0, 9, 10);
    stale_event(11, 2, 5);
    stale_event(4, 6, 11);
    stale_event(7, 1, 3);
    play_plan();

    for (int msb = 0; msb < 21; msb++) begin
      wide_event(msb, 0);
      wide_event(msb, 1);
    end
    play_plan();
  endtask

  task automatic compare_edge(input jet_word_t first[$], input int first_tile, input jet_word_t second[$]);
    int owned = 0;
    int shift = 120 * ((tile - first_tile + 18) % 12 - 6);
    if (first.size() != second.size()) begin
      fail($sformatf("edge event gave %0d words in sector %0d and %0d in sector %0d", first.size(), first_tile,
                     second.size(), tile));
      return;
    end
    foreach (first[index]) begin
      if (first[index][57])
        continue;
      if (first[index][25:0] !== second[index][25:0] || first[index][48:40] !== second[index][48:40]
          || int'($signed(first[index][35:26])) - int'($signed(second[index][35:26])) != shift)
        fail($sformatf("edge event: %s in sector %0d, %s in sector %0d", jet_text(first[index]), first_tile,
                       jet_text(second[index]), tile));
      owned += int'(first[index][43:40] == first[index][39:36]) + int'(second[index][43:40] == second[index][39:36]);
    end
    if (owned != 1)
      fail($sformatf("edge event owned %0d times by sectors %0d and %0d", owned, first_tile, tile));
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("sector=%d", tile))
      ;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    sector_in = 4'(tile);
    event_random ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    traffic_random ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      upstream_traffic();
    join_none

    // initial reset; the first header comes in the first cycle the tile's own reset is high
    repeat (10) drive(1'b0, '0);
    next_cycle();
    rst_in_n = 1'b1;

    case (test_name)
      "directed": begin
        cycle_limit = 40000;
        plan_directed();
        play_plan();
      end
      "random": begin
        cycle_limit = 40000;
        repeat (80) plan_random(3, 1'b1);
        play_plan();
      end
      "workload": begin
        cycle_limit = 20000;
        test_workload(30);
      end
      "reset": begin
        cycle_limit = 20000;
        test_reset();
      end
      "short_reset": begin
        cycle_limit = 20000;
        test_short_reset();
      end
      "busy_jets": begin
        cycle_limit = 30000;
        test_busy_jets();
      end
      "distances": begin
        cycle_limit = 40000;
        test_distances();
      end
      "sectors": begin
        cycle_limit = 30000;
        test_sectors();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_events();

    if (step_gap_max > 0)
      $display("FIGURE step_cycles %0d", step_gap_max);
    if (summary_cycles.size() > 1)
      $display("FIGURE event_period_cycles %0.2f",
               real'(summary_cycles[$] - summary_cycles[0]) / real'(summary_cycles.size() - 1));
    $display("test %s, sector %0d: %0d events, %0d errors", test_name, tile, event_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

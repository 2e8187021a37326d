module lrj_model_test;

  import lrj_pkg::*;
  import lrj_model_pkg::*;

  int passed = 0;
  int failed = 0;
  int unsigned random_state = 32'h2545F491;

  in_word_t stream0[$];
  in_word_t stream1[$];
  int cycle = 0;

  config_t cfg;
  jet_word_t jets[$];
  jet_word_t ring_jets[$];
  jet_word_t trailer;
  word_t row0[$];
  word_t row1[$];
  jet_word_t out[$];
  int slots_cleared;
  int words_dropped;

  // bookkeeping

  function automatic void check(input bit condition, input string name, input string detail = "", input bit quiet = 1'b0);
    if (condition) begin
      passed++;
      if (!quiet)
        $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  function automatic int draw(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // inputs, pt in 0.25 GeV and angles in pi/720

  function automatic int gev(input int value);
    return 4 * value;
  endfunction

  function automatic logic [39:0] slot(input int pt, input int eta, input int local_phi, input int sector);
    return {4'(sector), 10'(local_phi), 10'(eta), 16'(pt)};
  endfunction

  function automatic logic [39:0] slot_at(input int pt, input int eta, input int global_phi);
    int shifted = ((global_phi + 60) % 1440 + 1440) % 1440;
    return slot(pt, eta, shifted % 120 - 60, shifted / 120);
  endfunction

  function automatic void new_event();
    stream0 = {};
    stream1 = {};
    cycle = 0;
  endfunction

  function automatic void add(input int stream, input logic [39:0] slot0, input logic [39:0] slot1 = 40'd0);
    in_word_t word;
    word.cycle = cycle;
    word.data = {slot1, slot0};
    word.last = 1'b0;
    if (stream == 0)
      stream0.push_back(word);
    else
      stream1.push_back(word);
  endfunction

  function automatic void close_event();
    if (stream0.size() == 0)
      add(0, 40'd0);
    if (stream1.size() == 0)
      add(1, 40'd0);
    stream0[stream0.size() - 1].last = 1'b1;
    stream1[stream1.size() - 1].last = 1'b1;
  endfunction

  function automatic config_t make_config(input int threshold, input int r2, input int band);
    config_t c;
    c.threshold = 16'(threshold);
    c.r2 = 21'(r2);
    c.band = 8'(band);
    return c;
  endfunction

  // jets

  function automatic bit same_jets(input jet_word_t a[$], input jet_word_t b[$]);
    jet_word_t sorted_a[$] = a;
    jet_word_t sorted_b[$] = b;
    if (a.size() != b.size())
      return 1'b0;
    sorted_a.sort();
    sorted_b.sort();
    foreach (sorted_a[i])
      if (sorted_a[i] !== sorted_b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int count_word(input jet_word_t q[$], input jet_word_t word);
    int n = 0;
    foreach (q[i])
      if (q[i] === word)
        n++;
    return n;
  endfunction

  function automatic string jet_text(input jet_word_t jet);
    return $sformatf("(pt %0d eta %0d phi %0d sector %0d count %0d)", jet[15:0], $signed(jet[25:16]), jet[36:26],
                     jet[40:37], jet[45:41]);
  endfunction

  function automatic string jets_text(input jet_word_t q[$]);
    string text = "";
    foreach (q[i])
      text = {text, " ", jet_text(q[i])};
    return text;
  endfunction

  function automatic jet_word_t expected_jet(input int pt, input int eta, input int global_phi, input int sector,
                                             input int count);
    return {10'd0, 8'd0, 5'(count), 4'(sector), 11'(global_phi), 10'(eta), 16'(pt)};
  endfunction

  // top against the full ring; every constituent lands in exactly one finalized row
  function automatic bit ring_matches(input string name, input bit quiet = 1'b0);
    int finalized;
    int constituents = constituent_count(stream0, stream1);
    bit same;
    top_event(stream0, stream1, cfg, 8'd0, jets, trailer);
    ring_event(stream0, stream1, cfg, 8'd0, ring_jets, finalized);
    same = same_jets(jets, ring_jets);
    check(same && int'(trailer[15:8]) == jets.size(), {name, " top equals ring"},
          {"top", jets_text(jets), " ring", jets_text(ring_jets)}, quiet);
    check(finalized == constituents, {name, " every constituent once"},
          $sformatf("%0d of %0d", finalized, constituents), quiet);
    return same;
  endfunction

  function automatic void tile_output(input int tile);
    frame_event(stream0, stream1, cfg, 8'd0, 1'b0, row0, row1, slots_cleared, words_dropped);
    tile_event(4'(tile), tile < 6 ? row0 : row1, out);
  endfunction

  // arithmetic

  task automatic arithmetic_cases();
    int bad = 0;
    logic [15:0] previous = 16'd0;

    check(weight_of(16'd1) == 16'(EXP_BIAS << 10), "weight of pt 1 is 1.0");
    check(recip_table(8'd0) == 12'd4095 && recip_table(8'd255) == 12'd2052, "reciprocal table ends");
    check(dist_from_int(21'd0) == 16'd0 && dist_from_int(21'd1) == 16'(EXP_BIAS << 10), "conversion of 0 and 1");
    check(dist_mul(DIST_MAX, DIST_MAX) == DIST_MAX, "product saturates");
    check(dist_mul({6'd63, 10'h3FF}, 16'(EXP_BIAS << 10)) == DIST_MAX, "product never gives the masked code");
    check(dist_mul(16'h0400, 16'h0400) == 16'd0 && dist_mul(16'd0, DIST_MAX) == 16'd0, "product underflows to zero");

    // conversion truncates and is monotonic
    for (int n = 1; n < (1 << 21); n++) begin
      logic [15:0] code = dist_from_int(21'(n));
      longint low = longint'({1'b1, code[9:0]}) << (int'(code[15:10]) - EXP_BIAS);
      if (code < previous || low > longint'(n) << 10 || longint'(n) << 10 >= low + (longint'(1) << (int'(code[15:10]) - EXP_BIAS)))
        bad++;
      previous = code;
    end
    check(bad == 0, "conversion of every 21-bit integer", $sformatf("%0d wrong", bad));

    // weight within the table's precision of 1/pt^2
    bad = 0;
    for (int pt = 1; pt < 65536; pt++) begin
      logic [15:0] code = weight_of(16'(pt));
      longint scaled = longint'({1'b1, code[9:0]}) * longint'(pt) * longint'(pt);
      longint one = longint'(1) << (46 - int'(code[15:10]));
      if (scaled * 1024 < one * 1023 || scaled * 4096 > one * 4225)
        bad++;
    end
    check(bad == 0, "weight of every pt", $sformatf("%0d wrong", bad));

    // product is the truncated exact product
    bad = 0;
    for (int trial = 0; trial < 100000; trial++) begin
      logic [15:0] a = {6'(draw(20, 45)), 10'(draw(0, 1023))};
      logic [15:0] b = {6'(draw(20, 45)), 10'(draw(0, 1023))};
      logic [15:0] c = dist_mul(a, b);
      longint exact = longint'({1'b1, a[9:0]}) * longint'({1'b1, b[9:0]});
      int shift = int'(c[15:10]) - int'(a[15:10]) - int'(b[15:10]) + 46;
      if (shift < 0 || longint'({1'b1, c[9:0]}) << shift > exact || exact >= longint'({1'b1, c[9:0]} + 1) << shift)
        bad++;
    end
    check(bad == 0, "product of random codes", $sformatf("%0d wrong", bad));
  endtask

  // own jet behind four band jets
  task automatic owned_jet_first();
    cfg = make_config(80, 52524, 120);
    new_event();
    add(0, slot(gev(200), -300, 0, 0), slot(gev(200), 300, 0, 0));
    add(1, slot(gev(50), 0, 0, 1));
    cycle++;
    add(0, slot(gev(200), -300, 0, 2), slot(gev(200), 300, 0, 2));
    close_event();
    check(agreement_holds(stream0, stream1, cfg), "owned jet first: inside the agreement condition");
    void'(ring_matches("owned jet first"));
    check(count_word(jets, expected_jet(gev(50), 0, 120, 1, 1)) == 1, "owned jet first: 50 GeV jet once", jets_text(jets));
    tile_output(1);
    check(out.size() == 5 && out[0][15:0] == 16'(gev(50)) && out[0][43:40] == 4'd1
          && out[4][57] && out[4][7:0] == 8'd5 && out[4][23:16] == 8'd1,
          "owned jet first: tile 1 sends its own jet and drops a band jet");
  endtask

  // pair across a sector edge seen by both tiles
  function automatic int edge_pair(input int sector, input int pt_a, input int pt_b, input int eta_a, input int eta_b,
                                   input int phi_a, input int phi_b, input bit one_word);
    int next = (sector + 1) % 12;
    jet_word_t first[$];
    jet_word_t second[$];
    int errors = 0;
    new_event();
    if (one_word) begin
      add(0, slot(pt_a, eta_a, phi_a, sector), slot(pt_b, eta_b, phi_b, next));
    end else begin
      add(0, slot(pt_a, eta_a, phi_a, sector));
      add(1, slot(pt_b, eta_b, phi_b, next));
    end
    close_event();
    tile_output(sector);
    first = out;
    tile_output(next);
    second = out;
    if (first.size() != 2 || second.size() != 2)
      return 1;
    if (first[0][15:0] != second[0][15:0] || first[0][25:16] != second[0][25:16] || first[0][48:44] != 5'd2)
      errors++;
    if ((120 * sector + int'($signed(first[0][35:26])) + 1440) % 1440
        != (120 * next + int'($signed(second[0][35:26])) + 1440) % 1440)
      errors++;
    if ((first[0][43:40] == first[0][39:36]) == (second[0][43:40] == second[0][39:36]))
      errors++;
    top_event(stream0, stream1, cfg, 8'd0, jets, trailer);
    if (jets.size() != 1)
      errors++;
    return errors;
  endfunction

  task automatic sector_edges();
    int pt_pairs[4][2] = '{'{100, 100}, '{100, 37}, '{13, 250}, '{999, 3}};
    cfg = make_config(80, 52524, 120);
    check(edge_pair(0, gev(25), gev(25), 0, 0, 55, -55, 1'b0) == 0, "edge pair at global phi 55 and 65: one jet, one axis");
    void'(ring_matches("edge pair at global phi 55 and 65"));
    for (int sector = 0; sector < 12; sector++) begin
      int errors = 0;
      for (int da = 0; da < 30; da++)
        for (int db = 0; db < 30; db++)
          foreach (pt_pairs[p])
            errors += edge_pair(sector, pt_pairs[p][0], pt_pairs[p][1], draw(-20, 20), draw(-20, 20), 59 - da, -60 + db,
                                (da + db) % 2 == 0);
      check(errors == 0, $sformatf("edge sweep %0d/%0d: identical axes in both frames", sector, (sector + 1) % 12),
            $sformatf("%0d errors", errors));
    end
  endtask

  // equal distances to two partners, in two arrival orders
  task automatic equal_distances();
    cfg = make_config(80, 40000, 240);
    for (int order = 0; order < 2; order++) begin
      string name = $sformatf("equal distances order %0d", order);
      new_event();
      if (order == 0) begin
        add(0, slot_at(gev(20), 0, 530));
        add(1, slot_at(gev(100), 0, 720));
        cycle++;
        add(1, slot_at(gev(20), 0, 910));
      end else begin
        add(0, slot_at(gev(100), 0, 720), slot_at(gev(20), 0, 910));
        cycle++;
        add(1, slot_at(gev(20), 0, 530));
      end
      close_event();
      void'(ring_matches(name));
      check(jets.size() == 1 && jets[0] == expected_jet(gev(120), 0, order == 0 ? 688 : 751, 6, 2),
            {name, ": one 120 GeV jet"}, jets_text(jets));
    end
  endtask

  // soft partner links a hard jet outside the sector to a jet inside it, at every rotation and mirrored
  function automatic int turn(input int phi, input int rotation, input bit mirror);
    return ((mirror ? -phi : phi) + 120 * rotation + 2880) % 1440;
  endfunction

  task automatic hardest_sector_owns();
    cfg = make_config(80, 40000, 240);
    for (int rotation = 0; rotation < 12; rotation++)
      for (int mirror = 0; mirror < 2; mirror++) begin
        string name = $sformatf("hardest sector owns, rotation %0d%s", rotation, mirror ? " mirrored" : "");
        int phi_j = turn(130, rotation, mirror != 0);
        new_event();
        add(0, slot_at(gev(400), 0, turn(-150, rotation, mirror != 0)), slot_at(gev(10), 0, turn(20, rotation, mirror != 0)));
        add(1, slot_at(gev(50), 0, phi_j));
        close_event();
        check(agreement_holds(stream0, stream1, cfg), {name, ": inside the agreement condition"}, "", 1'b1);
        void'(ring_matches(name, 1'b1));
        check(count_word(jets, expected_jet(gev(50), 0, phi_j, ((phi_j + 60) % 1440) / 120, 1)) == 1 && jets.size() == 2,
              {name, ": 50 GeV jet once"}, jets_text(jets), 1'b1);
      end
  endtask

  // full buffer, own constituent last
  task automatic eviction();
    int band_sectors[4] = '{0, 1, 3, 4};
    cfg = make_config(80, 52524, 240);
    new_event();
    for (int n = 0; n < K; n++) begin
      add(n % 2, slot(2, n % 2 == 0 ? 400 : -400, draw(-60, 59), band_sectors[n % 4]));
      cycle += n % 2;
    end
    cycle++;
    add(0, slot(gev(100), 0, 0, 2));
    close_event();
    void'(ring_matches("eviction"));
    check(jets.size() == 1 && count_word(jets, expected_jet(gev(100), 0, 240, 2, 1)) == 1, "eviction: 100 GeV jet once",
          jets_text(jets));
    tile_output(2);
    check(out.size() == 2 && out[0][43:40] == 4'd2 && out[1][57] && out[1][15:8] == 8'd1,
          "eviction: tile 2 counts one dropped constituent");
  endtask

  // the most recent band entry leaves, wherever it sits
  task automatic eviction_order();
    cfg = make_config(80, 100, 240);
    for (int band_entries = 1; band_entries <= 2; band_entries++) begin
      string name = band_entries == 1 ? "eviction order, one band entry" : "eviction order, two band entries";
      new_event();
      add(0, slot(gev(60), -400, 0, 1));
      if (band_entries == 2)
        add(1, slot(gev(70), 400, 0, 3));
      cycle++;
      for (int n = band_entries; n < K; n++) begin
        add(0, slot(10, -200 + 30 * n, 0, 2));
        cycle++;
      end
      add(0, slot(gev(100), 0, 0, 2));
      close_event();
      tile_output(2);
      if (band_entries == 1)
        check(out.size() == 2 && out[0][15:0] == 16'(gev(100)) && out[1][57] && out[1][7:0] == 8'd1
              && out[1][15:8] == 8'd1, {name, ": band entry evicted"});
      else
        check(out.size() == 3 && out[0][15:0] == 16'(gev(100)) && out[1][15:0] == 16'(gev(60))
              && out[2][7:0] == 8'd2 && out[2][15:8] == 8'd1, {name, ": later band entry evicted"});
    end
  endtask

  task automatic small_events();
    int finalized;

    // no constituents
    cfg = make_config(80, 52524, 120);
    new_event();
    close_event();
    top_event(stream0, stream1, cfg, 8'd7, jets, trailer);
    check(jets.size() == 0 && trailer == 64'd7, "no constituents: trailer only");
    tile_output(4);
    check(out.size() == 1 && out[0] == {6'd0, 1'b1, 8'd0, 5'd0, 4'd0, 4'd4, 36'd0}, "no constituents: summary only");

    // one constituent, above and at the threshold
    new_event();
    add(1, slot(gev(30), 50, 10, 7));
    close_event();
    void'(ring_matches("one constituent"));
    check(jets.size() == 1, "one constituent: one jet");
    new_event();
    add(1, slot(80, 50, 10, 7));
    close_event();
    top_event(stream0, stream1, cfg, 8'd0, jets, trailer);
    check(jets.size() == 0, "one constituent at the threshold: no jet");

    // K constituents, one jet
    new_event();
    for (int n = 0; n < K; n++)
      add(n % 2, slot(gev(5 + 3 * n), draw(-20, 20), draw(-20, 20), 3));
    close_event();
    check(agreement_holds(stream0, stream1, cfg), "K constituents in one jet: inside the agreement condition");
    void'(ring_matches("K constituents in one jet"));
    check(jets.size() == 1 && int'(jets[0][45:41]) == K, "K constituents in one jet: count K", jets_text(jets));

    // K isolated constituents of equal pt, four places in arrival order
    cfg = make_config(80, 100, 0);
    new_event();
    for (int n = 0; n < K; n++) begin
      add(0, slot(gev(30), -240 + 40 * n, 0, 9));
      cycle++;
    end
    close_event();
    top_event(stream0, stream1, cfg, 8'd0, jets, trailer);
    ring_event(stream0, stream1, cfg, 8'd0, ring_jets, finalized);
    check(ring_jets.size() == K && jets.size() == QUEUE_PLACES && int'(trailer[31:24]) == K - QUEUE_PLACES
          && same_jets(jets, '{expected_jet(gev(30), -240, 1080, 9, 1), expected_jet(gev(30), -200, 1080, 9, 1),
                               expected_jet(gev(30), -160, 1080, 9, 1), expected_jet(gev(30), -120, 1080, 9, 1)}),
          "K isolated jets: first four kept, rest counted", {"top", jets_text(jets)});

    // largest distances
    cfg = make_config(0, (1 << 21) - 1, 0);
    new_event();
    add(0, slot(1, -512, -60, 4), slot(1, 511, 59, 4));
    close_event();
    void'(ring_matches("largest distances"));
    check(jets.size() == 1 && jets[0][15:0] == 16'd2, "largest distances: pt 1 pair merges", jets_text(jets));
  endtask

  // saturated pt keeps the full sum in the reciprocal
  task automatic saturated_pt();
    cfg = make_config(80, 52524, 120);
    new_event();
    add(0, slot(65535, 300, 0, 4), slot(65535, 300, 10, 4));
    close_event();
    void'(ring_matches("saturated pt"));
    check(jets.size() == 1 && jets[0] == expected_jet(65535, 300, 485, 4, 2), "saturated pt: eta stays 300",
          jets_text(jets));
  endtask

  task automatic framer_cases();
    bit only_ends;

    // sectors 12 to 15 in input slots
    cfg = make_config(80, 52524, 120);
    new_event();
    add(0, slot(gev(60), 0, 0, 2), {40{1'b1}});
    add(1, {40{1'b1}}, slot(gev(40), 100, 0, 8));
    cycle++;
    add(0, slot(100, 0, 0, 12), slot(100, 0, 0, 13));
    add(1, slot(100, 0, 0, 14));
    close_event();
    frame_event(stream0, stream1, cfg, 8'd0, 1'b0, row0, row1, slots_cleared, words_dropped);
    only_ends = 1'b1;
    foreach (row0[w])
      if (row0[w][39:36] == 4'd15 && w != 0 && w != row0.size() - 1)
        only_ends = 1'b0;
    foreach (row1[w])
      if (row1[w][39:36] == 4'd15 && w != 0 && w != row1.size() - 1)
        only_ends = 1'b0;
    check(slots_cleared == 5 && only_ends, "sectors 12 to 15: cleared and counted",
          $sformatf("%0d cleared", slots_cleared));
    void'(ring_matches("sectors 12 to 15"));
    check(jets.size() == 2, "sectors 12 to 15: both real jets", jets_text(jets));

    // stream 0 ahead of stream 1 in one cycle
    new_event();
    add(1, slot(gev(30), 0, 0, 5));
    add(0, slot(gev(40), 0, 0, 4));
    close_event();
    frame_event(stream0, stream1, cfg, 8'd0, 1'b0, row0, row1, slots_cleared, words_dropped);
    check(row0.size() == 4 && row0[1][15:0] == 16'(gev(40)) && row1.size() == 4 && row1[1][15:0] == 16'(gev(40)),
          "global order: stream 0 first in a cycle");

    // words beyond N_WORDS
    new_event();
    for (int n = 0; n < WORDS_PER_STREAM + 2; n++) begin
      add(0, n < WORDS_PER_STREAM ? slot(1, -400 + 16 * n, 0, 0) : slot(gev(100), 0, 0, 3));
      cycle++;
    end
    close_event();
    frame_event(stream0, stream1, cfg, 8'd0, 1'b0, row0, row1, slots_cleared, words_dropped);
    check(words_dropped == 2 && row0.size() == WORDS_PER_STREAM + 2, "word limit: two words dropped");
    void'(ring_matches("word limit"));
    check(jets.size() == 0, "word limit: dropped jet absent");

    // abort trailer
    new_event();
    add(0, slot(gev(100), 0, 0, 1));
    close_event();
    frame_event(stream0, stream1, cfg, 8'd3, 1'b1, row0, row1, slots_cleared, words_dropped);
    tile_event(4'd1, row0, out);
    check(out.size() == 0 && row0[row0.size() - 1] == {40'd0, 4'd15, 4'd2, 23'd0, 1'b1, 8'd3}, "abort: no tile output");
  endtask

  // random isolated groups, shuffled over both streams
  function automatic config_t random_event();
    config_t c;
    int radius = draw(40, 229);
    logic [39:0] slots[$];
    c = make_config(draw(0, 160), radius * radius, draw(0, 240));
    for (int g = draw(1, 8); g > 0; g--) begin
      int center_phi = draw(0, 1439);
      int center_eta = draw(-400, 400);
      int spread = draw(0, radius / 3);
      int step = draw(0, 3) == 0 ? draw(radius / 3, radius - 1) : 0;
      for (int m = draw(1, 4); m > 0; m--) begin
        slots.push_back(slot_at(draw(0, 7) == 0 ? draw(1, 65535) : draw(1, 600), center_eta + draw(-spread, spread),
                                center_phi + draw(-spread, spread)));
        center_phi += step;
      end
    end
    if (draw(0, 3) == 0)
      slots.push_back({4'(draw(12, 15)), 36'(draw(0, 1 << 30))});
    for (int i = slots.size() - 1; i > 0; i--) begin
      int j = draw(0, i);
      logic [39:0] swap = slots[i];
      slots[i] = slots[j];
      slots[j] = swap;
    end
    new_event();
    while (slots.size() > 0) begin
      for (int stream = 0; stream < 2; stream++)
        if (slots.size() > 0 && draw(0, 2) != 0) begin
          logic [39:0] first = slots.pop_front();
          logic [39:0] second = slots.size() > 0 && draw(0, 1) == 1 ? slots.pop_front() : 40'd0;
          if (draw(0, 1) == 1)
            add(stream, first, second);
          else
            add(stream, second, first);
        end
      cycle++;
    end
    close_event();
    return c;
  endfunction

  task automatic random_sweep();
    int accepted = 0;
    int rejected = 0;
    int rejected_differ = 0;
    int finalized;
    while (accepted < 300 && rejected < 3000) begin
      cfg = random_event();
      if (agreement_holds(stream0, stream1, cfg)) begin
        void'(ring_matches($sformatf("random event %0d", accepted), 1'b1));
        accepted++;
      end else begin
        rejected++;
        top_event(stream0, stream1, cfg, 8'd0, jets, trailer);
        ring_event(stream0, stream1, cfg, 8'd0, ring_jets, finalized);
        if (!same_jets(jets, ring_jets))
          rejected_differ++;
      end
    end
    check(accepted == 300, "random sweep: 300 events inside the agreement condition", $sformatf("%0d", accepted));
    $display("random sweep: %0d events compared, %0d outside the condition, %0d of those differ from the ring",
             accepted, rejected, rejected_differ);
  endtask

  initial begin
    arithmetic_cases();
    owned_jet_first();
    sector_edges();
    equal_distances();
    hardest_sector_owns();
    eviction();
    eviction_order();
    small_events();
    saturated_pt();
    framer_cases();
    random_sweep();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

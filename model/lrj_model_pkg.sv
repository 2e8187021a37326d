package lrj_model_pkg;

  import lrj_pkg::*;

  typedef logic [79:0] word_t;
  typedef logic [63:0] jet_word_t;
  typedef struct { int cycle; logic [79:0] data; logic last; } in_word_t;
  typedef struct { logic [15:0] threshold; logic [20:0] r2; logic [7:0] band; } config_t;

  // one row of a working array, phi in the tile frame or global
  typedef struct {
    logic [15:0] pt;
    int eta;
    int phi;
    logic [3:0] sector;
    int count;
  } model_row_t;

  localparam int SECTORS = 12;
  localparam int SECTOR_PHI = 120;
  localparam int RING_PHI = 1440;
  localparam int BAND_MAX = 240;
  localparam int QUEUE_PLACES = 4;
  localparam int TILES_PER_ROW = SECTORS / 2;
  localparam int FIFO_ROOM = 62;

  // timing of a tile's jet stream words, from the cycle in which its trailer is on cons_in: step 0 starts
  // K + 9 cycles later, an owned jet found in phase 4 of its step is offered from phase 5, and the band jets
  // and the summary are offered from the cycle after the last step
  localparam int OWNED_OFFER = K + 14;
  localparam int LAST_OFFER = K + 9 + STEP_CYCLES * K;

  // arithmetic

  function automatic int msb_of(input longint n);
    int position = 0;
    for (int b = 0; b < 63; b++)
      if (n[b])
        position = b;
    return position;
  endfunction

  // same rule as dist_from_int for wider integers (the weight table needs 23 bits)
  function automatic logic [15:0] float_of(input longint n);
    int exponent;
    longint mantissa;
    if (n == 0)
      return 16'd0;
    exponent = msb_of(n);
    if (exponent >= 10)
      mantissa = n >> (exponent - 10);
    else
      mantissa = n << (10 - exponent);
    return {6'(exponent + EXP_BIAS), 10'(mantissa)};
  endfunction

  function automatic logic [15:0] dist_from_int(input logic [20:0] n);
    return float_of(longint'(n));
  endfunction

  function automatic logic [15:0] dist_mul(input logic [15:0] a, input logic [15:0] b);
    longint product;
    int exponent;
    logic [9:0] mantissa;
    logic [15:0] code;
    if (a == 16'd0 || b == 16'd0)
      return 16'd0;
    product = longint'({1'b1, a[9:0]}) * longint'({1'b1, b[9:0]});
    exponent = int'(a[15:10]) + int'(b[15:10]) - EXP_BIAS;
    if (product >= (longint'(1) << 21)) begin
      mantissa = 10'(product >> 11);
      exponent = exponent + 1;
    end else begin
      mantissa = 10'(product >> 10);
    end
    if (exponent <= 0)
      return 16'd0;
    if (exponent > 63)
      return DIST_MAX;
    code = {6'(exponent), mantissa};
    if (code == DIST_MASKED)
      return DIST_MAX;
    return code;
  endfunction

  // pt 0 never reaches the table, so its weight is left at 0
  function automatic logic [15:0] weight_of(input logic [15:0] pt);
    int p;
    logic [5:0] f;
    longint q;
    logic [15:0] code;
    if (pt == 16'd0)
      return 16'd0;
    p = msb_of(longint'(pt));
    if (p >= 6)
      f = 6'(pt >> (p - 6));
    else
      f = 6'(pt << (6 - p));
    q = (longint'(1) << 34) / ((longint'(f) + 64) * (longint'(f) + 64));
    code = float_of(q);
    return {code[15:10] - 6'(22 + 2 * p), code[9:0]};
  endfunction

  function automatic logic [11:0] recip_table(input logic [7:0] g);
    return 12'(((1 << 20) - 1) / (256 + int'(g)));
  endfunction

  function automatic logic [15:0] beam_distance(input model_row_t row, input logic [15:0] r2_code);
    return dist_mul(weight_of(row.pt), r2_code);
  endfunction

  function automatic int wrap_phi(input int difference);
    int d = difference % RING_PHI;
    if (d < -RING_PHI / 2)
      d = d + RING_PHI;
    if (d >= RING_PHI / 2)
      d = d - RING_PHI;
    return d;
  endfunction

  function automatic logic [15:0] pair_distance(input model_row_t a, input model_row_t b, input bit ring);
    int deta = a.eta - b.eta;
    int dphi = a.phi - b.phi;
    logic [15:0] weight_a = weight_of(a.pt);
    logic [15:0] weight_b = weight_of(b.pt);
    if (ring)
      dphi = wrap_phi(dphi);
    return dist_mul(weight_a < weight_b ? weight_a : weight_b, dist_from_int(21'(deta * deta + dphi * dphi)));
  endfunction

  // signed step from x_i towards x_j, delta = x_j - x_i
  function automatic int merge_offset(input logic [15:0] pt_j, input int delta, input logic [16:0] sum);
    int size = delta < 0 ? -delta : delta;
    int r = msb_of(longint'(sum));
    logic [7:0] g;
    longint magnitude;
    if (r >= 8)
      g = 8'(sum >> (r - 8));
    else
      g = 8'(sum << (8 - r));
    magnitude = (longint'(pt_j) * longint'(size) * longint'(recip_table(g))) >>> (12 + r);
    if (magnitude > longint'(size))
      magnitude = longint'(size);
    return delta < 0 ? -int'(magnitude) : int'(magnitude);
  endfunction

  function automatic model_row_t merge_rows(input model_row_t a, input model_row_t b, input bit ring);
    model_row_t merged;
    logic [16:0] sum = 17'(a.pt) + 17'(b.pt);
    int dphi = b.phi - a.phi;
    if (ring)
      dphi = wrap_phi(dphi);
    merged.pt = sum > 17'd65535 ? 16'hFFFF : sum[15:0];
    merged.eta = a.eta + merge_offset(b.pt, b.eta - a.eta, sum);
    merged.phi = a.phi + merge_offset(b.pt, dphi, sum);
    if (ring)
      merged.phi = (merged.phi + RING_PHI) % RING_PHI;
    merged.sector = a.pt >= b.pt ? a.sector : b.sector;
    merged.count = a.count + b.count;
    return merged;
  endfunction

  // anti-kT core shared by the tile and the full ring

  function automatic void cluster(input model_row_t start[$], input int steps, input logic [15:0] r2_code,
                                  input logic [15:0] threshold, input bit ring,
                                  output model_row_t jets[$], output int finalized);
    int jet_steps[$];
    cluster_steps(start, steps, r2_code, threshold, ring, jets, finalized, jet_steps);
  endfunction

  // the same, with the step in which each jet is found
  function automatic void cluster_steps(input model_row_t start[$], input int steps, input logic [15:0] r2_code,
                                        input logic [15:0] threshold, input bit ring,
                                        output model_row_t jets[$], output int finalized, output int jet_steps[$]);
    model_row_t rows[$] = start;
    int n = start.size();
    bit active[] = new[n];
    logic [15:0] beam[] = new[n];
    logic [15:0] pair[] = new[n * n];

    jets = {};
    jet_steps = {};
    finalized = 0;
    for (int i = 0; i < n; i++) begin
      active[i] = 1'b1;
      beam[i] = beam_distance(rows[i], r2_code);
      for (int j = i + 1; j < n; j++)
        pair[i * n + j] = pair_distance(rows[i], rows[j], ring);
    end

    for (int step = 0; step < steps; step++) begin
      logic [15:0] best = DIST_MASKED;
      int winner_i = -1;
      int winner_j = -1;

      // search in candidate order, lowest number wins a tie
      for (int i = 0; i < n; i++)
        if (active[i] && beam[i] < best) begin
          best = beam[i];
          winner_i = i;
        end
      for (int i = 0; i < n; i++)
        for (int j = i + 1; j < n; j++)
          if (active[i] && active[j] && pair[i * n + j] < best) begin
            best = pair[i * n + j];
            winner_i = i;
            winner_j = j;
          end

      if (best == DIST_MASKED)
        continue;

      // finalize
      if (winner_j < 0) begin
        active[winner_i] = 1'b0;
        finalized = finalized + rows[winner_i].count;
        if (rows[winner_i].pt > threshold) begin
          jets.push_back(rows[winner_i]);
          jet_steps.push_back(step);
        end
        continue;
      end

      // merge and refresh row i
      rows[winner_i] = merge_rows(rows[winner_i], rows[winner_j], ring);
      active[winner_j] = 1'b0;
      beam[winner_i] = beam_distance(rows[winner_i], r2_code);
      for (int k = 0; k < n; k++)
        if (k < winner_i)
          pair[k * n + winner_i] = pair_distance(rows[k], rows[winner_i], ring);
        else if (k > winner_i)
          pair[winner_i * n + k] = pair_distance(rows[winner_i], rows[k], ring);
    end
  endfunction

  // word formats

  function automatic word_t header_word(input logic [7:0] event_number, input config_t cfg);
    logic [7:0] band = cfg.band > 8'(BAND_MAX) ? 8'(BAND_MAX) : cfg.band;
    return {band, dist_from_int(cfg.r2), cfg.threshold, SECTOR_CONTROL, CONTROL_HEADER, 23'd0, 1'b0, event_number};
  endfunction

  function automatic word_t trailer_word(input logic [7:0] event_number, input bit abort);
    return {40'd0, SECTOR_CONTROL, CONTROL_TRAILER, 23'd0, abort, event_number};
  endfunction

  function automatic jet_word_t tile_jet_word(input model_row_t row, input logic [3:0] tile_sector, input logic [7:0] event_number);
    return {6'd0, 1'b0, event_number, 5'(row.count), row.sector, tile_sector, 10'(row.phi), 10'(row.eta), row.pt};
  endfunction

  function automatic jet_word_t summary_word(input int jets_found, input int constituents_dropped, input int jets_dropped,
                                             input logic [3:0] tile_sector, input logic [7:0] event_number);
    return {6'd0, 1'b1, event_number, 5'd0, 4'd0, tile_sector, 10'd0, 2'd0,
            8'(jets_dropped), 8'(constituents_dropped), 8'(jets_found)};
  endfunction

  function automatic jet_word_t output_jet_word(input logic [15:0] pt, input int eta, input int global_phi,
                                                input logic [3:0] sector, input int count, input logic [7:0] event_number);
    return {10'd0, event_number, 5'(count), sector, 11'(global_phi), 10'(eta), pt};
  endfunction

  function automatic int saturate_8(input int value);
    return value > 255 ? 255 : value;
  endfunction

  // tile

  function automatic int ring_sector_difference(input int sector, input int tile_sector);
    int d = ((sector - tile_sector) % SECTORS + SECTORS) % SECTORS;
    return d >= SECTORS / 2 ? d - SECTORS : d;
  endfunction

  // capture test for one slot, giving its phi in the tile frame
  function automatic bit in_window(input logic [39:0] slot, input logic [3:0] tile_sector, input logic [7:0] band,
                                   output int tile_phi);
    int d;
    tile_phi = 0;
    if (slot[15:0] == 16'd0 || slot[39:36] >= 4'(SECTORS))
      return 1'b0;
    d = ring_sector_difference(int'(slot[39:36]), int'(tile_sector));
    if (d < -2 || d > 2)
      return 1'b0;
    tile_phi = int'($signed(slot[35:26])) + SECTOR_PHI * d;
    return tile_phi >= -60 - int'(band) && tile_phi <= 59 + int'(band);
  endfunction

  function automatic void tile_event(input logic [3:0] tile_sector, input word_t words[$], output jet_word_t out[$]);
    int offers[$];
    tile_event_timed(tile_sector, words, out, offers);
  endfunction

  // the same, with the cycle from which the tile offers each word to the jet stream, counted from the cycle in
  // which the trailer is on its cons_in (specification, section Cycle budgets)
  function automatic void tile_event_timed(input logic [3:0] tile_sector, input word_t words[$],
                                           output jet_word_t out[$], output int offers[$]);
    model_row_t buffer[$];
    bit own[$];
    bit open = 1'b0;
    int dropped = 0;
    logic [7:0] event_number = 8'd0;
    logic [15:0] threshold = 16'd0;
    logic [15:0] r2_code = 16'd0;
    logic [7:0] band = 8'd0;

    out = {};
    offers = {};
    foreach (words[w]) begin
      word_t word = words[w];

      // control words
      if (word[39:36] == SECTOR_CONTROL) begin
        if (word[35:32] == CONTROL_HEADER) begin
          open = 1'b1;
          buffer = {};
          own = {};
          dropped = 0;
          event_number = word[7:0];
          threshold = word[55:40];
          r2_code = word[71:56];
          band = word[79:72];
        end else if (word[35:32] == CONTROL_TRAILER && open) begin
          model_row_t jets[$];
          model_row_t owned[$];
          model_row_t band_jets[$];
          int jet_steps[$];
          int owned_steps[$];
          int finalized;
          int sent;
          if (word[8])
            return;
          cluster_steps(buffer, K, r2_code, threshold, 1'b0, jets, finalized, jet_steps);
          foreach (jets[j])
            if (jets[j].sector == tile_sector) begin
              owned.push_back(jets[j]);
              owned_steps.push_back(jet_steps[j]);
            end else begin
              band_jets.push_back(jets[j]);
            end
          foreach (owned[j])
            if (j < QUEUE_PLACES) begin
              out.push_back(tile_jet_word(owned[j], tile_sector, event_number));
              offers.push_back(OWNED_OFFER + STEP_CYCLES * owned_steps[j]);
            end
          sent = out.size();
          foreach (band_jets[j])
            if (sent + j < QUEUE_PLACES) begin
              out.push_back(tile_jet_word(band_jets[j], tile_sector, event_number));
              offers.push_back(LAST_OFFER);
            end
          sent = out.size();
          out.push_back(summary_word(jets.size(), dropped, jets.size() - sent, tile_sector, event_number));
          offers.push_back(LAST_OFFER);
          return;
        end
        continue;
      end
      if (!open)
        continue;

      // capture, slot 0 first
      for (int s = 0; s < 2; s++) begin
        logic [39:0] slot = s == 0 ? word[39:0] : word[79:40];
        model_row_t row;
        int tile_phi;
        bit is_own;
        int victim = -1;
        if (!in_window(slot, tile_sector, band, tile_phi))
          continue;
        row.pt = slot[15:0];
        row.eta = int'($signed(slot[25:16]));
        row.phi = tile_phi;
        row.sector = slot[39:36];
        row.count = 1;
        is_own = slot[39:36] == tile_sector;
        if (buffer.size() < K) begin
          buffer.push_back(row);
          own.push_back(is_own);
          continue;
        end
        if (is_own)
          foreach (own[e])
            if (!own[e])
              victim = e;
        if (victim >= 0) begin
          buffer.delete(victim);
          own.delete(victim);
          buffer.push_back(row);
          own.push_back(1'b1);
        end
        dropped = saturate_8(dropped + 1);
      end
    end
  endfunction

  // framer

  function automatic bit eligible(input logic [39:0] slot, input int row_index);
    int sector = int'(slot[39:36]);
    if (slot[15:0] == 16'd0 || sector >= SECTORS)
      return 1'b0;
    if (row_index == 0)
      return sector != 8 && sector != 9;
    return sector != 2 && sector != 3;
  endfunction

  // both streams in the global order, slots of sector 12 to 15 cleared, words beyond N_WORDS removed
  function automatic void order_words(input in_word_t s0[$], input in_word_t s1[$], output word_t ordered[$],
                                      output int slots_cleared, output int words_dropped);
    int i0 = 0;
    int i1 = 0;
    ordered = {};
    slots_cleared = 0;
    words_dropped = 0;
    while (i0 < s0.size() || i1 < s1.size()) begin
      bit take_0 = i1 >= s1.size() || (i0 < s0.size() && s0[i0].cycle <= s1[i1].cycle);
      int index = take_0 ? i0 : i1;
      word_t data = take_0 ? s0[i0].data : s1[i1].data;
      if (take_0)
        i0++;
      else
        i1++;
      if (data[39:36] >= 4'(SECTORS)) begin
        data[39:0] = 40'd0;
        slots_cleared++;
      end
      if (data[79:76] >= 4'(SECTORS)) begin
        data[79:40] = 40'd0;
        slots_cleared++;
      end
      if (index >= WORDS_PER_STREAM) begin
        words_dropped++;
        continue;
      end
      ordered.push_back(data);
    end
  endfunction

  function automatic void frame_event(input in_word_t s0[$], input in_word_t s1[$], input config_t cfg,
                                      input logic [7:0] event_number, input bit abort,
                                      output word_t row0[$], output word_t row1[$],
                                      output int slots_cleared, output int words_dropped);
    word_t ordered[$];
    order_words(s0, s1, ordered, slots_cleared, words_dropped);
    row0 = {header_word(event_number, cfg)};
    row1 = {header_word(event_number, cfg)};
    foreach (ordered[w])
      for (int r = 0; r < 2; r++) begin
        word_t copy = ordered[w];
        if (!eligible(copy[39:0], r))
          copy[39:0] = 40'd0;
        if (!eligible(copy[79:40], r))
          copy[79:40] = 40'd0;
        if (copy[15:0] == 16'd0 && copy[55:40] == 16'd0)
          continue;
        if (r == 0)
          row0.push_back(copy);
        else
          row1.push_back(copy);
      end
    row0.push_back(trailer_word(event_number, abort));
    row1.push_back(trailer_word(event_number, abort));
  endfunction

  // top

  function automatic void top_event(input in_word_t s0[$], input in_word_t s1[$], input config_t cfg,
                                    input logic [7:0] event_number,
                                    output jet_word_t jets[$], output jet_word_t trailer);
    int entries0[$];
    int entries1[$];
    top_event_timed(s0, s1, cfg, event_number, 0, 0, jets, trailer, entries0, entries1);
  endfunction

  // The same, with the timing of the output stage's entries. arrival0 and arrival1 are the cycles in which the
  // event's trailer is on cons_in of the first tile of row 0 and row 1 (framer_timing gives them). entries0 and
  // entries1 list the words that each row's output FIFO takes, in order, as 2 * cycle + summary, where cycle is
  // the first cycle in which the word can leave the FIFO (output_stage takes them).
  function automatic void top_event_timed(input in_word_t s0[$], input in_word_t s1[$], input config_t cfg,
                                          input logic [7:0] event_number, input int arrival0, input int arrival1,
                                          output jet_word_t jets[$], output jet_word_t trailer,
                                          output int entries0[$], output int entries1[$]);
    word_t row0[$];
    word_t row1[$];
    int slots_cleared;
    int words_dropped;
    int constituents_dropped = 0;
    int jets_dropped = 0;
    jet_word_t stream[int];

    jets = {};
    entries0 = {};
    entries1 = {};
    frame_event(s0, s1, cfg, event_number, 1'b0, row0, row1, slots_cleared, words_dropped);
    for (int t = 0; t < SECTORS; t++) begin
      jet_word_t out[$];
      int offers[$];
      int column = t % TILES_PER_ROW;
      int trailer_at = (t < TILES_PER_ROW ? arrival0 : arrival1) + column;
      int previous = -1000000;
      jet_word_t passed[int];

      tile_event_timed(4'(t), t < TILES_PER_ROW ? row0 : row1, out, offers);

      // jet stream: words from the west pass in one cycle, and the tile sends its oldest offered word in a
      // cycle whose incoming word is not valid
      if (column == 0)
        stream.delete();
      passed.delete();
      foreach (stream[x])
        passed[x + 1] = stream[x];
      foreach (out[w]) begin
        int at = trailer_at + offers[w];
        if (at <= previous)
          at = previous + 1;
        while (stream.exists(at))
          at++;
        passed[at + 1] = out[w];
        previous = at;
      end
      stream = passed;

      // words on the last tile's jet_out enter the output FIFO, which they can leave two cycles later
      if (column == TILES_PER_ROW - 1)
        foreach (stream[x]) begin
          jet_word_t word = stream[x];
          if (word[57] || word[43:40] == word[39:36]) begin
            if (t < TILES_PER_ROW)
              entries0.push_back(2 * (x + 2) + int'(word[57]));
            else
              entries1.push_back(2 * (x + 2) + int'(word[57]));
          end
        end

      foreach (out[w]) begin
        jet_word_t word = out[w];
        if (word[57]) begin
          constituents_dropped = constituents_dropped + int'(word[15:8]);
          jets_dropped = jets_dropped + int'(word[23:16]);
        end else if (word[43:40] == word[39:36]) begin
          int global_phi = (SECTOR_PHI * int'(word[39:36]) + int'($signed(word[35:26])) + RING_PHI) % RING_PHI;
          jets.push_back(output_jet_word(word[15:0], int'($signed(word[25:16])), global_phi, word[39:36],
                                         int'(word[48:44]), word[56:49]));
        end
      end
    end
    trailer = {32'd0, 8'(saturate_8(jets_dropped)), 8'(saturate_8(constituents_dropped)),
               8'(saturate_8(jets.size())), event_number};
  endfunction

  // Output stage: in each cycle the summary at the head of each row's FIFO is consumed, and the jet at the head
  // of one row is sent, from the row that did not send the previous jet when both rows have one. A row whose six
  // summaries of the event have been consumed takes nothing more, and the trailer is on jet_* two cycles after
  // the later row's sixth summary was consumed. turn is 1 when row 1 goes first (0 after a core reset), and
  // free_from is the cycle of the previous trailer. Gives the cycle of the trailer, or -1 when it never comes.
  function automatic void output_stage(input int entries0[$], input int entries1[$], input bit turn_in,
                                       input int free_from, output int trailer_cycle, output bit turn_out);
    int size[2];
    int head[2] = '{0, 0};
    int consumed[2] = '{0, 0};
    bit turn = turn_in;
    int x = free_from;
    int first = 1000000000;

    size[0] = entries0.size();
    size[1] = entries1.size();
    if (size[0] > 0 && entries0[0] / 2 < first)
      first = entries0[0] / 2;
    if (size[1] > 0 && entries1[0] / 2 < first)
      first = entries1[0] / 2;
    if (first > x)
      x = first;
    trailer_cycle = -1;
    turn_out = turn;
    for (int limit = 0; limit < 100000; limit++) begin
      bit available[2];
      bit summary[2];
      bit request[2];
      bit grant[2];
      if (consumed[0] == TILES_PER_ROW && consumed[1] == TILES_PER_ROW) begin
        trailer_cycle = x + 1;
        break;
      end
      for (int r = 0; r < 2; r++) begin
        int entry = 0;
        if (head[r] < size[r])
          entry = r == 0 ? entries0[head[r]] : entries1[head[r]];
        available[r] = consumed[r] < TILES_PER_ROW && head[r] < size[r] && entry / 2 <= x;
        summary[r] = entry % 2 == 1;
        request[r] = available[r] && !summary[r];
      end
      grant[0] = request[0] && (!request[1] || !turn);
      grant[1] = request[1] && (!request[0] || turn);
      if (grant[0] || grant[1])
        turn = grant[0];
      for (int r = 0; r < 2; r++)
        if (available[r] && (summary[r] || grant[r])) begin
          head[r]++;
          if (summary[r])
            consumed[r]++;
        end
      x++;
    end
    turn_out = turn;
  endfunction

  // Framer: the cycles in which row words reach the first tile of each row. A row word is written into the
  // row FIFO in the cycle after the input word that it comes from (the header with the event's first word, the
  // trailer with its close), in the order header, stream 0, stream 1, trailer. The FIFO passes one word a cycle,
  // so a word written in cycle w is on the first tile's cons_in in cycle max(w + 2, one after the word before).
  // A word finds room while the FIFO holds at most FIFO_ROOM words, and an event whose header finds no room in
  // either row is left out of both.
  class framer_timing;
    int last_read[2];
    bit skipping;

    function new();
      reset();
    endfunction

    function void reset();
      last_read = '{-1000000, -1000000};
      skipping = 1'b0;
    endfunction

    // The decisions of the sequencer for the words written in cycle w. trailer_arrival is -1 without a trailer
    // or for an event left out, and dropped counts the row words not written.
    function void write_cycle(input int w, input bit header, input bit send0, input word_t data0, input bit send1,
                              input word_t data1, input bit trailer, output int trailer_arrival[2],
                              output int dropped);
      int held[2];
      bit copy[2][2];
      dropped = 0;
      for (int r = 0; r < 2; r++) begin
        held[r] = last_read[r] >= w ? last_read[r] - w + 1 : 0;
        copy[r][0] = send0 && (eligible(data0[39:0], r) || eligible(data0[79:40], r));
        copy[r][1] = send1 && (eligible(data1[39:0], r) || eligible(data1[79:40], r));
      end
      if (header)
        skipping = held[0] > FIFO_ROOM || held[1] > FIFO_ROOM;
      for (int r = 0; r < 2; r++) begin
        int words[$];
        words = {};
        trailer_arrival[r] = -1;
        if (skipping) begin
          dropped += int'(header) + int'(copy[r][0]) + int'(copy[r][1]) + int'(trailer);
          continue;
        end
        if (header)
          words.push_back(0);
        for (int s = 0; s < 2; s++)
          if (copy[r][s] && held[r] + words.size() <= FIFO_ROOM)
            words.push_back(1 + s);
          else if (copy[r][s])
            dropped++;
        if (trailer)
          words.push_back(3);
        foreach (words[k]) begin
          int read = w + 1;
          if (read <= last_read[r])
            read = last_read[r] + 1;
          last_read[r] = read;
          if (words[k] == 3)
            trailer_arrival[r] = read + 1;
        end
      end
      if (trailer)
        skipping = 1'b0;
    endfunction
  endclass

  // full ring

  // every constituent the framer passes, in the global order, with global phi
  function automatic void ring_constituents(input in_word_t s0[$], input in_word_t s1[$], output model_row_t rows[$]);
    word_t ordered[$];
    int slots_cleared;
    int words_dropped;
    order_words(s0, s1, ordered, slots_cleared, words_dropped);
    rows = {};
    foreach (ordered[w])
      for (int s = 0; s < 2; s++) begin
        logic [39:0] slot = s == 0 ? ordered[w][39:0] : ordered[w][79:40];
        model_row_t row;
        if (slot[15:0] == 16'd0)
          continue;
        row.pt = slot[15:0];
        row.eta = int'($signed(slot[25:16]));
        row.phi = (SECTOR_PHI * int'(slot[39:36]) + int'($signed(slot[35:26])) + RING_PHI) % RING_PHI;
        row.sector = slot[39:36];
        row.count = 1;
        rows.push_back(row);
      end
  endfunction

  function automatic int constituent_count(input in_word_t s0[$], input in_word_t s1[$]);
    model_row_t rows[$];
    ring_constituents(s0, s1, rows);
    return rows.size();
  endfunction

  // jets in the order found, as output words; finalized counts the constituents of every finalized row
  function automatic void ring_event(input in_word_t s0[$], input in_word_t s1[$], input config_t cfg,
                                     input logic [7:0] event_number,
                                     output jet_word_t jets[$], output int finalized);
    model_row_t rows[$];
    model_row_t found[$];
    ring_constituents(s0, s1, rows);
    cluster(rows, rows.size(), dist_from_int(cfg.r2), cfg.threshold, 1'b1, found, finalized);
    jets = {};
    foreach (found[j])
      jets.push_back(output_jet_word(found[j].pt, found[j].eta, found[j].phi, found[j].sector, found[j].count,
                                     event_number));
  endfunction

  // agreement condition

  typedef struct {
    int eta_low;
    int eta_high;
    int phi_reference;
    int phi_low;
    int phi_high;
    bit live;
  } box_t;

  function automatic int gap(input int low_a, input int high_a, input int low_b, input int high_b);
    int g = 0;
    if (low_b - high_a > g)
      g = low_b - high_a;
    if (low_a - high_b > g)
      g = low_a - high_b;
    return g;
  endfunction

  // true when the sectorized result must equal the full ring for these inputs
  function automatic bit agreement_holds(input in_word_t s0[$], input in_word_t s1[$], input config_t cfg);
    model_row_t rows[$];
    int group[];
    box_t boxes[];
    int n;
    bit changed = 1'b1;
    logic [7:0] band = cfg.band > 8'(BAND_MAX) ? 8'(BAND_MAX) : cfg.band;
    jet_word_t jets[$];
    int finalized;
    int per_sector[SECTORS];

    ring_constituents(s0, s1, rows);
    n = rows.size();
    group = new[n];
    boxes = new[n];

    // groups by closure of box separation below R
    for (int i = 0; i < n; i++) begin
      group[i] = i;
      boxes[i] = '{rows[i].eta, rows[i].eta, rows[i].phi, 0, 0, 1'b1};
    end
    while (changed) begin
      changed = 1'b0;
      for (int a = 0; a < n; a++)
        for (int b = a + 1; b < n; b++) begin
          int shift;
          int best_image = 0;
          int phi_gap = RING_PHI;
          int eta_gap;
          if (!boxes[a].live || !boxes[b].live)
            continue;
          shift = wrap_phi(boxes[b].phi_reference - boxes[a].phi_reference);
          for (int image = -1; image <= 1; image++) begin
            int g = gap(boxes[a].phi_low, boxes[a].phi_high,
                        boxes[b].phi_low + shift + image * RING_PHI, boxes[b].phi_high + shift + image * RING_PHI);
            if (g < phi_gap) begin
              phi_gap = g;
              best_image = image;
            end
          end
          eta_gap = gap(boxes[a].eta_low, boxes[a].eta_high, boxes[b].eta_low, boxes[b].eta_high);
          if (longint'(eta_gap) * eta_gap + longint'(phi_gap) * phi_gap >= longint'(cfg.r2))
            continue;
          shift = shift + best_image * RING_PHI;
          if (boxes[b].eta_low < boxes[a].eta_low)
            boxes[a].eta_low = boxes[b].eta_low;
          if (boxes[b].eta_high > boxes[a].eta_high)
            boxes[a].eta_high = boxes[b].eta_high;
          if (boxes[b].phi_low + shift < boxes[a].phi_low)
            boxes[a].phi_low = boxes[b].phi_low + shift;
          if (boxes[b].phi_high + shift > boxes[a].phi_high)
            boxes[a].phi_high = boxes[b].phi_high + shift;
          boxes[b].live = 1'b0;
          foreach (group[c])
            if (group[c] == b)
              group[c] = a;
          changed = 1'b1;
        end
    end

    // an axis stays inside its group's box only while the box spans less than half the ring
    foreach (boxes[g])
      if (boxes[g].live && boxes[g].phi_high - boxes[g].phi_low >= RING_PHI / 2)
        return 1'b0;

    // capture windows hold every group they own, within K
    for (int t = 0; t < SECTORS; t++) begin
      int captured = 0;
      bit owns[] = new[n];
      bit seen[] = new[n];
      for (int i = 0; i < n; i++) begin
        int tile_phi;
        logic [39:0] slot = {rows[i].sector, 10'(wrap_phi(rows[i].phi - SECTOR_PHI * int'(rows[i].sector))),
                             10'(rows[i].eta), rows[i].pt};
        seen[i] = in_window(slot, 4'(t), band, tile_phi);
        if (seen[i])
          captured++;
        if (rows[i].sector == 4'(t))
          owns[group[i]] = 1'b1;
      end
      if (captured > K)
        return 1'b0;
      for (int i = 0; i < n; i++)
        if (owns[group[i]] && !seen[i])
          return 1'b0;
    end

    // at most four jets per owner
    ring_event(s0, s1, cfg, 8'd0, jets, finalized);
    foreach (per_sector[s])
      per_sector[s] = 0;
    foreach (jets[j])
      per_sector[jets[j][40:37]]++;
    foreach (per_sector[s])
      if (per_sector[s] > QUEUE_PLACES)
        return 1'b0;
    return 1'b1;
  endfunction

endpackage

module lrj_capture
  import lrj_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       sector,
  input  logic             word_valid,
  input  logic [79:0]      word,
  output logic             close,
  output logic [7:0]       event_number,
  output logic [15:0]      threshold,
  output logic [15:0]      r2,
  output logic             load,
  output entry_t [K-1:0]   entries,
  output logic [K-1:0]     occupied,
  output logic [7:0]       dropped
);

  // control words
  logic       control;
  logic       header;
  logic       trailer;
  logic       capture_open;
  logic [7:0] band;

  assign control = word[39:36] == SECTOR_CONTROL;
  assign header = word_valid & control & (word[35:32] == CONTROL_HEADER);
  assign trailer = word_valid & control & (word[35:32] == CONTROL_TRAILER);

  always_ff @(posedge clk) begin
    if (header) begin
      event_number <= word[7:0];
      threshold <= word[55:40];
      r2 <= word[71:56];
      band <= word[79:72];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_open <= 1'b0;
    end else if (header) begin
      capture_open <= 1'b1;
    end else if (trailer) begin
      capture_open <= 1'b0;
    end
  end

  // word stages
  logic first_header;
  logic first_close;
  logic second_header;
  logic second_close;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_header <= 1'b0;
      first_close <= 1'b0;
      second_header <= 1'b0;
      second_close <= 1'b0;
    end else begin
      first_header <= header;
      first_close <= trailer & capture_open & ~word[8];
      second_header <= first_header;
      second_close <= first_close;
    end
  end

  assign close = first_close;
  assign load = second_close;

  // slot stages
  logic [1:0]     candidate;
  logic [1:0]     own;
  entry_t [1:0]   slot_entry;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [39:0]        fields;
    logic signed [4:0]  difference;
    logic signed [4:0]  offset;
    logic signed [10:0] phi_frame;
    logic [3:0]         msb;
    logic [5:0]         fraction;

    assign fields = word[40 * slot +: 40];
    assign difference = signed'({1'b0, fields[39:36]}) - signed'({1'b0, sector});

    // ring difference, -6 to 5
    always_comb begin
      offset = difference;
      if (difference > 5'sd5) begin
        offset = difference - 5'sd12;
      end else if (difference < -5'sd6) begin
        offset = difference + 5'sd12;
      end
    end

    assign phi_frame = signed'({fields[35], fields[35:26]}) + 11'(offset * 11'sd120);
    assign msb = leading_one_pt(fields[15:0]);
    assign fraction = 6'({fields[15:0], 6'b0} >> msb);

    // first stage: sector window, frame shift, pt normalised
    logic               first_candidate;
    logic               first_own;
    logic [15:0]        first_pt;
    logic [9:0]         first_eta;
    logic signed [10:0] first_phi;
    logic [3:0]         first_sector;
    logic [3:0]         first_msb;
    logic [5:0]         first_fraction;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_candidate <= 1'b0;
      end else begin
        first_candidate <= word_valid & ~control & capture_open & (fields[15:0] != 16'd0) & (offset >= -5'sd2) & (offset <= 5'sd2);
      end
    end

    always_ff @(posedge clk) begin
      first_own <= offset == 5'sd0;
      first_pt <= fields[15:0];
      first_eta <= fields[25:16];
      first_phi <= phi_frame;
      first_sector <= fields[39:36];
      first_msb <= msb;
      first_fraction <= fraction;
    end

    // second stage: phi window and weight
    logic [15:0] weight_table [64];
    logic [15:0] weight_code;
    logic [9:0]  folded_phi;
    logic [9:0]  phi_limit;
    logic        in_window;
    logic        second_candidate;
    logic        second_own;
    entry_t      second_entry;

    for (genvar index = 0; index < 64; index++) begin : g_weight
      localparam logic [15:0] ENTRY = weight_entry(index);
      assign weight_table[index] = ENTRY;
    end

    assign weight_code = weight_table[first_fraction];

    // the window from -60 - band to 59 + band is symmetric about -1/2, so a negative phi is folded with ~phi
    assign folded_phi = first_phi[10] ? ~first_phi[9:0] : first_phi[9:0];
    assign phi_limit = 10'd59 + {2'b0, band};
    assign in_window = folded_phi <= phi_limit;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        second_candidate <= 1'b0;
      end else begin
        second_candidate <= first_candidate & in_window;
      end
    end

    always_ff @(posedge clk) begin
      second_own <= first_own;
      second_entry.pt <= first_pt;
      second_entry.eta <= first_eta;
      second_entry.phi <= first_phi[9:0];
      second_entry.weight <= {weight_code[15:10] - 6'd22 - {1'b0, first_msb, 1'b0}, weight_code[9:0]};
      second_entry.sector <= first_sector;
    end

    assign candidate[slot] = second_candidate;
    assign own[slot] = second_own;
    assign slot_entry[slot] = second_entry;
  end

  // insertion, slot 0 then slot 1
  // entries fill from the top (K-1 is the newest), so an insertion is a shift by one below a chosen point
  logic [K-1:0] band_entry;
  logic [K:0]   none_above;
  logic [K-1:0] last_or_own;
  logic [K-1:0] one_above;
  logic         any_band;
  logic         two_bands;

  // band entries above each position, all from the registered state; at most one lies above a position
  // when every band entry above it is the latest
  assign none_above[K] = 1'b1;

  for (genvar k = 0; k < K; k++) begin : g_above
    assign none_above[k] = ~|(band_entry >> (k + 1));
    assign last_or_own[k] = ~band_entry[k] | none_above[k];
    assign one_above[k] = &(last_or_own | K'((1 << (k + 1)) - 1));
  end

  assign any_band = |band_entry;
  assign two_bands = ~&last_or_own;

  // slot 0 evicts the latest band entry of a full buffer
  logic         full;
  logic         almost_full;
  logic         insert_first;
  logic [K-1:0] first_mask;

  assign full = occupied[0];
  assign almost_full = occupied[1];
  assign insert_first = candidate[0] & (~full | (own[0] & any_band));
  assign first_mask = none_above[K-1:0];

  // slot 1 sees the buffer as slot 0 left it: the new band entry on top, the second latest band entry,
  // or everything one place down
  logic         full_second;
  logic         band_second;
  logic [K-1:0] second_mask;
  logic         insert_second;

  assign full_second = full | (insert_first & almost_full);

  assign band_second = !insert_first ? any_band : !own[0] ? 1'b1 : full ? two_bands : ~none_above[0];
  assign second_mask = !insert_first ? none_above[K-1:0] : !own[0] ? K'(1) << (K - 1) : full ? one_above : none_above[K:1];

  assign insert_second = candidate[1] & (~full_second | (own[1] & band_second));

  // a full buffer refuses the slot or evicts its latest band entry, and both count as dropped
  logic [1:0][K-1:0] shift;
  logic [1:0]        refused;

  assign shift[0] = {K{insert_first}} & ({K{~full}} | first_mask);
  assign shift[1] = {K{insert_second}} & ({K{~full_second}} | second_mask);
  assign refused[0] = candidate[0] & full;
  assign refused[1] = candidate[1] & full_second;

  // flags move with their entries
  logic [K+1:1] occupied_source;
  logic [K+1:1] band_source;
  logic [K-1:0] occupied_next;
  logic [K-1:0] band_next;

  assign occupied_source = {2'b11, occupied[K-1:1]};
  assign band_source = {~own[1], ~own[0], band_entry[K-1:1]};

  for (genvar k = 0; k < K; k++) begin : g_flags
    logic two;
    logic one;

    if (k == K - 1) begin : g_top
      assign two = shift[1][k];
    end else begin : g_lower
      assign two = shift[1][k] & shift[0][k+1];
    end

    assign one = shift[0][k] | shift[1][k];
    assign occupied_next[k] = two ? occupied_source[k+2] : one ? occupied_source[k+1] : occupied[k];
    assign band_next[k] = two ? band_source[k+2] : one ? band_source[k+1] : band_entry[k];
  end

  always_ff @(posedge clk) begin
    band_entry <= band_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || second_header) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || second_header) begin
      dropped <= '0;
    end else if (refused != 2'b00) begin
      dropped <= (dropped > 8'd253) ? 8'd255 : dropped + 8'(refused[0]) + 8'(refused[1]);
    end
  end

  // entry storage, one clock gate per entry
  for (genvar k = 0; k < K; k++) begin : g_entry
    logic   gated_clk;
    entry_t next_entry;
    entry_t stored;

    if (k == K - 1) begin : g_top
      assign next_entry = shift[1][k] ? slot_entry[1] : slot_entry[0];
    end else if (k == K - 2) begin : g_below_top
      assign next_entry = (shift[1][k] & shift[0][k+1]) ? slot_entry[0] : entries[k+1];
    end else begin : g_lower
      assign next_entry = (shift[1][k] & shift[0][k+1]) ? entries[k+2] : entries[k+1];
    end

    lrj_clock_gate u_gate (
      .clk(clk),
      .enable(shift[0][k] | shift[1][k]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= next_entry;
    end

    assign entries[k] = stored;
  end

endmodule

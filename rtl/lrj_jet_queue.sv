module lrj_jet_queue
  import lrj_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  sector,
  input  logic        load,
  input  logic [7:0]  event_number,
  input  logic [7:0]  dropped_constituents,
  input  logic        jet_found,
  input  logic        jet_owned,
  input  cluster_t    jet,
  input  logic        done,
  input  logic        word_taken,
  output logic        word_valid,
  output logic [63:0] word
);

  // places: owned jets first, band jets in what is left
  logic [2:0]  owned_count;
  logic [2:0]  owned_sent;
  logic [2:0]  band_count;
  logic [2:0]  band_sent;
  logic [4:0]  jets_found;
  logic [4:0]  jets_dropped;
  logic [7:0]  constituents_dropped;
  logic        owned_pending;
  logic        summary_pending;
  cluster_t [JET_PLACES-1:0] owned_jet;
  cluster_t [JET_PLACES-1:0] band_jet;
  logic        places_full;
  logic        owned_taken;
  logic        band_taken;
  logic        summary_taken;
  logic        owned_accepted;
  logic        band_accepted;

  assign places_full = (owned_count + band_count) == 3'(JET_PLACES);
  assign owned_accepted = jet_found & jet_owned & (owned_count != 3'(JET_PLACES));
  assign band_accepted = jet_found & ~jet_owned & ~places_full;

  // output order: owned jet, band jets after the last step, summary
  assign owned_taken = word_taken & owned_pending;
  assign band_taken = word_taken & ~owned_pending & (band_sent != band_count);
  assign summary_taken = word_taken & ~owned_pending & (band_sent == band_count);

  always_ff @(posedge clk) begin
    if (!reset_n || load) begin
      owned_count <= '0;
      band_count <= '0;
      jets_found <= '0;
      jets_dropped <= '0;
    end else if (jet_found) begin
      jets_found <= jets_found + 5'd1;
      if (owned_accepted) begin
        owned_count <= owned_count + 3'd1;
      end
      if (owned_accepted && places_full) begin
        band_count <= band_count - 3'd1;
      end
      if (band_accepted) begin
        band_count <= band_count + 3'd1;
      end
      if ((!owned_accepted && !band_accepted) || (owned_accepted && places_full)) begin
        jets_dropped <= jets_dropped + 5'd1;
      end
    end
  end

  // owned jets wait in their places until the stream has a free cycle
  assign owned_pending = owned_sent != owned_count;

  always_ff @(posedge clk) begin
    if (!reset_n || load) begin
      owned_sent <= '0;
    end else if (owned_taken) begin
      owned_sent <= owned_sent + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || load) begin
      summary_pending <= 1'b0;
      band_sent <= '0;
    end else if (done) begin
      summary_pending <= 1'b1;
    end else if (band_taken) begin
      band_sent <= band_sent + 3'd1;
    end else if (summary_taken) begin
      summary_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      constituents_dropped <= dropped_constituents;
    end
  end

  always_ff @(posedge clk) begin
    if (owned_accepted) begin
      owned_jet[owned_count[1:0]] <= jet;
    end
  end

  always_ff @(posedge clk) begin
    if (band_accepted) begin
      band_jet[band_count[1:0]] <= jet;
    end
  end

  // word
  cluster_t    head;
  logic        summary;
  logic [35:0] low_fields;

  assign head = owned_pending ? owned_jet[owned_sent[1:0]] : band_jet[band_sent[1:0]];
  assign summary = ~owned_pending & (band_sent == band_count);
  assign low_fields = summary ? {12'd0, 3'd0, jets_dropped, constituents_dropped, 3'd0, jets_found} : {head.phi, head.eta, head.pt};
  assign word = {6'd0, summary, event_number, summary ? 9'd0 : {head.count, head.sector}, sector, low_fields};
  assign word_valid = owned_pending | summary_pending;

endmodule

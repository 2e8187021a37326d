module lrj_tile
  import lrj_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  input  logic [3:0]  sector_in,
  output logic [3:0]  sector_out,
  input  logic        cons_in_valid,
  input  logic [79:0] cons_in_data,
  output logic        cons_out_valid,
  output logic [79:0] cons_out_data,
  input  logic        jet_in_valid,
  input  logic [63:0] jet_in_data,
  output logic        jet_out_valid,
  output logic [63:0] jet_out_data,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // streams
  logic        reset_n;
  logic        word_valid;
  logic [63:0] word;
  logic        word_taken;

  lrj_tile_stream u_stream (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .sector_in(sector_in),
    .cons_in_valid(cons_in_valid),
    .cons_in_data(cons_in_data),
    .jet_in_valid(jet_in_valid),
    .jet_in_data(jet_in_data),
    .word_valid(word_valid),
    .word(word),
    .word_taken(word_taken),
    .rst_out_n(rst_out_n),
    .sector_out(sector_out),
    .cons_out_valid(cons_out_valid),
    .cons_out_data(cons_out_data),
    .jet_out_valid(jet_out_valid),
    .jet_out_data(jet_out_data),
    .reset_n(reset_n)
  );

  // capture
  logic           close;
  logic [7:0]     capture_event;
  logic [15:0]    capture_threshold;
  logic [15:0]    capture_r2;
  logic           load;
  entry_t [K-1:0] entries;
  logic [K-1:0]   occupied;
  logic [7:0]     dropped;

  lrj_capture u_capture (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .sector(sector_in),
    .word_valid(cons_out_valid),
    .word(cons_out_data),
    .close(close),
    .event_number(capture_event),
    .threshold(capture_threshold),
    .r2(capture_r2),
    .load(load),
    .entries(entries),
    .occupied(occupied),
    .dropped(dropped)
  );

  // step control
  logic [15:0]              minimum;
  logic [POSITION_BITS-1:0] position;
  cluster_t                 winner;
  logic [7:0]               event_number;
  logic [15:0]              r2;
  logic                     select;
  logic [K-1:0]             select_a;
  logic [K-1:0]             select_b;
  logic [K-1:0]             select_c;
  logic                     jet_found;
  logic                     jet_owned;
  logic                     merge_write;
  logic [K-1:0]             merge_row;
  logic [K-1:0]             retire;
  logic [K-1:0]             beam_row;
  logic [K-1:0]             write_row;
  logic                     done;

  lrj_step_ctrl u_step_ctrl (
    .clk(clk),
    .reset_n(reset_n),
    .sector(sector_in),
    .close(close),
    .capture_event(capture_event),
    .capture_threshold(capture_threshold),
    .capture_r2(capture_r2),
    .load(load),
    .minimum(minimum),
    .position(position),
    .winner_pt(winner.pt),
    .winner_sector(winner.sector),
    .event_number(event_number),
    .r2(r2),
    .select(select),
    .select_a(select_a),
    .select_b(select_b),
    .select_c(select_c),
    .jet_found(jet_found),
    .jet_owned(jet_owned),
    .merge_write(merge_write),
    .merge_row(merge_row),
    .retire(retire),
    .beam_row(beam_row),
    .write_row(write_row),
    .done(done)
  );

  // working array
  cluster_t             read_a;
  cluster_t             read_b;
  logic [9:0]           read_eta;
  logic [9:0]           read_phi;
  logic [15:0]          read_weight;
  row_t                 merged;
  logic [K-1:0][9:0]    column_eta;
  logic [K-1:0][9:0]    column_phi;
  logic [K-1:0][15:0]   column_weight;
  logic [K-1:0]         active;

  lrj_cluster_array u_cluster_array (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(load),
    .entries(entries),
    .occupied(occupied),
    .merge_write(merge_write),
    .merge_row(merge_row),
    .merged(merged),
    .retire(retire),
    .select_a(select_a),
    .select_b(select_b),
    .select_c(select_c),
    .read_a(read_a),
    .read_b(read_b),
    .read_eta(read_eta),
    .read_phi(read_phi),
    .read_weight(read_weight),
    .column_eta(column_eta),
    .column_phi(column_phi),
    .column_weight(column_weight),
    .active(active)
  );

  lrj_merge u_merge (
    .clk(clk),
    .select(select),
    .read_i(read_a),
    .read_j(read_b),
    .winner(winner),
    .merged(merged)
  );

  // distance units, one per column, with the row weight delayed to their third stage
  logic [1:0][15:0]     row_weight;
  logic [K-1:0][15:0]   column_distance;

  always_ff @(posedge clk) begin
    row_weight[0] <= read_weight;
    row_weight[1] <= row_weight[0];
  end

  for (genvar column = 0; column < K; column++) begin : g_unit
    lrj_dist_unit u_dist_unit (
      .clk(clk),
      .row_eta(read_eta),
      .row_phi(read_phi),
      .row_weight(row_weight[1]),
      .beam(beam_row[column]),
      .r2(r2),
      .column_eta(column_eta[column]),
      .column_phi(column_phi[column]),
      .column_weight(column_weight[column]),
      .distance(column_distance[column])
    );
  end

  // distances and search
  logic [CANDIDATES-1:0][15:0] leaves;

  lrj_dist_array u_dist_array (
    .clk(clk),
    .scan_en(scan_en),
    .write_row(write_row),
    .column_distance(column_distance),
    .active(active),
    .leaves(leaves)
  );

  lrj_min_tree u_min_tree (
    .clk(clk),
    .leaves(leaves),
    .minimum(minimum),
    .position(position)
  );

  // jets
  lrj_jet_queue u_jet_queue (
    .clk(clk),
    .reset_n(reset_n),
    .sector(sector_in),
    .load(load),
    .event_number(event_number),
    .dropped_constituents(dropped),
    .jet_found(jet_found),
    .jet_owned(jet_owned),
    .jet(winner),
    .done(done),
    .word_taken(word_taken),
    .word_valid(word_valid),
    .word(word)
  );

endmodule

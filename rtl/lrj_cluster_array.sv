module lrj_cluster_array
  import lrj_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  entry_t [K-1:0]        entries,
  input  logic [K-1:0]          occupied,
  input  logic                  merge_write,
  input  logic [K-1:0]          merge_row,
  input  row_t                  merged,
  input  logic [K-1:0]          retire,
  input  logic [K-1:0]          select_a,
  input  logic [K-1:0]          select_b,
  input  logic [K-1:0]          select_c,
  output cluster_t              read_a,
  output cluster_t              read_b,
  output logic [9:0]            read_eta,
  output logic [9:0]            read_phi,
  output logic [15:0]           read_weight,
  output logic [K-1:0][9:0]     column_eta,
  output logic [K-1:0][9:0]     column_phi,
  output logic [K-1:0][15:0]    column_weight,
  output logic [K-1:0]          active
);

  row_t [K-1:0] rows;

  // active flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= '0;
    end else if (load) begin
      active <= occupied;
    end else begin
      active <= active & ~retire;
    end
  end

  // rows, one clock gate per row
  for (genvar k = 0; k < K; k++) begin : g_row
    logic gated_clk;
    row_t stored;

    lrj_clock_gate u_gate (
      .clk(clk),
      .enable(load | (merge_write & merge_row[k])),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        stored.cluster <= {5'd1, entries[k].sector, entries[k].phi, entries[k].eta, entries[k].pt};
        stored.weight <= entries[k].weight;
      end else begin
        stored <= merged;
      end
    end

    assign rows[k] = stored;
    assign column_eta[k] = stored.cluster.eta;
    assign column_phi[k] = stored.cluster.phi;
    assign column_weight[k] = stored.weight;
  end

  // read ports: rows i and j for the merge, row i or the fill row for the distance units
  always_comb begin
    read_a = '0;
    read_b = '0;
    read_eta = '0;
    read_phi = '0;
    read_weight = '0;
    for (int k = 0; k < K; k++) begin
      read_a = read_a | (rows[k].cluster & {$bits(cluster_t){select_a[k]}});
      read_b = read_b | (rows[k].cluster & {$bits(cluster_t){select_b[k]}});
      read_eta = read_eta | (rows[k].cluster.eta & {10{select_c[k]}});
      read_phi = read_phi | (rows[k].cluster.phi & {10{select_c[k]}});
      read_weight = read_weight | (rows[k].weight & {16{select_c[k]}});
    end
  end

endmodule

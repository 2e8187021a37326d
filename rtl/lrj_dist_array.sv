module lrj_dist_array
  import lrj_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [K-1:0]                  write_row,
  input  logic [K-1:0][15:0]            column_distance,
  input  logic [K-1:0]                  active,
  output logic [CANDIDATES-1:0][15:0]   leaves
);

  // a pair register is written with its row and with its column, so each register has its own gate
  for (genvar number = 0; number < CANDIDATES; number++) begin : g_candidate
    localparam int ROW = candidate_row(number);
    localparam int COLUMN = candidate_column(number);

    logic        gated_clk;
    logic [15:0] distance;
    logic        live;

    lrj_clock_gate u_gate (
      .clk(clk),
      .enable(write_row[ROW] | write_row[COLUMN]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    // only one of the two rows is written at a time, so the sources are simply ORed
    always_ff @(posedge gated_clk) begin
      distance <= (column_distance[COLUMN] & {16{write_row[ROW]}}) | (column_distance[ROW] & {16{write_row[COLUMN]}});
    end

    // the pair flag is registered to keep the fanout of the active flags out of the first search cycle.
    // The flags change in the array write, several cycles ahead of the next search.
    always_ff @(posedge clk) begin
      live <= active[ROW] & active[COLUMN];
    end

    assign leaves[number] = distance | {16{~live}};
  end

endmodule

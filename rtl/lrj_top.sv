module lrj_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cons0_valid,
  input  logic        cons0_last,
  input  logic [79:0] cons0_data,
  input  logic        cons1_valid,
  input  logic        cons1_last,
  input  logic [79:0] cons1_data,
  output logic        jet_valid,
  output logic        jet_last,
  output logic [63:0] jet_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hscan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hscan_out
);

  localparam int COLUMNS = 6;

  logic             core_rst_q;

  logic [1:0]       word_valid;
  logic [1:0]       word_last;
  logic             header;
  logic             trailer;
  logic             abort;
  logic [7:0]       event_number;
  logic [1:0]       word_send;
  logic             event_accepted;
  logic             event_early;
  logic             event_unpaired;
  logic [1:0]       sequence_dropped;
  logic [2:0]       slots_cleared;
  logic [3:0]       fifo_dropped;

  logic [15:0]      threshold;
  logic [15:0]      r2_code;
  logic [7:0]       band;

  logic [1:0]       row_valid;
  logic [1:0][79:0] row_data;
  logic             rst_chain [2][COLUMNS+1];
  logic [3:0]       sector_chain [2][COLUMNS+1];
  logic             cons_valid_chain [2][COLUMNS+1];
  logic [79:0]      cons_data_chain [2][COLUMNS+1];
  logic             jet_valid_chain [2][COLUMNS+1];
  logic [63:0]      jet_data_chain [2][COLUMNS+1];
  logic [7:0]       scan_chain [2][COLUMNS+1];
  logic [1:0]       last_rst_n;
  logic [1:0]       last_jet_valid;
  logic [1:0][63:0] last_jet_data;

  // scan is stitched after synthesis
  assign scan_out = '0;
  assign hscan_out = 1'b0;

  // one registered copy of the core reset feeds the framer, the rows and the east column
  always_ff @(posedge clk) begin
    core_rst_q <= rst_n;
  end

  lrj_framer u_framer (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_q),
    .scan_en      (scan_en),
    .cons0_valid  (cons0_valid),
    .cons0_last   (cons0_last),
    .cons0_data   (cons0_data),
    .cons1_valid  (cons1_valid),
    .cons1_last   (cons1_last),
    .cons1_data   (cons1_data),
    .word_valid   (word_valid),
    .word_last    (word_last),
    .header       (header),
    .trailer      (trailer),
    .abort        (abort),
    .event_number (event_number),
    .word_send    (word_send),
    .threshold    (threshold),
    .r2_code      (r2_code),
    .band         (band),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .slots_cleared(slots_cleared),
    .words_dropped(fifo_dropped)
  );

  lrj_sequencer u_sequencer (
    .clk           (clk),
    .core_rst_n    (core_rst_q),
    .word_valid    (word_valid),
    .word_last     (word_last),
    .header        (header),
    .trailer       (trailer),
    .abort         (abort),
    .event_number  (event_number),
    .word_send     (word_send),
    .event_accepted(event_accepted),
    .event_early   (event_early),
    .event_unpaired(event_unpaired),
    .words_dropped (sequence_dropped)
  );

  lrj_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .clk             (clk),
    .core_rst_n      (core_rst_q),
    .threshold       (threshold),
    .r2_code         (r2_code),
    .band            (band),
    .event_accepted  (event_accepted),
    .event_early     (event_early),
    .event_unpaired  (event_unpaired),
    .sequence_dropped(sequence_dropped),
    .slots_cleared   (slots_cleared),
    .fifo_dropped    (fifo_dropped)
  );

  // row heads
  for (genvar r = 0; r < 2; r++) begin : g_row
    assign rst_chain[r][0] = core_rst_q;
    assign sector_chain[r][0] = 4'(COLUMNS * r);
    assign cons_valid_chain[r][0] = row_valid[r];
    assign cons_data_chain[r][0] = row_data[r];
    assign jet_valid_chain[r][0] = 1'b0;
    assign jet_data_chain[r][0] = '0;
    assign scan_chain[r][0] = '0;

    assign last_rst_n[r] = rst_chain[r][COLUMNS];
    assign last_jet_valid[r] = jet_valid_chain[r][COLUMNS];
    assign last_jet_data[r] = jet_data_chain[r][COLUMNS];
  end

  // row 0, sectors 0 to 5
  lrj_tile u_tile_r0_c0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[0][0]),
    .rst_out_n     (rst_chain[0][1]),
    .sector_in     (sector_chain[0][0]),
    .sector_out    (sector_chain[0][1]),
    .cons_in_valid (cons_valid_chain[0][0]),
    .cons_in_data  (cons_data_chain[0][0]),
    .cons_out_valid(cons_valid_chain[0][1]),
    .cons_out_data (cons_data_chain[0][1]),
    .jet_in_valid  (jet_valid_chain[0][0]),
    .jet_in_data   (jet_data_chain[0][0]),
    .jet_out_valid (jet_valid_chain[0][1]),
    .jet_out_data  (jet_data_chain[0][1]),
    .scan_in       (scan_chain[0][0]),
    .scan_out      (scan_chain[0][1])
  );

  lrj_tile u_tile_r0_c1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[0][1]),
    .rst_out_n     (rst_chain[0][2]),
    .sector_in     (sector_chain[0][1]),
    .sector_out    (sector_chain[0][2]),
    .cons_in_valid (cons_valid_chain[0][1]),
    .cons_in_data  (cons_data_chain[0][1]),
    .cons_out_valid(cons_valid_chain[0][2]),
    .cons_out_data (cons_data_chain[0][2]),
    .jet_in_valid  (jet_valid_chain[0][1]),
    .jet_in_data   (jet_data_chain[0][1]),
    .jet_out_valid (jet_valid_chain[0][2]),
    .jet_out_data  (jet_data_chain[0][2]),
    .scan_in       (scan_chain[0][1]),
    .scan_out      (scan_chain[0][2])
  );

  lrj_tile u_tile_r0_c2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[0][2]),
    .rst_out_n     (rst_chain[0][3]),
    .sector_in     (sector_chain[0][2]),
    .sector_out    (sector_chain[0][3]),
    .cons_in_valid (cons_valid_chain[0][2]),
    .cons_in_data  (cons_data_chain[0][2]),
    .cons_out_valid(cons_valid_chain[0][3]),
    .cons_out_data (cons_data_chain[0][3]),
    .jet_in_valid  (jet_valid_chain[0][2]),
    .jet_in_data   (jet_data_chain[0][2]),
    .jet_out_valid (jet_valid_chain[0][3]),
    .jet_out_data  (jet_data_chain[0][3]),
    .scan_in       (scan_chain[0][2]),
    .scan_out      (scan_chain[0][3])
  );

  lrj_tile u_tile_r0_c3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[0][3]),
    .rst_out_n     (rst_chain[0][4]),
    .sector_in     (sector_chain[0][3]),
    .sector_out    (sector_chain[0][4]),
    .cons_in_valid (cons_valid_chain[0][3]),
    .cons_in_data  (cons_data_chain[0][3]),
    .cons_out_valid(cons_valid_chain[0][4]),
    .cons_out_data (cons_data_chain[0][4]),
    .jet_in_valid  (jet_valid_chain[0][3]),
    .jet_in_data   (jet_data_chain[0][3]),
    .jet_out_valid (jet_valid_chain[0][4]),
    .jet_out_data  (jet_data_chain[0][4]),
    .scan_in       (scan_chain[0][3]),
    .scan_out      (scan_chain[0][4])
  );

  lrj_tile u_tile_r0_c4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[0][4]),
    .rst_out_n     (rst_chain[0][5]),
    .sector_in     (sector_chain[0][4]),
    .sector_out    (sector_chain[0][5]),
    .cons_in_valid (cons_valid_chain[0][4]),
    .cons_in_data  (cons_data_chain[0][4]),
    .cons_out_valid(cons_valid_chain[0][5]),
    .cons_out_data (cons_data_chain[0][5]),
    .jet_in_valid  (jet_valid_chain[0][4]),
    .jet_in_data   (jet_data_chain[0][4]),
    .jet_out_valid (jet_valid_chain[0][5]),
    .jet_out_data  (jet_data_chain[0][5]),
    .scan_in       (scan_chain[0][4]),
    .scan_out      (scan_chain[0][5])
  );

  lrj_tile u_tile_r0_c5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[0][5]),
    .rst_out_n     (rst_chain[0][6]),
    .sector_in     (sector_chain[0][5]),
    .sector_out    (sector_chain[0][6]),
    .cons_in_valid (cons_valid_chain[0][5]),
    .cons_in_data  (cons_data_chain[0][5]),
    .cons_out_valid(cons_valid_chain[0][6]),
    .cons_out_data (cons_data_chain[0][6]),
    .jet_in_valid  (jet_valid_chain[0][5]),
    .jet_in_data   (jet_data_chain[0][5]),
    .jet_out_valid (jet_valid_chain[0][6]),
    .jet_out_data  (jet_data_chain[0][6]),
    .scan_in       (scan_chain[0][5]),
    .scan_out      (scan_chain[0][6])
  );

  // row 1, sectors 6 to 11
  lrj_tile u_tile_r1_c0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[1][0]),
    .rst_out_n     (rst_chain[1][1]),
    .sector_in     (sector_chain[1][0]),
    .sector_out    (sector_chain[1][1]),
    .cons_in_valid (cons_valid_chain[1][0]),
    .cons_in_data  (cons_data_chain[1][0]),
    .cons_out_valid(cons_valid_chain[1][1]),
    .cons_out_data (cons_data_chain[1][1]),
    .jet_in_valid  (jet_valid_chain[1][0]),
    .jet_in_data   (jet_data_chain[1][0]),
    .jet_out_valid (jet_valid_chain[1][1]),
    .jet_out_data  (jet_data_chain[1][1]),
    .scan_in       (scan_chain[1][0]),
    .scan_out      (scan_chain[1][1])
  );

  lrj_tile u_tile_r1_c1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[1][1]),
    .rst_out_n     (rst_chain[1][2]),
    .sector_in     (sector_chain[1][1]),
    .sector_out    (sector_chain[1][2]),
    .cons_in_valid (cons_valid_chain[1][1]),
    .cons_in_data  (cons_data_chain[1][1]),
    .cons_out_valid(cons_valid_chain[1][2]),
    .cons_out_data (cons_data_chain[1][2]),
    .jet_in_valid  (jet_valid_chain[1][1]),
    .jet_in_data   (jet_data_chain[1][1]),
    .jet_out_valid (jet_valid_chain[1][2]),
    .jet_out_data  (jet_data_chain[1][2]),
    .scan_in       (scan_chain[1][1]),
    .scan_out      (scan_chain[1][2])
  );

  lrj_tile u_tile_r1_c2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[1][2]),
    .rst_out_n     (rst_chain[1][3]),
    .sector_in     (sector_chain[1][2]),
    .sector_out    (sector_chain[1][3]),
    .cons_in_valid (cons_valid_chain[1][2]),
    .cons_in_data  (cons_data_chain[1][2]),
    .cons_out_valid(cons_valid_chain[1][3]),
    .cons_out_data (cons_data_chain[1][3]),
    .jet_in_valid  (jet_valid_chain[1][2]),
    .jet_in_data   (jet_data_chain[1][2]),
    .jet_out_valid (jet_valid_chain[1][3]),
    .jet_out_data  (jet_data_chain[1][3]),
    .scan_in       (scan_chain[1][2]),
    .scan_out      (scan_chain[1][3])
  );

  lrj_tile u_tile_r1_c3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[1][3]),
    .rst_out_n     (rst_chain[1][4]),
    .sector_in     (sector_chain[1][3]),
    .sector_out    (sector_chain[1][4]),
    .cons_in_valid (cons_valid_chain[1][3]),
    .cons_in_data  (cons_data_chain[1][3]),
    .cons_out_valid(cons_valid_chain[1][4]),
    .cons_out_data (cons_data_chain[1][4]),
    .jet_in_valid  (jet_valid_chain[1][3]),
    .jet_in_data   (jet_data_chain[1][3]),
    .jet_out_valid (jet_valid_chain[1][4]),
    .jet_out_data  (jet_data_chain[1][4]),
    .scan_in       (scan_chain[1][3]),
    .scan_out      (scan_chain[1][4])
  );

  lrj_tile u_tile_r1_c4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[1][4]),
    .rst_out_n     (rst_chain[1][5]),
    .sector_in     (sector_chain[1][4]),
    .sector_out    (sector_chain[1][5]),
    .cons_in_valid (cons_valid_chain[1][4]),
    .cons_in_data  (cons_data_chain[1][4]),
    .cons_out_valid(cons_valid_chain[1][5]),
    .cons_out_data (cons_data_chain[1][5]),
    .jet_in_valid  (jet_valid_chain[1][4]),
    .jet_in_data   (jet_data_chain[1][4]),
    .jet_out_valid (jet_valid_chain[1][5]),
    .jet_out_data  (jet_data_chain[1][5]),
    .scan_in       (scan_chain[1][4]),
    .scan_out      (scan_chain[1][5])
  );

  lrj_tile u_tile_r1_c5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_chain[1][5]),
    .rst_out_n     (rst_chain[1][6]),
    .sector_in     (sector_chain[1][5]),
    .sector_out    (sector_chain[1][6]),
    .cons_in_valid (cons_valid_chain[1][5]),
    .cons_in_data  (cons_data_chain[1][5]),
    .cons_out_valid(cons_valid_chain[1][6]),
    .cons_out_data (cons_data_chain[1][6]),
    .jet_in_valid  (jet_valid_chain[1][5]),
    .jet_in_data   (jet_data_chain[1][5]),
    .jet_out_valid (jet_valid_chain[1][6]),
    .jet_out_data  (jet_data_chain[1][6]),
    .scan_in       (scan_chain[1][5]),
    .scan_out      (scan_chain[1][6])
  );

  lrj_output u_output (
    .clk          (clk),
    .core_rst_n   (core_rst_q),
    .scan_en      (scan_en),
    .row_rst_n    (last_rst_n),
    .row_jet_valid(last_jet_valid),
    .row_jet_data (last_jet_data),
    .jet_valid    (jet_valid),
    .jet_last     (jet_last),
    .jet_data     (jet_data)
  );

endmodule

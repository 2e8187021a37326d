module lrj_framer
  import lrj_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             cons0_valid,
  input  logic             cons0_last,
  input  logic [79:0]      cons0_data,
  input  logic             cons1_valid,
  input  logic             cons1_last,
  input  logic [79:0]      cons1_data,

  output logic [1:0]       word_valid,
  output logic [1:0]       word_last,
  input  logic             header,
  input  logic             trailer,
  input  logic             abort,
  input  logic [7:0]       event_number,
  input  logic [1:0]       word_send,

  input  logic [15:0]      threshold,
  input  logic [15:0]      r2_code,
  input  logic [7:0]       band,

  output logic [1:0]       row_valid,
  output logic [1:0][79:0] row_data,

  output logic [2:0]       slots_cleared,
  output logic [3:0]       words_dropped
);

  localparam int DEPTH = 64;
  localparam int BANKS = 4;
  localparam int BANK_DEPTH = DEPTH / BANKS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  // a header or data word needs two free entries, so that a trailer always
  // finds room and no row is left with an event open
  localparam logic [COUNT_BITS-1:0] ROOM_LIMIT = COUNT_BITS'(DEPTH - 2);

  // each row takes its own six sectors and two on either side
  localparam logic [15:0] ROW0_SECTORS = 16'h0CFF;
  localparam logic [15:0] ROW1_SECTORS = 16'h0FF3;

  logic [79:0]  in_data_q [2];
  logic [79:0]  data_q [2];
  logic [1:0]   eligible_q [2][2];
  logic [1:0]   cleared [2];

  logic                  skip_q;
  logic                  header_fits;
  logic                  skip;
  logic [79:0]           header_word;
  logic [79:0]           trailer_word;
  logic [COUNT_BITS-1:0] count_q [2];
  logic [2:0]            row_dropped [2];

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
    end else begin
      word_valid <= {cons1_valid, cons0_valid};
    end
  end

  always_ff @(posedge clk) begin
    word_last <= {cons1_last, cons0_last};
    in_data_q[0] <= cons0_data;
    in_data_q[1] <= cons1_data;
  end

  // slot check
  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic [15:0] pt;
      logic [3:0]  sector;

      assign pt = in_data_q[s][40*k +: 16];
      assign sector = in_data_q[s][40*k + 36 +: 4];
      assign cleared[s][k] = word_valid[s] && (sector >= 4'd12);

      always_ff @(posedge clk) begin
        eligible_q[0][s][k] <= (pt != '0) && ROW0_SECTORS[sector];
        eligible_q[1][s][k] <= (pt != '0) && ROW1_SECTORS[sector];
      end
    end

    always_ff @(posedge clk) begin
      data_q[s] <= in_data_q[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slots_cleared <= '0;
    end else begin
      slots_cleared <= 3'(cleared[0][0]) + 3'(cleared[0][1]) + 3'(cleared[1][0]) + 3'(cleared[1][1]);
    end
  end

  // control words
  assign header_word = {band, r2_code, threshold, SECTOR_CONTROL, CONTROL_HEADER, 24'd0, event_number};
  assign trailer_word = {40'd0, SECTOR_CONTROL, CONTROL_TRAILER, 23'd0, abort, event_number};

  // an event whose header finds no room in either row is dropped from both
  assign header_fits = (count_q[0] <= ROOM_LIMIT) && (count_q[1] <= ROOM_LIMIT);
  assign skip = header ? !header_fits : skip_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skip_q <= 1'b0;
    end else begin
      skip_q <= skip && !trailer;
    end
  end

  // row FIFOs
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [POINTER_BITS-1:0] write_q;
    logic [DEPTH-1:0]        read_q;
    logic [1:0]              copy_ok;
    logic [3:0]              written;
    logic [1:0]              rank [4];
    logic [2:0]              total;
    logic [COUNT_BITS-1:0]   before_copy0;
    logic [COUNT_BITS-1:0]   before_copy1;
    logic                    reading;
    logic [79:0]             word [4];
    logic [BANKS-1:0]        bank_write;
    logic [3:0]              bank_index [BANKS];
    logic [79:0]             bank_data [BANKS];
    logic [79:0]             stored [BANKS][BANK_DEPTH];
    logic [79:0]             head;

    assign copy_ok[0] = word_send[0] && (eligible_q[r][0] != 2'b00);
    assign copy_ok[1] = word_send[1] && (eligible_q[r][1] != 2'b00);

    // words of this cycle in stream order
    assign before_copy0 = count_q[r] + COUNT_BITS'(written[0]);
    assign before_copy1 = before_copy0 + COUNT_BITS'(written[1]);
    assign written[0] = header && !skip;
    assign written[1] = copy_ok[0] && !skip && (before_copy0 <= ROOM_LIMIT);
    assign written[2] = copy_ok[1] && !skip && (before_copy1 <= ROOM_LIMIT);
    assign written[3] = trailer && !skip;

    assign rank[0] = 2'd0;
    assign rank[1] = 2'(written[0]);
    assign rank[2] = rank[1] + 2'(written[1]);
    assign rank[3] = rank[2] + 2'(written[2]);
    assign total = 3'(rank[3]) + 3'(written[3]);

    assign row_dropped[r] = 3'(header && skip) + 3'(copy_ok[0] && !written[1])
                          + 3'(copy_ok[1] && !written[2]) + 3'(trailer && skip);

    assign word[0] = header_word;
    assign word[1] = {eligible_q[r][0][1] ? data_q[0][79:40] : 40'd0, eligible_q[r][0][0] ? data_q[0][39:0] : 40'd0};
    assign word[2] = {eligible_q[r][1][1] ? data_q[1][79:40] : 40'd0, eligible_q[r][1][0] ? data_q[1][39:0] : 40'd0};
    assign word[3] = trailer_word;

    // consecutive words land in consecutive banks
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[b] = 1'b0;
        bank_data[b] = '0;
        bank_index[b] = write_q[POINTER_BITS-1:2] + 4'(b < int'(write_q[1:0]));
        for (int k = 0; k < 4; k++) begin
          if (written[k] && (rank[k] == 2'(b - int'(write_q[1:0])))) begin
            bank_write[b] = 1'b1;
            bank_data[b] = bank_data[b] | word[k];
          end
        end
      end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
        logic        entry_clock;
        logic [79:0] entry_q;

        lrj_clock_gate u_gate (
          .clk        (clk),
          .enable     (bank_write[b] && (bank_index[b] == 4'(i))),
          .scan_en    (scan_en),
          .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry_q <= bank_data[b];
        end

        assign stored[b][i] = entry_q;
      end
    end

    // pointers
    assign reading = count_q[r] != '0;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        count_q[r] <= '0;
        write_q <= '0;
        read_q <= DEPTH'(1);
        row_valid[r] <= 1'b0;
      end else begin
        count_q[r] <= count_q[r] + COUNT_BITS'(total) - COUNT_BITS'(reading);
        write_q <= write_q + POINTER_BITS'(total);
        row_valid[r] <= reading;
        if (reading) begin
          read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
        end
      end
    end

    // a one-hot read pointer keeps the read mux to an AND-OR tree
    always_comb begin
      head = '0;
      for (int position = 0; position < DEPTH; position++) begin
        head = head | ({80{read_q[position]}} & stored[position % BANKS][position / BANKS]);
      end
    end

    always_ff @(posedge clk) begin
      row_data[r] <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      words_dropped <= '0;
    end else begin
      words_dropped <= 4'(row_dropped[0]) + 4'(row_dropped[1]);
    end
  end

endmodule

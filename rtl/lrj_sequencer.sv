module lrj_sequencer
  import lrj_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic [1:0] word_valid,
  input  logic [1:0] word_last,

  output logic       header,
  output logic       trailer,
  output logic       abort,
  output logic [7:0] event_number,
  output logic [1:0] word_send,

  output logic       event_accepted,
  output logic       event_early,
  output logic       event_unpaired,
  output logic [1:0] words_dropped
);

  localparam int WORD_COUNT_BITS = $clog2(WORDS_PER_STREAM + 1);
  localparam int PAIR_BITS = $clog2(PAIR_WINDOW + 1);
  localparam int SPACING_BITS = $clog2(EVENT_SPACING + 1);

  logic                       open_q;
  logic [1:0]                 ended_q;
  logic [WORD_COUNT_BITS-1:0] words_q [2];
  logic [PAIR_BITS-1:0]       pair_q;
  logic [SPACING_BITS-1:0]    spacing_q;
  logic [7:0]                 number_q;

  logic                       opening;
  logic [1:0]                 misaligned;
  logic [1:0]                 accepted;
  logic [1:0]                 beyond;
  logic [1:0]                 send;
  logic [1:0]                 ended_now;
  logic                       both_ended;
  logic                       one_ended;
  logic                       timeout;
  logic                       closing;
  logic                       early;

  // word classification
  assign opening = !open_q && (word_valid != 2'b00);

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign misaligned[s] = word_valid[s] && ended_q[s];
    assign accepted[s] = word_valid[s] && !ended_q[s];
    assign beyond[s] = accepted[s] && (words_q[s] == WORD_COUNT_BITS'(WORDS_PER_STREAM));
    assign send[s] = accepted[s] && !beyond[s];
    assign ended_now[s] = ended_q[s] || (accepted[s] && word_last[s]);
  end

  // closing rules
  assign both_ended = ended_now[0] && ended_now[1];
  assign one_ended = ended_q[0] ^ ended_q[1];
  assign timeout = one_ended && !both_ended && (pair_q == PAIR_BITS'(PAIR_WINDOW));
  assign closing = both_ended || timeout;
  assign early = both_ended && (spacing_q < SPACING_BITS'(EVENT_SPACING));

  // event state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_q <= 1'b0;
      ended_q <= 2'b00;
      words_q[0] <= '0;
      words_q[1] <= '0;
      pair_q <= '0;
      spacing_q <= SPACING_BITS'(EVENT_SPACING);
      number_q <= '0;
    end else begin
      open_q <= (open_q || opening) && !closing;
      ended_q <= closing ? 2'b00 : ended_now;
      words_q[0] <= closing ? '0 : words_q[0] + WORD_COUNT_BITS'(send[0]);
      words_q[1] <= closing ? '0 : words_q[1] + WORD_COUNT_BITS'(send[1]);

      if (ended_now[0] ^ ended_now[1]) begin
        pair_q <= one_ended ? pair_q + 1'b1 : PAIR_BITS'(1);
      end

      if (both_ended && !early) begin
        spacing_q <= SPACING_BITS'(1);
      end else if (spacing_q != SPACING_BITS'(EVENT_SPACING)) begin
        spacing_q <= spacing_q + 1'b1;
      end

      if (closing) begin
        number_q <= number_q + 1'b1;
      end
    end
  end

  // decisions to the framer and the status counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      header <= 1'b0;
      trailer <= 1'b0;
      abort <= 1'b0;
      word_send <= 2'b00;
      event_accepted <= 1'b0;
      event_early <= 1'b0;
      event_unpaired <= 1'b0;
      words_dropped <= 2'b00;
    end else begin
      header <= opening;
      trailer <= closing;
      abort <= timeout || early;
      word_send <= send;
      event_accepted <= both_ended && !early;
      event_early <= early;
      event_unpaired <= timeout;
      words_dropped <= 2'(misaligned[0] || beyond[0]) + 2'(misaligned[1] || beyond[1]);
    end
  end

  always_ff @(posedge clk) begin
    event_number <= number_q;
  end

endmodule

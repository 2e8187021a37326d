module lrj_tile_stream (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic [3:0]  sector_in,
  input  logic        cons_in_valid,
  input  logic [79:0] cons_in_data,
  input  logic        jet_in_valid,
  input  logic [63:0] jet_in_data,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        word_taken,
  output logic        rst_out_n,
  output logic [3:0]  sector_out,
  output logic        cons_out_valid,
  output logic [79:0] cons_out_data,
  output logic        jet_out_valid,
  output logic [63:0] jet_out_data,
  output logic        reset_n
);

  // own words go out only in a free slot of the jet stream, and only when both
  // reset stages are high, so that a queue not yet reset hands on no word
  assign word_taken = word_valid & ~jet_in_valid & rst_out_n & reset_n;

  // reset wave and sector number
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
    reset_n <= rst_out_n;
    sector_out <= sector_in + 4'd1;
  end

  // pass-through registers
  always_ff @(posedge clk) begin
    cons_out_data <= cons_in_data;
    jet_out_data <= word_taken ? word : jet_in_data;
  end

  // the valids take the first reset stage so that a word one cycle behind the reset wave still passes
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      cons_out_valid <= 1'b0;
      jet_out_valid <= 1'b0;
    end else begin
      cons_out_valid <= cons_in_valid;
      jet_out_valid <= jet_in_valid | word_taken;
    end
  end

endmodule

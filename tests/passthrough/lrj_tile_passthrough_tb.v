`timescale 1ns/1ps
module lrj_tile_passthrough_tb;

  reg clk = 1'b0;
  reg rst_in_n = 1'b0;
  reg [3:0] sector_in = 4'd0;
  reg cons_in_valid = 1'b0;
  reg [79:0] cons_in_data = 80'd0;
  reg [63:0] jet_in_data = 64'd0;
  integer seed = 7;
  integer cycle;
  integer errors = 0;

  wire cons_out_valid;
  wire [79:0] cons_out_data;
  wire jet_out_valid;
  wire [63:0] jet_out_data;
  wire rst_out_n;
  wire [3:0] sector_out;
  wire [7:0] scan_out;

  reg was_rst_out_n = 1'b0;
  reg [151:0] outputs;

  always #0.5555 clk = ~clk;

  // jet_in_valid stays high, so the tile finds no free slot for a word of its own
  lrj_tile dut (
    .clk(clk),
    .scan_en(1'b0),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .sector_in(sector_in),
    .sector_out(sector_out),
    .cons_in_valid(cons_in_valid),
    .cons_in_data(cons_in_data),
    .cons_out_valid(cons_out_valid),
    .cons_out_data(cons_out_data),
    .jet_in_valid(1'b1),
    .jet_in_data(jet_in_data),
    .jet_out_valid(jet_out_valid),
    .jet_out_data(jet_out_data),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Inputs change at the falling edge. At the next falling edge every output
  // must show the inputs that the rising edge between took, and it must not
  // move when the inputs change again.
  initial begin
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle > 4) begin
        if (rst_out_n !== rst_in_n || sector_out !== sector_in + 4'd1) begin
          errors = errors + 1;
          $display("cycle %0d: rst_out_n=%b sector_out=%0d", cycle, rst_out_n, sector_out);
        end
        if (cons_out_data !== cons_in_data || jet_out_data !== jet_in_data) begin
          errors = errors + 1;
          $display("cycle %0d: cons_out_data or jet_out_data is not the input of the cycle before", cycle);
        end
        // the valids take the registered reset, one cycle behind rst_in_n
        if (cons_out_valid !== (cons_in_valid & was_rst_out_n) || jet_out_valid !== was_rst_out_n) begin
          errors = errors + 1;
          $display("cycle %0d: cons_out_valid=%b jet_out_valid=%b", cycle, cons_out_valid, jet_out_valid);
        end
      end
      was_rst_out_n = rst_out_n;
      outputs = {cons_out_valid, cons_out_data, jet_out_valid, jet_out_data, rst_out_n, sector_out};
      rst_in_n = cycle > 3 && (cycle % 29 != 0);
      sector_in = $random(seed);
      cons_in_valid = $random(seed);
      cons_in_data = {$random(seed), $random(seed), $random(seed)};
      jet_in_data = {$random(seed), $random(seed)};
      #0.2;
      if (cycle > 4 && outputs !== {cons_out_valid, cons_out_data, jet_out_valid, jet_out_data, rst_out_n, sector_out}) begin
        errors = errors + 1;
        $display("cycle %0d: an output follows its input within the cycle", cycle);
      end
    end
    if (errors == 0)
      $display("PASSTHROUGH SIM PASS");
    else
      $display("PASSTHROUGH SIM FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule

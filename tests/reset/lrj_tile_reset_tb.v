`timescale 1ns/1ps
module lrj_tile_reset_tb;

  reg clk = 1'b0;
  reg rst_in_n = 1'b0;
  integer cycle;
  integer unknown = 0;

  wire cons_out_valid;
  wire [79:0] cons_out_data;
  wire jet_out_valid;
  wire [63:0] jet_out_data;
  wire rst_out_n;
  wire [3:0] sector_out;
  wire [7:0] scan_out;

  always #0.5555 clk = ~clk;

  lrj_tile dut (
    .clk(clk),
    .scan_en(1'b0),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .sector_in(4'd3),
    .sector_out(sector_out),
    .cons_in_valid(1'b0),
    .cons_in_data(80'd0),
    .cons_out_valid(cons_out_valid),
    .cons_out_data(cons_out_data),
    .jet_in_valid(1'b0),
    .jet_in_data(64'd0),
    .jet_out_valid(jet_out_valid),
    .jet_out_data(jet_out_data),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  initial begin
    repeat (8) @(posedge clk);
    rst_in_n <= 1'b1;
  end

  // control outputs after the reset has acted
  initial begin
    repeat (12) @(posedge clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{cons_out_valid, jet_out_valid, jet_out_data, rst_out_n, sector_out} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown control output at cycle %0d: cons_out_valid=%b jet_out_valid=%b rst_out_n=%b sector_out=%b", cycle, cons_out_valid, jet_out_valid, rst_out_n, sector_out);
      end
    end
    if (unknown == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

`timescale 1ns/1ps
module lrj_top_reset_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  integer cycle;
  integer unknown = 0;

  wire jet_valid;
  wire jet_last;
  wire [63:0] jet_data;
  wire [15:0] scan_out;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire hscan_out;

  always #0.5555 clk = ~clk;
  always #2.5 hclk = ~hclk;

  lrj_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cons0_valid(1'b0),
    .cons0_last(1'b0),
    .cons0_data(80'd0),
    .cons1_valid(1'b0),
    .cons1_last(1'b0),
    .cons1_data(80'd0),
    .jet_valid(jet_valid),
    .jet_last(jet_last),
    .jet_data(jet_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .hscan_in(1'b0),
    .hscan_out(hscan_out)
  );

  // both resets held long enough to reach the last tile of each row
  initial begin
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // control outputs after both resets have acted
  initial begin
    repeat (60) @(posedge clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{jet_valid, jet_last, jet_data, hreadyout, hresp, hrdata} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown control output at cycle %0d: jet_valid=%b jet_last=%b hreadyout=%b hresp=%b", cycle, jet_valid, jet_last, hreadyout, hresp);
      end
    end
    if (unknown == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

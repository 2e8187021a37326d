`timescale 1ns/1ps
module lrj_top_reset_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg cons0_valid = 1'b0;
  reg cons0_last = 1'b0;
  reg [79:0] cons0_data = 80'd0;
  reg cons1_valid = 1'b0;
  reg cons1_last = 1'b0;
  reg [79:0] cons1_data = 80'd0;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = 2'd0;
  reg hwrite = 1'b0;
  reg [31:0] hwdata = 32'd0;
  reg running = 1'b1;
  reg [63:0] random = 64'h9E3779B97F4A7C15;
  reg [39:0] slot_low;
  reg [39:0] slot_high;
  reg [63:0] checksum = 64'd0;
  integer event_index;
  integer index;
  integer register;
  integer cycle;
  integer unknown = 0;
  integer jet_words = 0;
  integer trailers = 0;
  integer reads = 0;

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

  // The scan inputs stay unknown for the whole run. With scan_en low every
  // scan flop must take D, so no output may ever see them.
  lrj_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cons0_valid(cons0_valid),
    .cons0_last(cons0_last),
    .cons0_data(cons0_data),
    .cons1_valid(cons1_valid),
    .cons1_last(cons1_last),
    .cons1_data(cons1_data),
    .jet_valid(jet_valid),
    .jet_last(jet_last),
    .jet_data(jet_data),
    .scan_en(1'b0),
    .scan_in(16'bx),
    .scan_out(scan_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .hscan_in(1'bx),
    .hscan_out(hscan_out)
  );

  // every hop between abutted tiles carries X as well
  initial begin
    force dut.u_tile_r0_c0.scan_in = 8'bx;
    force dut.u_tile_r0_c1.scan_in = 8'bx;
    force dut.u_tile_r0_c2.scan_in = 8'bx;
    force dut.u_tile_r0_c3.scan_in = 8'bx;
    force dut.u_tile_r0_c4.scan_in = 8'bx;
    force dut.u_tile_r0_c5.scan_in = 8'bx;
    force dut.u_tile_r1_c0.scan_in = 8'bx;
    force dut.u_tile_r1_c1.scan_in = 8'bx;
    force dut.u_tile_r1_c2.scan_in = 8'bx;
    force dut.u_tile_r1_c3.scan_in = 8'bx;
    force dut.u_tile_r1_c4.scan_in = 8'bx;
    force dut.u_tile_r1_c5.scan_in = 8'bx;
  end

  task next_random;
    begin
      random = random ^ (random << 13);
      random = random ^ (random >> 7);
      random = random ^ (random << 17);
    end
  endtask

  // Inputs change a quarter period after the edge, because at the edge itself
  // they would reach the flops behind the clock gates one cycle early.
  task next_cycle;
    begin
      @(posedge clk);
      #0.28;
    end
  endtask

  task idle;
    input integer cycles;
    begin
      repeat (cycles) begin
        next_cycle;
        next_random;
        cons0_valid = 1'b0;
        cons0_last = 1'b0;
        cons0_data = {random[15:0], random};
        cons1_valid = 1'b0;
        cons1_last = 1'b0;
        cons1_data = {random[63:48], random};
      end
    end
  endtask

  // one of six sectors, phi -60 to 59, any eta, pt 1 to 200 GeV
  task random_slot;
    input [3:0] first_sector;
    output [39:0] slot;
    begin
      next_random;
      slot = {first_sector + 4'(random[63:61] % 6), 10'(random[60:54] % 120) - 10'd60, random[53:44], 16'd4 + 16'(random[31:0] % 797)};
    end
  endtask

  // core reset, then two events of eight words on each stream, 468 cycles apart
  initial begin
    repeat (40) next_cycle;
    rst_n = 1'b1;
    for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
      idle(60);
      for (index = 0; index < 8; index = index + 1) begin
        next_cycle;
        random_slot(4'd0, slot_low);
        random_slot(4'd0, slot_high);
        cons0_valid = 1'b1;
        cons0_last = index == 7;
        cons0_data = {slot_high, slot_low};
        random_slot(4'd6, slot_low);
        random_slot(4'd6, slot_high);
        cons1_valid = 1'b1;
        cons1_last = index == 7;
        cons1_data = {slot_high, slot_low};
      end
      idle(400);
    end
    idle(100);
    running = 1'b0;
  end

  // fabric reset, then the RW registers written with their reset values and
  // every register read, over and over
  initial begin
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge hclk);
    while (running) begin
      for (register = 1; register < 4; register = register + 1) begin
        hsel = 1'b1;
        htrans = 2'd2;
        haddr = 12'(4 * register);
        hwrite = 1'b1;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'd0;
        hwrite = 1'b0;
        hwdata = register == 1 ? 32'h50 : register == 2 ? 32'hCD2C : 32'h78;
        @(negedge hclk);
      end
      for (register = 0; register < 9; register = register + 1) begin
        hsel = 1'b1;
        htrans = 2'd2;
        haddr = 12'(4 * register);
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'd0;
        reads = reads + 1;
        @(negedge hclk);
      end
    end
  end

  // outputs after both resets have acted
  initial begin
    repeat (60) @(posedge clk);
    cycle = 0;
    while (running) begin
      @(negedge clk);
      if (^{jet_valid, jet_last, jet_data, hreadyout, hresp, hrdata} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown control output at cycle %0d: jet_valid=%b jet_last=%b hreadyout=%b hresp=%b jet_data=%h hrdata=%h", cycle, jet_valid, jet_last, hreadyout, hresp, jet_data, hrdata);
      end
      if (jet_valid === 1'b1) begin
        jet_words = jet_words + 1;
        trailers = trailers + (jet_last === 1'b1);
        checksum = {checksum[62:0], checksum[63]} ^ jet_data;
      end
      cycle = cycle + 1;
    end
    $display("cycles %0d, jet words %0d, trailers %0d, register reads %0d, checksum %h", cycle, jet_words, trailers, reads, checksum);
    if (unknown == 0 && trailers == 2 && jet_words > trailers)
      $display("RESET CHECK PASS");
    else if (unknown == 0)
      $display("RESET CHECK FAIL: the events gave %0d trailers and %0d words in all", trailers, jet_words);
    else
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

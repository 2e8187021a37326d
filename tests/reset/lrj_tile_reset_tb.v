`timescale 1ns/1ps
module lrj_tile_reset_tb;

  reg clk = 1'b0;
  reg rst_in_n = 1'b0;
  reg cons_in_valid = 1'b0;
  reg [79:0] cons_in_data = 80'd0;
  reg jet_in_valid = 1'b0;
  reg [63:0] jet_in_data = 64'd0;
  reg running = 1'b1;
  reg [63:0] random = 64'h9E3779B97F4A7C15;
  reg [63:0] jet_random = 64'hD1B54A32D192ED03;
  reg [39:0] slot_low;
  reg [39:0] slot_high;
  reg jet_in_before = 1'b0;
  reg [63:0] checksum = 64'd0;
  integer event_index;
  integer index;
  integer cycle;
  integer unknown = 0;
  integer unknown_data = 0;
  integer own_words = 0;

  wire cons_out_valid;
  wire [79:0] cons_out_data;
  wire jet_out_valid;
  wire [63:0] jet_out_data;
  wire rst_out_n;
  wire [3:0] sector_out;
  wire [7:0] scan_out;

  always #0.5555 clk = ~clk;

  // The scan inputs stay unknown for the whole run. With scan_en low every
  // scan flop must take D, so no output may ever see them.
  lrj_tile dut (
    .clk(clk),
    .scan_en(1'b0),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .sector_in(4'd3),
    .sector_out(sector_out),
    .cons_in_valid(cons_in_valid),
    .cons_in_data(cons_in_data),
    .cons_out_valid(cons_out_valid),
    .cons_out_data(cons_out_data),
    .jet_in_valid(jet_in_valid),
    .jet_in_data(jet_in_data),
    .jet_out_valid(jet_out_valid),
    .jet_out_data(jet_out_data),
    .scan_in(8'bx),
    .scan_out(scan_out)
  );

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

  task send;
    input valid;
    input [79:0] data;
    begin
      next_cycle;
      cons_in_valid = valid;
      cons_in_data = data;
    end
  endtask

  task idle;
    input integer cycles;
    begin
      repeat (cycles) begin
        next_random;
        send(1'b0, {random[15:0], random});
      end
    end
  endtask

  // own or neighbour sector, phi -60 to 59, any eta, pt 1 to 200 GeV
  task random_slot;
    output [39:0] slot;
    begin
      next_random;
      slot = {4'd2 + 4'(random[63:62] % 3), 10'(random[61:55] % 120) - 10'd60, random[54:45], 16'd4 + 16'(random[31:0] % 797)};
    end
  endtask

  // upstream jet words in about a quarter of the cycles
  always @(posedge clk) begin
    #0.28;
    if (rst_in_n) begin
      jet_random = jet_random ^ (jet_random << 13);
      jet_random = jet_random ^ (jet_random >> 7);
      jet_random = jet_random ^ (jet_random << 17);
      jet_in_valid = jet_random[63:62] == 2'd0;
      jet_in_data = jet_random;
    end
  end

  // reset, then two events: header, eight words of constituents, trailer
  // (the header's 16'hCE69 is R2 = 52524, a radius of 1.0, as a distance code)
  initial begin
    repeat (8) next_cycle;
    rst_in_n = 1'b1;
    for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
      idle(20);
      send(1'b1, {8'd120, 16'hCE69, 16'd20, 4'd15, 4'd1, 24'd0, 8'(event_index)});
      for (index = 0; index < 8; index = index + 1) begin
        random_slot(slot_low);
        random_slot(slot_high);
        send(1'b1, {slot_high, slot_low});
      end
      send(1'b1, {40'd0, 4'd15, 4'd2, 24'd0, 8'(event_index)});
      idle(300);
    end
    running = 1'b0;
  end

  // outputs after the reset has acted, with the tile's own jet words counted
  initial begin
    repeat (12) @(posedge clk);
    cycle = 0;
    while (running) begin
      @(negedge clk);
      if (^{cons_out_valid, jet_out_valid, jet_out_data, rst_out_n, sector_out} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown control output at cycle %0d: cons_out_valid=%b jet_out_valid=%b rst_out_n=%b sector_out=%b jet_out_data=%h", cycle, cons_out_valid, jet_out_valid, rst_out_n, sector_out, jet_out_data);
      end
      if (^cons_out_data === 1'bx) begin
        unknown_data = unknown_data + 1;
        $display("unknown data output at cycle %0d: cons_out_data=%h", cycle, cons_out_data);
      end
      if (jet_out_valid === 1'b1 && !jet_in_before) begin
        own_words = own_words + 1;
        checksum = {checksum[62:0], checksum[63]} ^ jet_out_data;
      end
      jet_in_before = jet_in_valid;
      cycle = cycle + 1;
    end
    $display("cycles %0d, own jet words %0d, checksum %h", cycle, own_words, checksum);
    if (unknown == 0 && unknown_data == 0 && own_words > 0)
      $display("RESET CHECK PASS");
    else if (own_words == 0)
      $display("RESET CHECK FAIL: the tile sent no word of its own");
    else
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output, %0d with unknown data", unknown, unknown_data);
    $finish;
  end

endmodule

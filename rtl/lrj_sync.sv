module lrj_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // no reset: the chain also carries hresetn, and it flushes in two cycles
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule

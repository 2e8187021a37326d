module lrj_dist_unit
  import lrj_pkg::*;
(
  input  logic        clk,
  input  logic [9:0]  row_eta,
  input  logic [9:0]  row_phi,
  input  logic [15:0] row_weight,
  input  logic        beam,
  input  logic [15:0] r2,
  input  logic [9:0]  column_eta,
  input  logic [9:0]  column_phi,
  input  logic [15:0] column_weight,
  output logic [15:0] distance
);

  // magnitudes of the differences, both directions in parallel
  logic [10:0] eta_forward;
  logic [9:0]  eta_backward;
  logic [10:0] phi_forward;
  logic [9:0]  phi_backward;
  logic [9:0]  eta_magnitude;
  logic [9:0]  phi_magnitude;

  assign eta_forward = {row_eta[9], row_eta} - {column_eta[9], column_eta};
  assign eta_backward = column_eta - row_eta;
  assign phi_forward = {row_phi[9], row_phi} - {column_phi[9], column_phi};
  assign phi_backward = column_phi - row_phi;

  always_ff @(posedge clk) begin
    eta_magnitude <= eta_forward[10] ? eta_backward : eta_forward[9:0];
    phi_magnitude <= phi_forward[10] ? phi_backward : phi_forward[9:0];
  end

  // dR2
  logic [20:0] radius;

  always_ff @(posedge clk) begin
    radius <= sum_of_squares(eta_magnitude, phi_magnitude);
  end

  // dR2 as a code, and the operands of the product, the beam taking R2
  logic [4:0]        radius_msb;
  logic [9:0]        radius_mantissa;
  logic [15:0]       smaller;
  logic              zero;
  logic [9:0]        factor_mantissa;
  logic [9:0]        operand_mantissa;
  logic signed [7:0] exponent_sum;

  assign radius_msb = leading_one(radius);
  assign radius_mantissa = 10'({radius, 10'b0} >> radius_msb);
  assign smaller = (row_weight < column_weight) ? row_weight : column_weight;

  // the bias of the dR2 code cancels the one subtracted from the product
  always_ff @(posedge clk) begin
    if (beam) begin
      zero <= r2 == 16'd0;
      factor_mantissa <= row_weight[9:0];
      operand_mantissa <= r2[9:0];
      exponent_sum <= signed'({2'b0, row_weight[15:10]}) + signed'({2'b0, r2[15:10]}) - 8'sd36;
    end else begin
      zero <= radius == 21'd0;
      factor_mantissa <= smaller[9:0];
      operand_mantissa <= radius_mantissa;
      exponent_sum <= signed'({2'b0, smaller[15:10]}) + signed'({3'b0, radius_msb});
    end
  end

  // mantissa product, bits 21:10
  logic [11:0]       product;
  logic              product_zero;
  logic signed [7:0] product_exponent;

  always_ff @(posedge clk) begin
    product <= 12'((22'({1'b1, factor_mantissa}) * 22'({1'b1, operand_mantissa})) >> 10);
    product_zero <= zero;
    product_exponent <= exponent_sum;
  end

  // normalise and saturate, ahead of the array write
  logic signed [7:0] exponent;
  logic [15:0]       code;

  assign exponent = product[11] ? product_exponent + 8'sd1 : product_exponent;
  assign code[15:10] = exponent[5:0];
  assign code[9:0] = product[11] ? product[10:1] : product[9:0];

  always_comb begin
    if (product_zero || exponent <= 8'sd0) begin
      distance = 16'd0;
    end else if (exponent > 8'sd63 || code == DIST_MASKED) begin
      distance = DIST_MAX;
    end else begin
      distance = code;
    end
  end

endmodule

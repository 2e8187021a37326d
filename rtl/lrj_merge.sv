module lrj_merge
  import lrj_pkg::*;
(
  input  logic     clk,
  input  logic     select,
  input  cluster_t read_i,
  input  cluster_t read_j,
  output cluster_t winner,
  output row_t     merged
);

  // the rows hold for the whole step, so every later stage may read any earlier register
  cluster_t row_i;
  cluster_t row_j;

  always_ff @(posedge clk) begin
    if (select) begin
      row_i <= read_i;
      row_j <= read_j;
    end
  end

  assign winner = row_i;

  // sum, magnitudes of the differences, harder row
  logic [16:0] next_sum;
  logic [16:0] sum;
  logic [4:0]  sum_msb;
  logic [10:0] eta_forward;
  logic [9:0]  eta_backward;
  logic [10:0] phi_forward;
  logic [9:0]  phi_backward;
  logic        eta_negative;
  logic        phi_negative;
  logic [9:0]  eta_magnitude;
  logic [9:0]  phi_magnitude;
  logic [3:0]  sector;
  logic [4:0]  count;

  assign next_sum = {1'b0, row_i.pt} + {1'b0, row_j.pt};
  assign eta_forward = {row_j.eta[9], row_j.eta} - {row_i.eta[9], row_i.eta};
  assign eta_backward = row_i.eta - row_j.eta;
  assign phi_forward = {row_j.phi[9], row_j.phi} - {row_i.phi[9], row_i.phi};
  assign phi_backward = row_i.phi - row_j.phi;

  always_ff @(posedge clk) begin
    sum <= next_sum;
    sum_msb <= leading_one({4'b0, next_sum});
    eta_negative <= eta_forward[10];
    phi_negative <= phi_forward[10];
    eta_magnitude <= eta_forward[10] ? eta_backward : eta_forward[9:0];
    phi_magnitude <= phi_forward[10] ? phi_backward : phi_forward[9:0];
    sector <= (row_i.pt >= row_j.pt) ? row_i.sector : row_j.sector;
    count <= row_i.count + row_j.count;
  end

  // reciprocal and new weight from the normalised sum, pt_j |delta| in two digits
  logic [11:0] recip_table [256];
  logic [15:0] weight_table [64];
  logic [7:0]  fraction;
  logic [3:0]  pt_msb;
  logic [5:0]  weight_index;
  logic [15:0] weight_code;
  logic [11:0] recip;
  logic [15:0] weight;
  logic [20:0] eta_low;
  logic [20:0] eta_high;
  logic [20:0] phi_low;
  logic [20:0] phi_high;

  for (genvar g = 0; g < 256; g++) begin : g_recip
    localparam logic [11:0] ENTRY = recip_entry(g);
    assign recip_table[g] = ENTRY;
  end

  for (genvar f = 0; f < 64; f++) begin : g_weight
    localparam logic [15:0] ENTRY = weight_entry(f);
    assign weight_table[f] = ENTRY;
  end

  assign fraction = 8'({sum, 8'b0} >> sum_msb);

  // a saturated pt of 65535 has its leading one at 15 and ones below
  assign pt_msb = sum[16] ? 4'd15 : sum_msb[3:0];
  assign weight_index = sum[16] ? 6'd63 : fraction[7:2];
  assign weight_code = weight_table[weight_index];

  always_ff @(posedge clk) begin
    recip <= recip_table[fraction];
    weight <= {weight_code[15:10] - 6'd22 - {1'b0, pt_msb, 1'b0}, weight_code[9:0]};
    eta_low <= row_j.pt * eta_magnitude[4:0];
    eta_high <= row_j.pt * eta_magnitude[9:5];
    phi_low <= row_j.pt * phi_magnitude[4:0];
    phi_high <= row_j.pt * phi_magnitude[9:5];
  end

  // pt_j |delta|
  logic [25:0] eta_product;
  logic [25:0] phi_product;

  always_ff @(posedge clk) begin
    eta_product <= {eta_high, 5'b0} + {5'b0, eta_low};
    phi_product <= {phi_high, 5'b0} + {5'b0, phi_low};
  end

  // times the reciprocal, one partial product per nibble
  logic [2:0][29:0] eta_part;
  logic [2:0][29:0] phi_part;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      eta_part[n] <= eta_product * recip[4 * n +: 4];
      phi_part[n] <= phi_product * recip[4 * n +: 4];
    end
  end

  // carry-save of the three parts, then the low 19 bits of the 38-bit product C
  // the carry out of bit 37 is dropped, because C is below 2^38
  logic [37:0] eta_a;
  logic [37:0] eta_b;
  logic [37:0] eta_c;
  logic [37:0] phi_a;
  logic [37:0] phi_b;
  logic [37:0] phi_c;
  logic [37:0] eta_save;
  logic [37:0] eta_carry;
  logic [37:0] phi_save;
  logic [37:0] phi_carry;

  assign eta_a = {8'b0, eta_part[0]};
  assign eta_b = {4'b0, eta_part[1], 4'b0};
  assign eta_c = {eta_part[2], 8'b0};
  assign phi_a = {8'b0, phi_part[0]};
  assign phi_b = {4'b0, phi_part[1], 4'b0};
  assign phi_c = {phi_part[2], 8'b0};
  assign eta_save = eta_a ^ eta_b ^ eta_c;
  assign eta_carry = {(eta_a[36:0] & eta_b[36:0]) | (eta_a[36:0] & eta_c[36:0]) | (eta_b[36:0] & eta_c[36:0]), 1'b0};
  assign phi_save = phi_a ^ phi_b ^ phi_c;
  assign phi_carry = {(phi_a[36:0] & phi_b[36:0]) | (phi_a[36:0] & phi_c[36:0]) | (phi_b[36:0] & phi_c[36:0]), 1'b0};

  logic [6:0]  eta_low_bits;
  logic [6:0]  phi_low_bits;
  logic [18:0] eta_high_save;
  logic [18:0] eta_high_carry;
  logic [18:0] phi_high_save;
  logic [18:0] phi_high_carry;

  always_ff @(posedge clk) begin
    eta_low_bits <= 7'(({1'b0, eta_save[18:0]} + {1'b0, eta_carry[18:0]}) >> 13);
    phi_low_bits <= 7'(({1'b0, phi_save[18:0]} + {1'b0, phi_carry[18:0]}) >> 13);
    eta_high_save <= eta_save[37:19];
    eta_high_carry <= eta_carry[37:19];
    phi_high_save <= phi_save[37:19];
    phi_high_carry <= phi_carry[37:19];
  end

  // C[37:13], scaled by 2^-(12 + r); the quotient never exceeds 1.004 |delta|, so eleven bits hold it
  logic [24:0] eta_upper;
  logic [24:0] phi_upper;
  logic [10:0] eta_step;
  logic [10:0] phi_step;

  assign eta_upper = {eta_high_save + eta_high_carry + {18'b0, eta_low_bits[6]}, eta_low_bits[5:0]};
  assign phi_upper = {phi_high_save + phi_high_carry + {18'b0, phi_low_bits[6]}, phi_low_bits[5:0]};

  always_ff @(posedge clk) begin
    eta_step <= 11'(eta_upper >> (sum_msb - 5'd1));
    phi_step <= 11'(phi_upper >> (sum_msb - 5'd1));
  end

  // limited step from row i toward row j
  logic [9:0] eta_moved;
  logic [9:0] phi_moved;

  assign eta_moved = eta_negative ? row_i.eta - eta_step[9:0] : row_i.eta + eta_step[9:0];
  assign phi_moved = phi_negative ? row_i.phi - phi_step[9:0] : row_i.phi + phi_step[9:0];

  assign merged.cluster.pt = sum[16] ? 16'hFFFF : sum[15:0];
  assign merged.cluster.eta = (eta_step >= {1'b0, eta_magnitude}) ? row_j.eta : eta_moved;
  assign merged.cluster.phi = (phi_step >= {1'b0, phi_magnitude}) ? row_j.phi : phi_moved;
  assign merged.cluster.sector = sector;
  assign merged.cluster.count = count;
  assign merged.weight = weight;

endmodule

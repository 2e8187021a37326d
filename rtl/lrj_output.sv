module lrj_output (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic [1:0]       row_rst_n,
  input  logic [1:0]       row_jet_valid,
  input  logic [1:0][63:0] row_jet_data,

  output logic             jet_valid,
  output logic             jet_last,
  output logic [63:0]      jet_data
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 55;
  localparam int TILES_PER_ROW = 6;
  localparam logic signed [11:0] PHI_TURN = 12'sd1440;

  logic                  east_rst_q;
  logic                  shared_rst_n;
  logic [1:0]            row_waiting_q;
  logic [1:0]            available;
  logic [1:0]            summary;
  logic [1:0]            request;
  logic [1:0]            grant;
  logic [1:0]            pop;
  logic [1:0]            taken;
  logic [1:0]            done;
  logic                  closing;
  logic                  turn_q;
  logic [2:0]            summaries_q [2];
  logic [7:0]            event_q;
  logic [7:0]            jets_q;
  logic [7:0]            constituents_dropped_q;
  logic [7:0]            jets_dropped_q;
  logic [ENTRY_BITS-1:0] head [2];
  logic [ENTRY_BITS-2:0] granted;

  function automatic logic [7:0] add_saturated(input logic [7:0] sum, input logic [7:0] first, input logic [7:0] second);
    logic [9:0] total;
    total = 10'(sum) + 10'(first) + 10'(second);
    add_saturated = (total > 10'd255) ? 8'd255 : total[7:0];
  endfunction

  // row sides, each reset with its last tile
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic                    in_valid_q;
    logic [57:0]             in_data_q;
    logic                    keep;
    logic [3:0]              sector;
    logic signed [11:0]      phi_sum;
    logic [10:0]             phi_global;
    logic [ENTRY_BITS-1:0]   entry;
    logic [POINTER_BITS:0]   write_q;
    logic [POINTER_BITS:0]   read_q;
    logic [DEPTH-1:0]        read_hot_q;
    logic [ENTRY_BITS-1:0]   stored [DEPTH];

    always_ff @(posedge clk) begin
      if (!row_rst_n[r]) begin
        in_valid_q <= 1'b0;
      end else begin
        in_valid_q <= row_jet_valid[r];
      end
    end

    always_ff @(posedge clk) begin
      in_data_q <= row_jet_data[r][57:0];
    end

    // jets owned by a neighbour are copies
    assign keep = in_valid_q && (in_data_q[57] || (in_data_q[43:40] == in_data_q[39:36]));

    // global phi
    assign sector = in_data_q[39:36];
    assign phi_sum = signed'(12'(sector) * 12'd120) + 12'(signed'(in_data_q[35:26]));

    always_comb begin
      if (phi_sum < 0) begin
        phi_global = 11'(phi_sum + PHI_TURN);
      end else if (phi_sum >= PHI_TURN) begin
        phi_global = 11'(phi_sum - PHI_TURN);
      end else begin
        phi_global = 11'(phi_sum);
      end
    end

    assign entry = {in_data_q[57], in_data_q[56:49], in_data_q[48:44], sector, phi_global, in_data_q[25:0]};

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] entry_q;

      lrj_clock_gate u_gate (
        .clk        (clk),
        .enable     (keep && (write_q[POINTER_BITS-1:0] == POINTER_BITS'(i))),
        .scan_en    (scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= entry;
      end

      assign stored[i] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!row_rst_n[r]) begin
        write_q <= '0;
        read_q <= '0;
        read_hot_q <= DEPTH'(1);
      end else begin
        write_q <= write_q + (POINTER_BITS+1)'(keep);
        if (pop[r]) begin
          read_q <= read_q + 1'b1;
          read_hot_q <= {read_hot_q[DEPTH-2:0], read_hot_q[DEPTH-1]};
        end
      end
    end

    // the binary pointer finds the empty state, the one-hot copy drives the read mux
    always_comb begin
      head[r] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head[r] = head[r] | ({ENTRY_BITS{read_hot_q[i]}} & stored[i]);
      end
    end

    assign done[r] = summaries_q[r] == 3'(TILES_PER_ROW);
    assign available[r] = (write_q != read_q) && !done[r];
    assign summary[r] = head[r][ENTRY_BITS-1];
  end

  // merge: summaries are consumed, jets are taken from the rows in turn
  assign request = available & ~summary;
  assign grant[0] = request[0] && (!request[1] || !turn_q);
  assign grant[1] = request[1] && (!request[0] || turn_q);
  assign taken = available & summary;
  assign pop = taken | grant;
  assign closing = done[0] && done[1];
  assign granted = grant[1] ? head[1][ENTRY_BITS-2:0] : head[0][ENTRY_BITS-2:0];

  // the shared part leaves reset with the later row
  // a row that has not yet seen the reset wave still holds words of the cut event, so a
  // core reset shorter than the wave's way to the rows keeps the shared part waiting for it.
  always_ff @(posedge clk) begin
    east_rst_q <= core_rst_n;
  end

  for (genvar r = 0; r < 2; r++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!east_rst_q) begin
        row_waiting_q[r] <= 1'b1;
      end else if (!row_rst_n[r]) begin
        row_waiting_q[r] <= 1'b0;
      end
    end
  end

  assign shared_rst_n = east_rst_q && row_rst_n[0] && row_rst_n[1] && (row_waiting_q == 2'b00);

  always_ff @(posedge clk) begin
    if (!shared_rst_n) begin
      turn_q <= 1'b0;
      summaries_q[0] <= '0;
      summaries_q[1] <= '0;
      event_q <= '0;
      jets_q <= '0;
      constituents_dropped_q <= '0;
      jets_dropped_q <= '0;
    end else if (closing) begin
      summaries_q[0] <= '0;
      summaries_q[1] <= '0;
      jets_q <= '0;
      constituents_dropped_q <= '0;
      jets_dropped_q <= '0;
    end else begin
      if (grant != 2'b00) begin
        turn_q <= grant[0];
        jets_q <= jets_q + 1'b1;
      end

      summaries_q[0] <= summaries_q[0] + 3'(taken[0]);
      summaries_q[1] <= summaries_q[1] + 3'(taken[1]);

      if (taken != 2'b00) begin
        event_q <= taken[0] ? head[0][53:46] : head[1][53:46];
      end

      constituents_dropped_q <= add_saturated(constituents_dropped_q,
                                              taken[0] ? head[0][15:8] : 8'd0,
                                              taken[1] ? head[1][15:8] : 8'd0);
      jets_dropped_q <= add_saturated(jets_dropped_q,
                                      taken[0] ? head[0][23:16] : 8'd0,
                                      taken[1] ? head[1][23:16] : 8'd0);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!shared_rst_n) begin
      jet_valid <= 1'b0;
      jet_last <= 1'b0;
      jet_data <= '0;
    end else if (grant != 2'b00) begin
      jet_valid <= 1'b1;
      jet_last <= 1'b0;
      jet_data <= 64'(granted);
    end else if (closing) begin
      jet_valid <= 1'b1;
      jet_last <= 1'b1;
      jet_data <= {32'd0, jets_dropped_q, constituents_dropped_q, jets_q, event_q};
    end else begin
      jet_valid <= 1'b0;
      jet_last <= 1'b0;
      jet_data <= '0;
    end
  end

endmodule

module lrj_step_ctrl
  import lrj_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [3:0]                 sector,
  input  logic                       close,
  input  logic [7:0]                 capture_event,
  input  logic [15:0]                capture_threshold,
  input  logic [15:0]                capture_r2,
  input  logic                       load,
  input  logic [15:0]                minimum,
  input  logic [POSITION_BITS-1:0]   position,
  input  logic [15:0]                winner_pt,
  input  logic [3:0]                 winner_sector,
  output logic [7:0]                 event_number,
  output logic [15:0]                r2,
  output logic                       select,
  output logic [K-1:0]               select_a,
  output logic [K-1:0]               select_b,
  output logic [K-1:0]               select_c,
  output logic                       jet_found,
  output logic                       jet_owned,
  output logic                       merge_write,
  output logic [K-1:0]               merge_row,
  output logic [K-1:0]               retire,
  output logic [K-1:0]               beam_row,
  output logic [K-1:0]               write_row,
  output logic                       done
);

  localparam int POSITIONS = 1 << POSITION_BITS;

  // phases of a step: three of search, select, seven of merge, five of distance
  localparam logic [3:0] PHASE_SELECT = 4'd3;
  localparam logic [3:0] PHASE_JET = 4'd4;
  localparam logic [3:0] PHASE_WRITE = 4'd10;
  localparam logic [3:0] PHASE_UNITS = 4'd11;

  // event parameters, taken while the trailer is in the capture pipeline
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    if (close) begin
      event_number <= capture_event;
      threshold <= capture_threshold;
      r2 <= capture_r2;
    end
  end

  // schedule: fill, then K steps of STEP_CYCLES
  logic       filling;
  logic       stepping;
  logic [4:0] fill_count;
  logic [3:0] phase;
  logic [3:0] step;
  logic       last_cycle;

  assign last_cycle = stepping & (phase == 4'(STEP_CYCLES - 1)) & (step == 4'(K - 1));
  assign done = last_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filling <= 1'b0;
      stepping <= 1'b0;
    end else if (load) begin
      filling <= 1'b1;
      stepping <= 1'b0;
    end else if (filling && fill_count == 5'(FILL_CYCLES - 1)) begin
      filling <= 1'b0;
      stepping <= 1'b1;
    end else if (last_cycle) begin
      stepping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || load) begin
      fill_count <= '0;
    end else if (filling) begin
      fill_count <= fill_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || filling) begin
      phase <= '0;
      step <= '0;
    end else if (stepping) begin
      phase <= phase + 4'd1;
      if (phase == 4'(STEP_CYCLES - 1)) begin
        step <= step + 4'd1;
      end
    end
  end

  // winner decode
  logic [ROW_BITS-1:0] position_row [POSITIONS];
  logic [ROW_BITS-1:0] position_column [POSITIONS];
  logic [K-1:0]        decoded_row;
  logic [K-1:0]        decoded_column;

  for (genvar number = 0; number < POSITIONS; number++) begin : g_position
    localparam int ROW = (number < CANDIDATES) ? candidate_row(number) : 0;
    localparam int COLUMN = (number < CANDIDATES) ? candidate_column(number) : 0;
    assign position_row[number] = ROW_BITS'(ROW);
    assign position_column[number] = ROW_BITS'(COLUMN);
  end

  assign decoded_row = K'(1) << position_row[position];
  assign decoded_column = K'(1) << position_column[position];

  // select: rows i and j are read and held for the step
  logic         pair;
  logic         beam;
  logic [K-1:0] row_i;
  logic [K-1:0] row_j;

  assign select = stepping & (phase == PHASE_SELECT);
  assign select_a = decoded_row;
  assign select_b = decoded_column;
  assign select_c = row_i;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair <= 1'b0;
      beam <= 1'b0;
    end else if (select) begin
      pair <= (minimum != DIST_MASKED) & (position >= POSITION_BITS'(K));
      beam <= (minimum != DIST_MASKED) & (position < POSITION_BITS'(K));
    end
  end

  // row_i walks down the rows during the fill
  always_ff @(posedge clk) begin
    if (load) begin
      row_i <= K'(1);
    end else if (filling) begin
      row_i <= row_i << 1;
    end else if (select) begin
      row_i <= decoded_row;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      row_j <= decoded_column;
    end
  end

  // finalize test
  assign jet_found = stepping & (phase == PHASE_JET) & beam & (winner_pt > threshold);
  assign jet_owned = winner_sector == sector;

  // array write after the merge
  logic array_write;

  assign array_write = stepping & (phase == PHASE_WRITE);
  assign merge_write = array_write & pair;
  assign merge_row = row_i;
  assign retire = ({K{array_write & pair}} & row_j) | ({K{array_write & beam}} & row_i);

  // distance units take row i, or the fill row, and write four cycles later
  logic [K-1:0] unit_row;
  logic [3:0][K-1:0] unit_stage;

  assign unit_row = ({K{filling}} | {K{stepping & (phase == PHASE_UNITS) & pair}}) & row_i;
  assign beam_row = unit_stage[1];
  assign write_row = unit_stage[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 4; s++) begin
        unit_stage[s] <= '0;
      end
    end else begin
      unit_stage[0] <= unit_row;
      for (int s = 1; s < 4; s++) begin
        unit_stage[s] <= unit_stage[s-1];
      end
    end
  end

endmodule

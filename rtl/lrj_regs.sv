module lrj_regs
  import lrj_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  // byte lanes, the sequential flag and data bits above the widest register are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic [15:0] threshold,
  output logic [15:0] r2_code,
  output logic [7:0]  band,

  input  logic        event_accepted,
  input  logic        event_early,
  input  logic        event_unpaired,
  input  logic [1:0]  sequence_dropped,
  input  logic [2:0]  slots_cleared,
  input  logic [3:0]  fifo_dropped
);

  function automatic logic [15:0] distance_code(input logic [20:0] value);
    logic [4:0]  top;
    logic [9:0]  mantissa;
    top = '0;
    for (int position = 0; position < 21; position++) begin
      if (value[position]) begin
        top = 5'(position);
      end
    end
    mantissa = 10'((value << (5'd20 - top)) >> 10);
    distance_code = (value == '0) ? 16'd0 : {6'(top) + 6'(EXP_BIAS), mantissa};
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = 17'(count) + 17'(increment);
    saturate = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  localparam logic [31:0] BLOCK_ID = 32'h4C52_4A31;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0050;
  localparam logic [20:0] R2_RESET = 21'h0_CD2C;
  localparam logic [7:0]  BAND_RESET = 8'h78;
  localparam logic [7:0]  BAND_MAX = 8'd240;
  localparam logic [15:0] R2_CODE_RESET = distance_code(R2_RESET);

  localparam int CONFIG_BITS = 40;
  localparam int STATUS_BITS = 69;

  logic                   transfer;
  logic                   write_q;
  logic [1:0]             write_index_q;
  logic [15:0]            threshold_q;
  logic [20:0]            r2_q;
  logic [7:0]             band_q;
  logic [15:0]            threshold_next;
  logic [20:0]            r2_next;
  logic [7:0]             band_next;
  logic [7:0]             band_written;
  logic [31:0]            read_value;

  logic                   config_request_q;
  logic                   config_pending_q;
  logic [CONFIG_BITS-1:0] config_shadow_q;
  logic                   config_ack;
  logic                   config_busy;
  logic                   fabric_rst_n;
  logic                   config_request;
  logic                   config_seen_q;

  logic [4:0]             flags_q;
  logic [15:0]            accepted_q;
  logic [15:0]            aborted_q;
  logic [15:0]            dropped_q;
  logic [15:0]            cleared_q;
  logic [3:0]             dropped_now;
  logic                   status_request_q;
  logic [STATUS_BITS-1:0] status_shadow_q;
  logic                   status_ack;
  logic                   status_request;
  logic                   status_seen_q;
  logic [STATUS_BITS-1:0] status_q;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  assign transfer = hsel && hready && htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      write_index_q <= 2'd0;
    end else begin
      write_q <= transfer && hwrite && (hsize == 3'd2) && (haddr[11:4] == '0) && (haddr[3:2] != 2'd0);
      write_index_q <= haddr[3:2];
    end
  end

  // data phase writes
  assign band_written = (hwdata[7:0] > BAND_MAX) ? BAND_MAX : hwdata[7:0];
  assign threshold_next = (write_q && (write_index_q == 2'd1)) ? hwdata[15:0] : threshold_q;
  assign r2_next = (write_q && (write_index_q == 2'd2)) ? hwdata[20:0] : r2_q;
  assign band_next = (write_q && (write_index_q == 2'd3)) ? band_written : band_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      threshold_q <= THRESHOLD_RESET;
      r2_q <= R2_RESET;
      band_q <= BAND_RESET;
    end else begin
      threshold_q <= threshold_next;
      r2_q <= r2_next;
      band_q <= band_next;
    end
  end

  // reads see a write in the data phase just before them
  always_comb begin
    case (haddr[11:2])
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = 32'(threshold_next);
      10'h002: read_value = 32'(r2_next);
      10'h003: read_value = 32'(band_next);
      10'h004: read_value = 32'(status_q[68:64]);
      10'h005: read_value = 32'(status_q[63:48]);
      10'h006: read_value = 32'(status_q[47:32]);
      10'h007: read_value = 32'(status_q[31:16]);
      10'h008: read_value = 32'(status_q[15:0]);
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= (transfer && !hwrite) ? read_value : 32'd0;
    end
  end

  // configuration to the core: shadow held while the request toggle crosses
  assign config_busy = config_request_q != config_ack;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request_q <= 1'b0;
      config_pending_q <= 1'b0;
      config_shadow_q <= {THRESHOLD_RESET, R2_CODE_RESET, BAND_RESET};
    end else if (!config_busy && (config_pending_q || write_q)) begin
      config_request_q <= !config_request_q;
      config_pending_q <= 1'b0;
      config_shadow_q <= {threshold_next, distance_code(r2_next), band_next};
    end else begin
      config_pending_q <= config_pending_q || write_q;
    end
  end

  lrj_sync u_sync_config_ack (
    .clk(hclk),
    .d  (config_seen_q),
    .q  (config_ack)
  );

  logic fabric_reset_q;

  // the core domain's copy starts from a register, so the crossing is timed from hclk and not from the port
  always_ff @(posedge hclk) begin
    fabric_reset_q <= hresetn;
  end

  lrj_sync u_sync_fabric_reset (
    .clk(clk),
    .d  (fabric_reset_q),
    .q  (fabric_rst_n)
  );

  lrj_sync u_sync_config_request (
    .clk(clk),
    .d  (config_request_q),
    .q  (config_request)
  );

  // the core copy survives a core reset
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      config_seen_q <= 1'b0;
      threshold <= THRESHOLD_RESET;
      r2_code <= R2_CODE_RESET;
      band <= BAND_RESET;
    end else if (config_request != config_seen_q) begin
      config_seen_q <= config_request;
      {threshold, r2_code, band} <= config_shadow_q;
    end
  end

  // status counters
  assign dropped_now = 4'(sequence_dropped) + fifo_dropped;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flags_q <= '0;
      accepted_q <= '0;
      aborted_q <= '0;
      dropped_q <= '0;
      cleared_q <= '0;
    end else begin
      flags_q <= flags_q | {slots_cleared != '0, fifo_dropped != '0, sequence_dropped != '0, event_unpaired, event_early};
      accepted_q <= saturate(accepted_q, 4'(event_accepted));
      aborted_q <= saturate(aborted_q, 4'(event_early || event_unpaired));
      dropped_q <= saturate(dropped_q, dropped_now);
      cleared_q <= saturate(cleared_q, 4'(slots_cleared));
    end
  end

  // status to the fabric: one snapshot after another
  lrj_sync u_sync_status_ack (
    .clk(clk),
    .d  (status_seen_q),
    .q  (status_ack)
  );

  // both ends of this handshake take the fabric reset, so a core reset
  // cannot cut a snapshot in flight
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      status_request_q <= 1'b0;
    end else if (status_request_q == status_ack) begin
      status_request_q <= !status_request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_rst_n && (status_request_q == status_ack)) begin
      status_shadow_q <= {flags_q, accepted_q, aborted_q, dropped_q, cleared_q};
    end
  end

  lrj_sync u_sync_status_request (
    .clk(hclk),
    .d  (status_request_q),
    .q  (status_request)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_seen_q <= 1'b0;
      status_q <= '0;
    end else if (status_request != status_seen_q) begin
      status_seen_q <= status_request;
      status_q <= status_shadow_q;
    end
  end

endmodule

// Configuration ring and applied settings

module pcx_config (
  input  logic              clk_ring,
  input  logic              ring_rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,
  input  logic              ring_in,
  input  logic              ring_shift,
  input  logic              ring_update,
  output logic              ring_out,
  input  logic              clk,
  input  logic              rst,
  output logic [3:0][33:0]  channel_mask,
  output logic [3:0][33:0]  bank_mask,
  output logic [7:0]        read_busy,
  output logic [7:0]        write_busy,
  output logic [7:0]        refresh_busy,
  output logic [11:0]       refresh_interval,
  output logic              clock_select
);

  localparam logic [308:0] RING_DEFAULT = {1'b0, 12'd130, 8'd64, 8'd20, 8'd16, 272'd0};

  logic         ring_rst;
  logic [308:0] ring;
  logic         update_request;
  logic         update_ack;

  pcx_reset_sync u_ring_reset_sync (
    .clk        (clk_ring),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset      (ring_rst)
  );

  // Shift register
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring <= RING_DEFAULT;
    end else if (ring_shift) begin
      ring <= {ring_in, ring[308:1]};
    end
  end

  assign ring_out = ring[0];

  // Update request
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      update_request <= 1'b0;
    end else begin
      update_request <= ring_update | (update_request & ~update_ack);
    end
  end

  // Cross the request into the core
  logic request_synced;
  logic request_seen;
  logic load;

  pcx_sync u_request_sync (
    .clk (clk),
    .d   (update_request),
    .q   (request_synced)
  );

  // Track the request without a reset, so a request already high when the
  // core reset ends counts as seen and never loads.
  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  assign load = request_synced & ~request_seen & ~rst;

  // Return the acknowledge
  pcx_sync u_ack_sync (
    .clk (clk_ring),
    .d   (request_seen),
    .q   (update_ack)
  );

  // Applied settings
  logic applied_clk;

  pcx_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  // The ring is stable while the core loads it, because a shift or update
  // must wait eight clk_ring cycles after an update pulse.
  always_ff @(posedge applied_clk) begin
    if (rst) begin
      {clock_select, refresh_interval, refresh_busy, write_busy, read_busy, bank_mask, channel_mask} <= RING_DEFAULT;
    end else begin
      {clock_select, refresh_interval, refresh_busy, write_busy, read_busy, bank_mask, channel_mask} <= ring;
    end
  end

endmodule

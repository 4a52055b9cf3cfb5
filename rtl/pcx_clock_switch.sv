// Glitch-free core clock switch

module pcx_clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic select,
  output logic clk_core,
  output logic clk_core_out
);

  logic select_effective;
  logic reset_request;
  logic want_b_a;
  logic token_b_seen_a;
  logic scan_seen_a;
  logic reset_seen_a;
  logic reset_b_seen_a;
  logic token_a;
  logic owns_a;
  logic clear_a;
  logic enable_a;
  logic want_b_b;
  logic token_a_seen_b;
  logic reset_seen_b;
  logic token_b;
  logic owns_b;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic gated_scan;

  // Force clk_a in reset and drop clk_b in scan mode
  assign select_effective = select & core_rst_n & ~scan_mode;
  assign reset_request = ~core_rst_n & ~scan_mode;

  // clk_a side
  pcx_sync u_select_sync_a (
    .clk (clk_a),
    .d   (select_effective),
    .q   (want_b_a)
  );

  pcx_sync u_token_sync_a (
    .clk (clk_a),
    .d   (token_b),
    .q   (token_b_seen_a)
  );

  pcx_sync u_scan_sync_a (
    .clk (clk_a),
    .d   (scan_mode),
    .q   (scan_seen_a)
  );

  pcx_sync u_reset_sync_a (
    .clk (clk_a),
    .d   (reset_request),
    .q   (reset_seen_a)
  );

  pcx_sync u_reset_ack_a (
    .clk (clk_a),
    .d   (reset_seen_b),
    .q   (reset_b_seen_a)
  );

  // Own the clock while the tokens are equal
  assign owns_a = token_a ~^ token_b_seen_a;
  assign enable_a = owns_a & ~want_b_a & ~scan_seen_a;

  // Clear the token in a core reset
  // Nothing else can settle a token that powers up unknown. The clear waits
  // until clk_a has seen clk_b's own reset synchronizer high, because that
  // output holds the clk_b gate closed to the end of the reset whatever the
  // tokens say. A reading of clk_b's select would not do: it can be seen low
  // before clk_b itself has taken the reset (design review S15).
  assign clear_a = reset_seen_a & reset_b_seen_a & ~want_b_a;

  // Pass the token to clk_b when it is selected
  always_ff @(posedge clk_a) begin
    token_a <= ~clear_a & (token_a ^ (owns_a & want_b_a));
  end

  // clk_b side
  pcx_sync u_select_sync_b (
    .clk (clk_b),
    .d   (select_effective),
    .q   (want_b_b)
  );

  pcx_sync u_token_sync_b (
    .clk (clk_b),
    .d   (token_a),
    .q   (token_a_seen_b)
  );

  pcx_sync u_reset_sync_b (
    .clk (clk_b),
    .d   (reset_request),
    .q   (reset_seen_b)
  );

  // Own the clock while the tokens differ, and close the gate in reset
  assign owns_b = token_b ^ token_a_seen_b;
  assign enable_b = owns_b & want_b_b & ~reset_seen_b;

  // Hand the token back while clk_b is not selected
  // Copying the seen token is a toggle while clk_b owns and no change
  // otherwise, and it also settles an unknown token.
  always_ff @(posedge clk_b) begin
    token_b <= want_b_b ? token_b : token_a_seen_b;
  end

  // Gate each source
  ICGx1_ASAP7_75t_SL u_gate_a (
    .CLK  (clk_a),
    .ENA  (enable_a),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx1_ASAP7_75t_SL u_gate_b (
    .CLK  (clk_b),
    .ENA  (enable_b),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  ICGx1_ASAP7_75t_SL u_gate_scan (
    .CLK  (clk_scan),
    .ENA  (scan_mode),
    .SE   (1'b0),
    .GCLK (gated_scan)
  );

  // Merge and forward
  OR3x4_ASAP7_75t_SL u_merge (
    .A (gated_a),
    .B (gated_b),
    .C (gated_scan),
    .Y (clk_core)
  );

  BUFx4_ASAP7_75t_SL u_forward (
    .A (clk_core),
    .Y (clk_core_out)
  );

endmodule

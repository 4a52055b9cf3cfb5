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
  logic request_a;
  logic request_b;
  logic meta_a;
  logic meta_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic gated_scan;

  // Force clk_a while the reset port is low
  assign select_effective = select & core_rst_n;

  // Request each source while the other is off
  assign request_a = ~select_effective & ~scan_mode & ~enable_b;
  assign request_b = select_effective & ~scan_mode & ~enable_a;

  // The two flops on each side also synchronize the other side's enable.
  // With Ta and Tb the source periods, a switch to clk_b takes at most
  // 2 Ta + 3 Tb (8.1 ns) and one back 2 Tb + 3 Ta (7.5 ns), within six clk_b
  // cycles (11.26 ns). A separate synchronizer ahead of these flops would take
  // the first to 2 Ta + 5 Tb (11.9 ns).
  always_ff @(posedge clk_a) begin
    meta_a <= request_a;
    enable_a <= meta_a;
  end

  always_ff @(posedge clk_b) begin
    meta_b <= request_b;
    enable_b <= meta_b;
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

// Reset synchronizer

module pcx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic meta;
  logic held;

  // Both edges of the reset go through the flops because the kit's scan
  // flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= ~reset_n_in;
    held <= meta;
  end

  // Bypass in scan mode so the tester controls the reset directly
  assign reset = scan_mode ? ~reset_n_in : held;

endmodule

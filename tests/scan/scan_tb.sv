// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

`include "dut.svh"

localparam int CHAINS = 17;
localparam int DEPTH = 4096;
localparam int WINDOW = 64;

int   expected_length [0:CHAINS-1];
int   length [0:CHAINS-1];
int   shifts;
int   errors = 0;
int   scan_rises = 0;
int   core_rises = 0;
int   capture_unknowns = 0;
bit   settled = 0;
logic [CHAINS-1:0] flushed = '0;
logic [CHAINS-1:0] applied [0:DEPTH-1];
logic [CHAINS-1:0] seen [0:DEPTH];
logic [31:0] state;

// Test single bits through this function. Icarus 13 returns true from
// $isunknown on a bit of an array word (seen[q][k]) even when it is known.
function automatic bit unknown_bit(input logic value);
  return value !== 1'b0 && value !== 1'b1;
endfunction

task automatic fail(input string message);
  errors++;
  if (errors <= 60) $display("scan: ERROR at %0.3f ns: %s", $realtime, message);
endtask

// Step the pattern generator (xorshift32)
function automatic logic [31:0] next_state(input logic [31:0] value);
  value ^= value << 13;
  value ^= value >> 17;
  value ^= value << 5;
  return value;
endfunction

// Read the chain lengths of the stitched database
initial begin
  int longest;
  int value;
  longest = 0;
  for (int k = 0; k < CHAINS; k++) begin
    if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
      $display("scan: FAIL (no length for chain %0d)", k);
      $finish;
    end
    expected_length[k] = value;
    if (expected_length[k] > longest) longest = expected_length[k];
    length[k] = -1;
  end
  shifts = longest + 2 * WINDOW;
  if (shifts >= DEPTH) begin
    $display("scan: FAIL (chains longer than %0d)", DEPTH - 2 * WINDOW);
    $finish;
  end
end

// Run the functional clocks throughout
// The switch must keep them off the core tree in scan mode, whatever scan_en does.
initial begin
  clk_a = 1'b0;
  forever #(PERIOD_A / 2) clk_a = ~clk_a;
end

initial begin
  clk_b = 1'b0;
  #0.37;
  forever #(PERIOD_B / 2) clk_b = ~clk_b;
end

// Drive the tester clock to the core and the ring alike
initial begin
  clk_scan = 1'b0;
  clk_ring = 1'b0;
  forever begin
    #(PERIOD_SCAN / 2);
    clk_scan = ~clk_scan;
    clk_ring = ~clk_ring;
  end
end

// Check the forwarded core clock against the tester clock
always @(posedge clk_scan) if (settled) scan_rises++;

always @(clk_core_out) begin
  if (settled) begin
    if (clk_core_out === 1'b1) core_rises++;
    if (clk_core_out !== clk_scan) fail($sformatf("clk_core_out %b while clk_scan is %b", clk_core_out, clk_scan));
  end
end

always @(clk_a or clk_b) begin
  #0.001;
  if (settled && clk_core_out !== clk_scan) fail($sformatf("clk_core_out %b follows a functional clock", clk_core_out));
end

// Watch for unknowns on flushed chains
always @(scan_out) begin
  for (int k = 0; k < CHAINS; k++) begin
    if (flushed[k] && unknown_bit(scan_out[k])) fail($sformatf("scan_out[%0d] unknown", k));
  end
end

// Shift a fresh pattern through every chain
// Call at a falling edge of clk_scan. seen[q] holds the outputs after q shifts,
// applied[q] the inputs of shift q + 1.
task automatic shift_pattern(input int count);
  for (int q = 0; q < count; q++) begin
    seen[q] = scan_out;
    for (int k = 0; k < CHAINS; k++) begin
      state = next_state(state);
      applied[q][k] = state[16];
    end
    scan_in = applied[q];
    if (q % 200 == 0) $display("scan: shift %0d of %0d", q, count);
    @(negedge clk_scan);
  end
  seen[count] = scan_out;
endtask

// Preload the queue macros with zeros
// The macros are in no chain, and an unwritten entry would reach command_entry_q
// as unknown in the capture cycle. A tester writes them before capture in the
// same way.
task automatic preload_queues();
  dut.\g_channel[0].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[1].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[2].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[3].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[4].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[5].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[6].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[7].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[8].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[9].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[10].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[11].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[12].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[13].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[14].u_channel.u_queue.u_macro .rdata_out = '0;
  dut.\g_channel[15].u_channel.u_queue.u_macro .rdata_out = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[0].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[1].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[2].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[3].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[4].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[5].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[6].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[7].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[8].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[9].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[10].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[11].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[12].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[13].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[14].u_channel.u_queue.u_macro .mem[i] = '0;
  for (int i = 0; i < 32; i++) dut.\g_channel[15].u_channel.u_queue.u_macro .mem[i] = '0;
endtask

// Compare one chain's outputs with its inputs delayed by a given length
function automatic int mismatches(input int k, input int delay, input int first, input int last);
  int count = 0;
  for (int q = first; q <= last; q++) begin
    if (seen[q][k] !== (applied[q - delay][k] ^ delay[0])) count++;
  end
  return count;
endfunction

initial begin
  scan_mode = 1'b1;
  scan_en = 1'b1;
  core_rst_n = 1'b1;
  ring_rst_n = 1'b1;
  host_valid = 8'h00;
  host_bus = '0;
  phy_ready = 16'hffff;
  ring_in = 1'b0;
  ring_shift = 1'b0;
  ring_update = 1'b0;
  scan_in = '0;
  if (!$value$plusargs("seed=%d", state)) state = 32'd20261220;
  if (state == 0) state = 1;
  $display("scan: scan_mode 1, resets released, seed %0d", state);

  // Let the switch drop both functional enables
  repeat (2) @(negedge clk_scan);
  settled = 1;

  // Shift a pattern and find each chain's length
  $display("scan: first pattern, %0d shifts", shifts);
  shift_pattern(shifts);
  for (int k = 0; k < CHAINS; k++) begin
    for (int delay = 1; delay <= shifts - WINDOW; delay++) begin
      if (mismatches(k, delay, shifts - WINDOW, shifts) == 0) begin
        length[k] = delay;
        break;
      end
    end
    if (length[k] < 0) begin
      fail($sformatf("chain %0d never shows its input pattern", k));
      continue;
    end
    $display("scan: chain %2d length %0d (report %0d), output %s", k, length[k], expected_length[k],
             length[k] % 2 ? "inverted" : "true");
    if (length[k] != expected_length[k]) fail($sformatf("chain %0d is %0d flops long, report gives %0d", k, length[k], expected_length[k]));
    if (mismatches(k, length[k], length[k], shifts) != 0) fail($sformatf("chain %0d differs from its pattern in %0d shifts", k, mismatches(k, length[k], length[k], shifts)));
    flushed[k] = 1'b1;
  end

  // Stop when a chain does not shift, because its response would mean nothing
  if (errors != 0) begin
    $display("scan: FAIL (%0d errors in the first pattern)", errors);
    $finish;
  end

  // Capture once on the tester clock
  preload_queues();
  $display("scan: queue macros preloaded, capture cycle");
  scan_en = 1'b0;
  @(negedge clk_scan);
  scan_en = 1'b1;

  // Shift the response out behind a fresh pattern
  $display("scan: second pattern, %0d shifts", shifts);
  shift_pattern(shifts);
  for (int k = 0; k < CHAINS; k++) begin
    int unknown;
    if (length[k] < 0) continue;
    unknown = 0;
    for (int q = 0; q < length[k]; q++) if (unknown_bit(seen[q][k])) unknown++;
    capture_unknowns += unknown;
    if (unknown > 0) fail($sformatf("chain %0d response has %0d unknown bits", k, unknown));
    if (mismatches(k, length[k], length[k], shifts) != 0) fail($sformatf("chain %0d differs from its second pattern in %0d shifts", k, mismatches(k, length[k], length[k], shifts)));
  end
  $display("scan: response shifted out, %0d unknown bits", capture_unknowns);

  // Compare clock counts
  if (core_rises != scan_rises) fail($sformatf("%0d clk_core_out rises for %0d clk_scan rises", core_rises, scan_rises));
  $display("scan: %0d clk_core_out rises, %0d clk_scan rises", core_rises, scan_rises);

  if (errors == 0) $display("scan: PASS");
  else $display("scan: FAIL (%0d errors)", errors);
  $finish;
end

endmodule

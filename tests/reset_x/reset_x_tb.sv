// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

`include "dut.svh"

real hold_ns;
real phase_b;
real phase_ring;
int  errors = 0;
bit  released = 0;
int  edge_count = 0;
int  reset_edges = 0;
int  ring_edges = 0;
int  commands = 0;
int  request_commands = 0;
int  first_refresh_bank [0:15];
real first_clean = -1.0;
real last_rise = -1.0;

// Request sent in the first cycle after reset
localparam logic [41:0] ADDRESS = {14'h2a5c, 15'h1234, 5'd17, 4'd5, 4'd3};
localparam logic [15:0] TAG = 16'hbeef;
localparam logic [3:0]  OPCODE = 4'b0011;
localparam logic [1:0]  LENGTH = 2'd2;
localparam logic [47:0] EXPECTED = {LENGTH, OPCODE, TAG, ADDRESS[7:4], ADDRESS[12:8], ADDRESS[27:13], 1'b0, 1'b1};
int transfer_edge = -1;

task automatic fail(input string message);
  errors++;
  if (errors <= 60) $display("reset_x: ERROR at %0.3f ns: %s", $realtime, message);
endtask

// Read the run options
initial begin
  if (!$value$plusargs("hold=%f", hold_ns)) hold_ns = 16 * PERIOD_B;
  if (!$value$plusargs("phase_b=%f", phase_b)) phase_b = 0.37;
  if (!$value$plusargs("phase_ring=%f", phase_ring)) phase_ring = 1.9;
  for (int c = 0; c < 16; c++) first_refresh_bank[c] = -1;
end

// Run the clocks from time zero
initial begin
  clk_a = 1'b0;
  forever #(PERIOD_A / 2) clk_a = ~clk_a;
end

initial begin
  clk_b = 1'b0;
  #(phase_b);
  forever #(PERIOD_B / 2) clk_b = ~clk_b;
end

initial begin
  clk_ring = 1'b0;
  #(phase_ring);
  forever #(PERIOD_RING / 2) clk_ring = ~clk_ring;
end

initial begin
  clk_scan = 1'b0;
  forever #(PERIOD_SCAN / 2) clk_scan = ~clk_scan;
end

// Hold both resets low from an unknown state, then release
initial begin
  core_rst_n = 1'b0;
  ring_rst_n = 1'b0;
  host_valid = 8'h00;
  host_bus = 'x;
  phy_ready = 16'hffff;
  ring_in = 1'b0;
  ring_shift = 1'b0;
  ring_update = 1'b0;
  scan_en = 1'b0;
  scan_mode = 1'b0;
  scan_in = '0;
  $display("reset_x: resets low for %0.3f ns, clk_b phase %0.3f ns", hold_ns, phase_b);

  #(hold_ns);
  core_rst_n = 1'b1;
  ring_rst_n = 1'b1;
  released = 1'b1;
  $display("reset_x: resets released at %0.3f ns, %0d core edges seen in reset", $realtime, reset_edges);
end

// Sample the core outputs at every clean rise of the forwarded clock
logic core_previous = 1'bx;

always @(clk_core_out) begin
  if ($isunknown(clk_core_out)) begin
    if (released) fail("clk_core_out unknown");
  end else if (clk_core_out === 1'b1 && core_previous === 1'b0) begin
    if (first_clean < 0.0) first_clean = $realtime;
    if (released && edge_count > 1) begin
      if ($realtime - last_rise < PERIOD_A - 0.01 || $realtime - last_rise > PERIOD_A + 0.01)
        fail($sformatf("clk_core_out period %0.3f ns after reset, clk_a expected", $realtime - last_rise));
    end
    last_rise = $realtime;
    if (!released) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        if (host_ready !== 8'h00) fail($sformatf("host ready %b in reset", host_ready));
        for (int c = 0; c < 16; c++)
          if (phy_bus[c*48] !== 1'b0) fail($sformatf("phy%0d_cmd valid %b in reset", c, phy_bus[c*48]));
      end
    end else begin
      edge_count++;
      check_after_release(edge_count);
    end
  end
  core_previous = clk_core_out;
end

task automatic check_after_release(input int k);
  // Ready is launched low by the edges up to the end of the core reset
  if ($isunknown(host_ready)) fail($sformatf("host ready %b unknown at edge %0d", host_ready, k));
  else if (k <= 3 && host_ready !== 8'h00) fail($sformatf("host ready %b at edge %0d, low expected", host_ready, k));
  else if (k >= 4 && host_ready !== 8'hff && transfer_edge < 0) fail($sformatf("host ready %b at edge %0d, high expected", host_ready, k));

  // Take the first request and send no more
  if (host_valid[0] && host_ready[0]) begin
    transfer_edge = k;
    $display("reset_x: request accepted at edge %0d after release", k);
  end

  for (int c = 0; c < 16; c++) begin
    logic [47:0] cmd;
    cmd = phy_bus[c*48 +: 48];
    if ($isunknown(cmd[0])) begin
      fail($sformatf("phy%0d_cmd valid unknown at edge %0d", c, k));
    end else if (cmd[0]) begin
      commands++;
      if ($isunknown(cmd)) fail($sformatf("phy%0d_cmd %h has unknown bits", c, cmd));
      if (k <= 252) fail($sformatf("phy%0d_cmd issued at edge %0d, within 250 cycles of reset", c, k));
      if (cmd[1]) begin
        if ((cmd & ~48'h0000_03c0_0003) != 0) fail($sformatf("phy%0d refresh word %h", c, cmd));
        if (first_refresh_bank[c] < 0) first_refresh_bank[c] = cmd[25:22];
      end else if (c == ADDRESS[3:0] && cmd === EXPECTED) begin
        request_commands++;
        $display("reset_x: request issued on phy%0d at edge %0d", c, k);
      end else begin
        fail($sformatf("phy%0d_cmd %h unexpected", c, cmd));
      end
    end
  end
endtask

// Drive the request so that it meets the first high ready
always @(posedge clk_core_out) begin
  if (released) begin
    #0.1;
    if (edge_count == 3) begin
      host_valid[0] <= 1'b1;
      host_bus[63:0] <= {LENGTH, OPCODE, TAG, ADDRESS};
    end else if (transfer_edge > 0) begin
      host_valid[0] <= 1'b0;
      host_bus[63:0] <= 'x;
    end
  end
end

// Check the ring output after the ring reset
always @(posedge clk_ring) begin
  if (released) begin
    ring_edges++;
    if (ring_edges >= 3 && $isunknown(ring_out)) fail($sformatf("ring_out unknown at clk_ring edge %0d after release", ring_edges));
  end
end

// Finish and report
initial begin
  #1;
  wait (released);
  repeat (450) @(posedge clk_core_out);
  #1;
  $display("reset_x: first clean clk_core_out edge at %0.3f ns", first_clean);
  if (first_clean < 0.0) fail("clk_core_out never toggled");
  if (transfer_edge != 4) fail($sformatf("request accepted at edge %0d, edge 4 expected", transfer_edge));
  if (request_commands != 1) fail($sformatf("request issued %0d times, once expected", request_commands));
  for (int c = 0; c < 16; c++)
    if (first_refresh_bank[c] > 0) fail($sformatf("phy%0d first refresh to bank %0d, bank 0 expected", c, first_refresh_bank[c]));
  $display("reset_x: %0d commands seen after release, %0d clk_ring edges checked", commands, ring_edges);
  if (errors == 0) $display("reset_x: PASS");
  else $display("reset_x: FAIL (%0d errors)", errors);
  $finish;
end

endmodule

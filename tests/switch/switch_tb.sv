// Clock switch testbench
`timescale 1ns/1ps

module switch_tb;

`include "dut.svh"

localparam int RING_BITS = 309;
localparam int SELECT_BIT = 308;
localparam real SWITCH_LIMIT = 6 * PERIOD_B;
localparam real RUNT_LIMIT = 0.4 * PERIOD_A;

// Run options
int unsigned seed;
int  round_trips;
real ring_period;
real update_wait;
int  errors = 0;

// Random numbers from a seeded xorshift, so a run repeats from its seed
int unsigned random_state;

function automatic int unsigned next_random();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

task automatic fail(input string message);
  errors++;
  if (errors <= 40) $display("switch: ERROR at %0.3f ns: %s", $realtime, message);
endtask

initial begin
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  if (!$value$plusargs("round_trips=%d", round_trips)) round_trips = 10;
  if (!$value$plusargs("ring_period=%f", ring_period)) ring_period = PERIOD_RING;
  if (!$value$plusargs("update_wait=%f", update_wait)) update_wait = 8 * PERIOD_RING;
  random_state = seed * 32'h9e3779b9 + 32'h6a09e667;
  if (random_state == 0) random_state = 1;
  $display("switch: seed %0d, %0d round trips, clk_ring period %0.3f ns, %0.1f ns after each update",
           seed, round_trips, ring_period, update_wait);
end

// Clocks, with the rise time of each source kept for edge matching
real rise_a = -1.0;
real rise_b = -1.0;
real phase_b;

initial begin
  clk_a = 1'b0;
  #(PERIOD_A / 2);
  forever begin
    rise_a = $realtime;
    clk_a = 1'b1;
    #(PERIOD_A / 2);
    clk_a = 1'b0;
    #(PERIOD_A / 2);
  end
end

initial begin
  clk_b = 1'b0;
  #0.001;
  phase_b = (next_random() % 1876) / 1000.0;
  $display("switch: clk_b starts %0.3f ns after clk_a", phase_b);
  #(phase_b);
  forever begin
    rise_b = $realtime;
    clk_b = 1'b1;
    #(PERIOD_B / 2);
    clk_b = 1'b0;
    #(PERIOD_B / 2);
  end
end

initial begin
  clk_ring = 1'b0;
  #0.3;
  forever #(ring_period / 2) clk_ring = ~clk_ring;
end

initial begin
  clk_scan = 1'b0;
  forever #(PERIOD_SCAN / 2) clk_scan = ~clk_scan;
end

// Switch bookkeeping
bit  current_select = 0;
bit  switch_open = 0;
int  switch_number = 0;
real update_time;
int  rises_since_update;
real select_bound;
real last_old_rise;
real switch_worst = 0.0;

// Forwarded clock: runt pulses, unknowns and the source of each rise
bit  released = 0;
real last_change = 0.0;
logic core_level = 1'bx;
int  core_rises = 0;
int  rises_a = 0;
int  rises_b = 0;
real core_rise_time = -1.0;
bit  core_rise_from_b = 0;
real narrowest_high = 1.0e9;
real narrowest_low = 1.0e9;

always @(clk_core_out) begin
  if ($isunknown(clk_core_out)) begin
    if (released) fail("clk_core_out unknown");
  end else if (released && core_level !== 1'bx && clk_core_out !== core_level) begin
    if (core_level === 1'b1 && $realtime - last_change < narrowest_high) narrowest_high = $realtime - last_change;
    if (core_level === 1'b0 && $realtime - last_change < narrowest_low) narrowest_low = $realtime - last_change;
    if ($realtime - last_change < RUNT_LIMIT && core_level === 1'b1)
      fail($sformatf("clk_core_out high phase of %0.3f ns", $realtime - last_change));
    if ($realtime - last_change < RUNT_LIMIT && core_level === 1'b0)
      fail($sformatf("clk_core_out low phase of %0.3f ns", $realtime - last_change));
    if (clk_core_out === 1'b1) begin
      core_rises++;
      core_rise_time = $realtime;
      if (rise_a == $realtime && rise_b != $realtime) begin
        rises_a++;
        core_rise_from_b = 0;
      end else if (rise_b == $realtime && rise_a != $realtime) begin
        rises_b++;
        core_rise_from_b = 1;
      end else if (rise_a == $realtime) begin
        core_rise_from_b = current_select;
      end else begin
        fail("clk_core_out rises with neither source");
      end
      note_rise(core_rise_from_b);
      core_edge();
    end
  end
  if (!$isunknown(clk_core_out)) begin
    if (clk_core_out !== core_level) last_change = $realtime;
    core_level = clk_core_out;
  end
end

task automatic note_rise(input bit from_b);
  if (!switch_open) begin
    if (released && from_b != current_select && core_rises > 4)
      fail($sformatf("clk_core_out follows clk_%s, clk_%s selected", from_b ? "b" : "a", current_select ? "b" : "a"));
    return;
  end
  rises_since_update++;
  if (rises_since_update == 2) select_bound = $realtime;
  if (from_b == current_select) begin
    last_old_rise = $realtime;
    return;
  end

  // First rise of the new source
  if (rises_since_update <= 2)
    fail($sformatf("switch %0d: new source at rise %0d after the update, before a two-flop synchronizer", switch_number, rises_since_update));
  if ($realtime - select_bound > switch_worst) switch_worst = $realtime - select_bound;
  $display("switch: %2d %s at %0.3f ns, update edge %0.3f, bound %0.3f, last old rise %0.3f, first new rise %0.3f, switch <= %0.3f ns, pause %0.3f ns",
           switch_number, from_b ? "FAST to SLOW" : "SLOW to FAST", $realtime, update_time, select_bound,
           last_old_rise, $realtime, $realtime - select_bound, $realtime - last_old_rise);
  if ($realtime - select_bound > SWITCH_LIMIT)
    fail($sformatf("switch %0d took %0.3f ns, limit %0.3f ns", switch_number, $realtime - select_bound, SWITCH_LIMIT));
  current_select = from_b;
  switch_open = 0;
endtask

// Ring word with default settings and the given clock select
function automatic logic [RING_BITS-1:0] ring_word(input bit select);
  logic [RING_BITS-1:0] word;
  word = '0;
  word[279:272] = 8'd16;
  word[287:280] = 8'd20;
  word[295:288] = 8'd64;
  word[307:296] = 12'd130;
  word[SELECT_BIT] = select;
  return word;
endfunction

// Shift a word in, bit 0 first, and apply it
task automatic program_ring(input bit select);
  logic [RING_BITS-1:0] word;
  word = ring_word(select);
  @(negedge clk_ring);
  ring_shift = 1'b1;
  for (int n = 0; n < RING_BITS; n++) begin
    ring_in = word[n];
    @(negedge clk_ring);
  end
  ring_shift = 1'b0;
  ring_in = 1'b0;

  // Wait a random time, so the update meets the sources at random phase
  #((next_random() % 5000) / 1000.0);
  @(negedge clk_ring);
  ring_update = 1'b1;
  @(posedge clk_ring);
  update_time = $realtime;
  switch_number++;
  rises_since_update = 0;
  last_old_rise = core_rise_time;
  switch_open = 1;
  @(negedge clk_ring);
  ring_update = 1'b0;
endtask

// Traffic state
bit  traffic_on = 0;
int  cycle = 0;
int  sent = 0;
int  issued = 0;
int  refreshes = 0;
int  pending_count = 0;
int  sent_in_mode [0:1];
int  cycles_in_mode [0:1];
logic [47:0] expected [0:65535];
bit  pending [0:65535];
byte tag_channel [0:65535];
byte tag_port [0:65535];
int  tag_index [0:65535];
int  sent_per_key [0:2047];
int  issued_per_key [0:2047];
logic [3:0]  next_bank [0:15];
logic [19:0] last_line [0:255];
logic [3:0]  request_channel [0:7];
int  payload_unknown = 0;
logic [15:0] next_tag = 0;

// Build one request word for a port and channel
function automatic logic [63:0] make_request(input int port, input int channel);
  logic [41:0] address;
  logic [3:0]  bank;
  logic [19:0] line;
  logic [15:0] tag;
  logic [3:0]  opcode;
  logic [1:0]  length;
  bank = next_bank[channel];
  next_bank[channel] = next_bank[channel] + 1;
  line = next_random();
  if (next_random() % 4 == 0) line = last_line[channel * 16 + bank];
  last_line[channel * 16 + bank] = line;
  tag = next_tag;
  next_tag++;
  opcode = next_random();
  length = next_random();
  address = {14'(next_random()), line[14:0], line[19:15], bank, 4'(channel)};
  return {length, opcode, tag, address};
endfunction

// Record a transfer
task automatic accept(input int port, input logic [63:0] word);
  logic [15:0] tag;
  int channel;
  int key;
  tag = word[57:42];
  channel = word[3:0];
  key = port * 256 + channel * 16 + word[7:4];
  if (pending[tag]) fail($sformatf("tag %h reused while its request is pending", tag));
  pending[tag] = 1;
  pending_count++;
  expected[tag] = {word[63:62], word[61:58], tag, word[7:4], word[12:8], word[27:13], 1'b0, 1'b1};
  tag_channel[tag] = channel;
  tag_port[tag] = port;
  tag_index[tag] = sent_per_key[key];
  sent_per_key[key]++;
  sent++;
  sent_in_mode[current_select]++;
endtask

// Check one command word
task automatic take_command(input int channel, input logic [47:0] cmd);
  logic [15:0] tag;
  int key;
  if ($isunknown(cmd[0])) begin
    fail($sformatf("phy%0d_cmd valid unknown", channel));
    return;
  end
  if (!cmd[0]) begin
    if ($isunknown(cmd)) payload_unknown++;
    return;
  end
  if ($isunknown(cmd)) begin
    fail($sformatf("phy%0d_cmd %h has unknown bits", channel, cmd));
    return;
  end
  if (cmd[1]) begin
    refreshes++;
    if ((cmd & ~48'h0000_03c0_0003) != 0) fail($sformatf("phy%0d refresh word %h", channel, cmd));
    return;
  end
  tag = cmd[41:26];
  if (!pending[tag]) begin
    fail($sformatf("phy%0d_cmd %h with tag %h not pending (duplicate or unknown)", channel, cmd, tag));
    return;
  end
  if (tag_channel[tag] != channel || expected[tag] !== cmd) begin
    fail($sformatf("phy%0d_cmd %h, expected %h on phy%0d", channel, cmd, expected[tag], tag_channel[tag]));
    return;
  end
  key = tag_port[tag] * 256 + channel * 16 + cmd[25:22];
  if (tag_index[tag] != issued_per_key[key])
    fail($sformatf("phy%0d tag %h from port %0d bank %0d issued as number %0d of its port and bank, %0d expected",
                   channel, tag, tag_port[tag], cmd[25:22], tag_index[tag], issued_per_key[key]));
  issued_per_key[key]++;
  pending[tag] = 0;
  pending_count--;
  issued++;
endtask

// Sample outputs and drive the host ports at every core clock rise
logic [7:0] holding;
logic [7:0] next_valid;
logic [8*64-1:0] next_bus;

task automatic core_edge();
  logic [15:0] used;
  int start;
  int channel;
  begin
    cycle++;
    cycles_in_mode[current_select]++;

    // Check the control outputs
    if ($isunknown(host_ready)) fail($sformatf("host ready %b unknown", host_ready));
    if ($isunknown(scan_out)) fail($sformatf("scan_out %b unknown", scan_out));
    for (int c = 0; c < 16; c++) take_command(c, phy_bus[c*48 +: 48]);

    // Record transfers and keep requests that were not taken
    holding = 8'h00;
    used = 16'h0000;
    for (int p = 0; p < 8; p++) begin
      if (host_valid[p] && host_ready[p] === 1'b1) accept(p, host_bus[p*64 +: 64]);
      else if (host_valid[p]) begin
        holding[p] = 1'b1;
        used[request_channel[p]] = 1'b1;
      end
    end

    // Give new requests distinct channels where possible
    next_valid = holding;
    next_bus = host_bus;
    start = next_random() % 16;
    for (int p = 0; p < 8; p++) begin
      if (!holding[p] && traffic_on) begin
        channel = (start + 2 * p) % 16;
        for (int n = 0; n < 16 && used[channel]; n++) channel = (channel + 1) % 16;
        used[channel] = 1'b1;
        request_channel[p] = channel;
        next_valid[p] = 1'b1;
        next_bus[p*64 +: 64] = make_request(p, channel);
      end else if (!holding[p]) begin
        next_valid[p] = 1'b0;
        next_bus[p*64 +: 64] = 'x;
      end
    end
    host_valid <= #0.1 next_valid;
    host_bus <= #0.1 next_bus;
  end
endtask

// Check the ring output
always @(posedge clk_ring) begin
  if (released && $isunknown(ring_out)) fail("ring_out unknown");
end

// Reset, traffic and the switches
real started;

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
  for (int c = 0; c < 16; c++) next_bank[c] = 0;
  for (int k = 0; k < 256; k++) last_line[k] = 0;
  for (int k = 0; k < 2048; k++) begin
    sent_per_key[k] = 0;
    issued_per_key[k] = 0;
  end
  for (int t = 0; t < 65536; t++) pending[t] = 0;
  sent_in_mode[0] = 0;
  sent_in_mode[1] = 0;
  cycles_in_mode[0] = 0;
  cycles_in_mode[1] = 0;

  #(16 * PERIOD_B);
  core_rst_n = 1'b1;
  ring_rst_n = 1'b1;
  released = 1;
  traffic_on = 1;
  $display("switch: reset released at %0.3f ns, traffic on all eight ports", $realtime);

  // Start switching once commands flow, after the bank timers of the reset
  while (issued < 1000) @(posedge clk_core_out);
  $display("switch: %0d requests issued at %0.3f ns, switching starts", issued, $realtime);

  for (int n = 0; n < 2 * round_trips; n++) begin
    program_ring(n % 2 == 0);
    while (switch_open && $realtime - update_time < 100.0) #1;
    if (switch_open) begin
      fail($sformatf("switch %0d did not complete within 100 ns", switch_number));
      switch_open = 0;
      current_select = ~current_select;
    end
    #(update_wait);
    $display("switch: after switch %0d, %0d requests sent, %0d issued, %0d pending, %0d refreshes",
             switch_number, sent, issued, pending_count, refreshes);
  end

  // Drain the queues
  traffic_on = 0;
  started = $realtime;
  repeat (2) @(posedge clk_core_out);
  while (pending_count > 0 && $realtime - started < 2000.0) @(posedge clk_core_out);
  repeat (8) @(posedge clk_core_out);
  #1;

  if (pending_count > 0) begin
    int shown;
    shown = 0;
    fail($sformatf("%0d requests never issued", pending_count));
    for (int t = 0; t < 65536 && shown < 8; t++)
      if (pending[t]) begin
        $display("switch: lost tag %h, port %0d, phy%0d, expected %h", t[15:0], tag_port[t], tag_channel[t], expected[t]);
        shown++;
      end
  end
  if (switch_number != 2 * round_trips) fail($sformatf("%0d switches made, %0d expected", switch_number, 2 * round_trips));

  $display("switch: %0d requests sent, %0d issued, %0d refreshes, %0d core cycles", sent, issued, refreshes, cycle);
  $display("switch: FAST %0d requests in %0d cycles, SLOW %0d requests in %0d cycles",
           sent_in_mode[0], cycles_in_mode[0], sent_in_mode[1], cycles_in_mode[1]);
  $display("switch: clk_core_out rises %0d from clk_a, %0d from clk_b, narrowest high %0.3f ns, low %0.3f ns (limit %0.3f)",
           rises_a, rises_b, narrowest_high, narrowest_low, RUNT_LIMIT);
  $display("switch: longest switch %0.3f ns against %0.3f ns", switch_worst, SWITCH_LIMIT);
  if (payload_unknown > 0) $display("switch: note, %0d idle command words had unknown payload bits", payload_unknown);
  if (errors == 0) $display("switch: PASS");
  else $display("switch: FAIL (%0d errors)", errors);
  $finish;
end

endmodule

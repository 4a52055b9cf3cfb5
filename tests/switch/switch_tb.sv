// Clock switch testbench
`timescale 1ns/1ps

// Gate outputs of the clock switch
// The flat netlist keeps them as escaped names, which end at a space, so every
// use of these macros is followed by a space.
`ifdef PCX_RTL
`define GATE_A dut.u_clock_switch.gated_a
`define GATE_B dut.u_clock_switch.gated_b
`define GATE_SCAN dut.u_clock_switch.gated_scan
`elsif SDF
`define GATE_A dut.esc_u_clock_switch_gated_a
`define GATE_B dut.esc_u_clock_switch_gated_b
`define GATE_SCAN dut.esc_u_clock_switch_gated_scan
`else
`define GATE_A dut.\u_clock_switch.gated_a 
`define GATE_B dut.\u_clock_switch.gated_b 
`define GATE_SCAN dut.\u_clock_switch.gated_scan 
`endif

module switch_tb;

`include "dut.svh"

localparam int RING_BITS = 309;
localparam int SELECT_BIT = 308;
localparam real SWITCH_LIMIT = 6 * PERIOD_B;
localparam real RESET_LOW = 16 * PERIOD_B;
localparam int QUIET_EDGES = 252;
localparam int LOAD_RISE = 3;

// Run options
int unsigned seed;
string test_case;
int  round_trips;
int  reset_count;
int  release_count;
real ring_period;
real update_wait;
real offset_limit;
real pause_offset;
real phase_allowance;
string sdf_file;
bit  annotated = 0;

// Sample the ports at the rises of clk_core_out. With SDF delays the tree
// beyond the switch is at zero delay and leaves the registers ahead of
// clk_core_out, so the ports are then sampled at the rises of the tree root.
int  sample_clock = 0;
int  errors = 0;
int  stop_after;

// Ring images
logic [RING_BITS-1:0] image_file [0:0];
logic [RING_BITS-1:0] defaults_image;
logic [RING_BITS-1:0] programmed_image;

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
  if (stop_after > 0 && errors >= stop_after) begin
    $display("switch: FAIL (stopped after %0d errors)", errors);
    $finish;
  end
endtask

// Read the options and the ring images
initial begin
  string path;
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  if (!$value$plusargs("case=%s", test_case)) test_case = "switch";
  if (!$value$plusargs("round_trips=%d", round_trips)) round_trips = 10;
  if (!$value$plusargs("resets=%d", reset_count)) reset_count = 12;
  if (!$value$plusargs("release_updates=%d", release_count)) release_count = 6;
  if (!$value$plusargs("ring_period=%f", ring_period)) ring_period = PERIOD_RING;
  if (!$value$plusargs("update_wait=%f", update_wait)) update_wait = 8 * PERIOD_RING;
  if (!$value$plusargs("reset_offset=%f", offset_limit)) offset_limit = 14.0;
  if (!$value$plusargs("stop_after=%d", stop_after)) stop_after = 0;
  if (!$value$plusargs("pause_offset=%f", pause_offset)) pause_offset = -1.0;
  if (!$value$plusargs("phase_allowance=%f", phase_allowance)) begin
    $display("switch: FAIL (no +phase_allowance, which the runner sets)");
    $finish;
  end
  random_state = seed * 32'h9e3779b9 + 32'h6a09e667;
  if (random_state == 0) random_state = 1;

  if (!$value$plusargs("defaults=%s", path)) path = "tests/cases/ring_defaults.hex";
  image_file[0] = 'x;
  $readmemh(path, image_file);
  defaults_image = image_file[0];
  if (!$value$plusargs("programmed=%s", path)) path = "tests/cases/ring_programmed.hex";
  image_file[0] = 'x;
  $readmemh(path, image_file);
  programmed_image = image_file[0];
  if ($isunknown(defaults_image) || $isunknown(programmed_image)) begin
    $display("switch: FAIL (ring images not read)");
    $finish;
  end

  // Annotate before time advances
`ifdef SDF
  if ($value$plusargs("sdf=%s", sdf_file)) begin
    $sdf_annotate(sdf_file, dut);
    annotated = 1;
    sample_clock = 1;
  end
`endif
  $display("switch: case %s, seed %0d, %0d round trips, %0d resets, %0d updates at a reset end, clk_ring period %0.3f ns, %0.1f ns after each update",
           test_case, seed, round_trips, reset_count, release_count, ring_period, update_wait);
  if (annotated) $display("switch: delays from %s", sdf_file);
  else $display("switch: zero delay");
  $display("switch: every phase at least half the period of its source less %0.3f ns (%0.3f ns on clk_a, %0.3f ns on clk_b)",
           phase_allowance, PERIOD_A / 2 - phase_allowance, PERIOD_B / 2 - phase_allowance);
end

// Clocks, with the last rise and fall of each source kept for edge matching
real rise_a = -1.0;
real rise_b = -1.0;
real fall_a = -1.0;
real fall_b = -1.0;
real phase_b;

initial begin
  clk_a = 1'b0;
  #(PERIOD_A / 2);
  forever begin
    rise_a = $realtime;
    clk_a = 1'b1;
    #(PERIOD_A / 2);
    fall_a = $realtime;
    clk_a = 1'b0;
    #(PERIOD_A / 2);
  end
end

initial begin
  clk_b = 1'b0;
  #0.001;
  phase_b = (next_random() % 1876) / 1000.0;
  void'($value$plusargs("phase_b=%f", phase_b));
  $display("switch: clk_b starts %0.3f ns after clk_a", phase_b);
  #(phase_b);
  forever begin
    rise_b = $realtime;
    clk_b = 1'b1;
    #(PERIOD_B / 2);
    fall_b = $realtime;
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
real select_edge;
real last_old_rise;
real switch_worst = 0.0;
real release_worst = 0.0;
bit  after_release = 0;
event update_done;

// Core reset bookkeeping
bit  released = 0;
bit  reset_window = 0;
int  reset_number = 0;
real reset_fall_time;
int  allowed_changes;
int  source_changes;
int  window_rises_a;
real forced_switch;
real forced_worst = 0.0;
int  reset_edges = -1;
int  release_edges = -1;
int  discarded = 0;
int  first_cycle_transfers = 0;
bit  refresh_restart [0:15];

// Watched clocks: 0 is clk_core_out, 1 is the root of the core tree
logic watch_level [0:1];
real watch_change [0:1];
real narrowest_high [0:1];
real narrowest_low [0:1];
real phase_limit [0:1];
real tightest_width [0:1];
real tightest_limit [0:1];
real rise_low [0:1];
real rise_high [0:1];
real fall_low [0:1];
real fall_high [0:1];
int  learned [0:1];
int  last_source [0:1];
int  core_rises = 0;
int  rises_a = 0;
int  rises_b = 0;
real core_rise_time = -1.0;

function automatic string clock_name(input int k);
  return k == 0 ? "clk_core_out" : "core tree clock";
endfunction

// Delays from source to watched clock. Without SDF both windows are the
// zero-delay instant. With SDF they are learned from the first 16 edges after
// reset, when only clk_a can drive the core clock.
localparam int LEARN_EDGES = 16;
localparam real LEARN_MARGIN = 0.025;

initial begin
  for (int k = 0; k < 2; k++) begin
    watch_level[k] = 1'bx;
    watch_change[k] = 0.0;
    narrowest_high[k] = 1.0e9;
    narrowest_low[k] = 1.0e9;
    phase_limit[k] = PERIOD_A / 2;
    tightest_width[k] = 1.0e9;
    tightest_limit[k] = 0.0;
    rise_low[k] = 1.0e9;
    rise_high[k] = -1.0e9;
    fall_low[k] = 1.0e9;
    fall_high[k] = -1.0e9;
    learned[k] = 0;
    last_source[k] = -1;
  end
  #0.0005;
  if (!annotated) begin
    for (int k = 0; k < 2; k++) begin
      rise_low[k] = 0.0;
      rise_high[k] = 0.0;
      fall_low[k] = 0.0;
      fall_high[k] = 0.0;
      learned[k] = LEARN_EDGES;
    end
  end
end

function automatic bit in_window(input real delay, input real low, input real high);
  return delay >= low - 0.0005 && delay <= high + 0.0005;
endfunction

// Source of a rise: 0 clk_a, 1 clk_b, 2 both, -1 neither
function automatic int rise_source(input int k, input real now);
  bit from_a;
  bit from_b;
  from_a = rise_a >= 0.0 && in_window(now - rise_a, rise_low[k], rise_high[k]);
  from_b = rise_b >= 0.0 && in_window(now - rise_b, rise_low[k], rise_high[k]);
  if (from_a && from_b) return 2;
  if (from_a) return 0;
  if (from_b) return 1;
  return -1;
endfunction

// Learn the delay windows from the clean clk_a edges after reset
task automatic learn_edge(input int k, input logic level, input real now);
  real delay;
  delay = level ? now - rise_a : now - fall_a;
  if (level) begin
    if (delay < rise_low[k]) rise_low[k] = delay;
    if (delay > rise_high[k]) rise_high[k] = delay;
  end else begin
    if (delay < fall_low[k]) fall_low[k] = delay;
    if (delay > fall_high[k]) fall_high[k] = delay;
    learned[k]++;
  end
  if (learned[k] == LEARN_EDGES) begin
    rise_low[k] -= LEARN_MARGIN;
    rise_high[k] += LEARN_MARGIN;
    fall_low[k] -= LEARN_MARGIN;
    fall_high[k] += LEARN_MARGIN;
    $display("switch: %s follows its source by %0.3f to %0.3f ns (rise) and %0.3f to %0.3f ns (fall), margins included",
             clock_name(k), rise_low[k], rise_high[k], fall_low[k], fall_high[k]);
  end
endtask

// Half the period of the selected source. Inside a switch or a core reset
// either source can drive the clock, so the shorter half period applies.
function automatic real source_half_period();
  if (switch_open || reset_window || !current_select) return PERIOD_A / 2;
  return PERIOD_B / 2;
endfunction

// Check each edge of a watched clock: unknowns, phase widths and the source
task automatic watch_edge(input int k, input logic level);
  real now;
  real width;
  real limit;
  int  source;
  now = $realtime;
  if ($isunknown(level)) begin
    if (released) fail($sformatf("%s unknown", clock_name(k)));
    return;
  end
  if (level === watch_level[k]) return;

  // Check the phase against the source at its start and at its end
  width = now - watch_change[k];
  limit = source_half_period();
  if (phase_limit[k] < limit) limit = phase_limit[k];
  limit -= phase_allowance;
  if (released && watch_level[k] !== 1'bx) begin
    if (watch_level[k] === 1'b1 && width < narrowest_high[k]) narrowest_high[k] = width;
    if (watch_level[k] === 1'b0 && width < narrowest_low[k]) narrowest_low[k] = width;
    if (width - limit < tightest_width[k] - tightest_limit[k]) begin
      tightest_width[k] = width;
      tightest_limit[k] = limit;
    end
    if (width < limit && watch_level[k] === 1'b1)
      fail($sformatf("%s high phase of %0.3f ns, limit %0.3f ns", clock_name(k), width, limit));
    if (width < limit && watch_level[k] === 1'b0)
      fail($sformatf("%s low phase of %0.3f ns, limit %0.3f ns", clock_name(k), width, limit));
  end
  watch_change[k] = now;
  phase_limit[k] = source_half_period();
  watch_level[k] = level;
  if (!released) return;

  if (learned[k] < LEARN_EDGES) begin
    learn_edge(k, level, now);
    if (!level) return;
    source = 0;
  end else if (level) begin
    source = rise_source(k, now);
    if (source == 2) settle_source(k, source);
  end else begin
    // A fall must end the pulse of the source that raised it
    if (last_source[k] == 0 && !in_window(now - fall_a, fall_low[k], fall_high[k]))
      fail($sformatf("%s falls without clk_a after a rise from clk_a", clock_name(k)));
    if (last_source[k] == 1 && !in_window(now - fall_b, fall_low[k], fall_high[k]))
      fail($sformatf("%s falls without clk_b after a rise from clk_b", clock_name(k)));
    return;
  end

  if (source < 0) begin
    fail($sformatf("%s rises with neither source", clock_name(k)));
    last_source[k] = -1;
    return;
  end
  if (source < 2) last_source[k] = source;
  if (k == 0) begin
    core_rises++;
    core_rise_time = now;
    if (source == 0) rises_a++;
    if (source == 1) rises_b++;
    note_rise(source);
  end else if (!switch_open && !reset_window && source < 2 && source != current_select && learned[0] >= LEARN_EDGES) begin
    fail($sformatf("core tree clock follows clk_%s, clk_%s selected", source ? "b" : "a", current_select ? "b" : "a"));
  end
  if (k == sample_clock) core_edge();
endtask

always @(clk_core_out) watch_edge(0, clk_core_out);
always @(dut.clk_core) watch_edge(1, dut.clk_core);

// Gate output bookkeeping, bit 0 clk_a, bit 1 clk_b, bit 2 clk_scan
logic [2:0] gate_state = 3'bxxx;
real gate_state_time = 0.0;
real release_time = 1.0e9;
real gate_rise [0:1];
int  gate_pulses [0:1];
real gate_narrowest [0:1];
real gate_widest [0:1];
int  settled [0:1];

initial begin
  for (int side = 0; side < 2; side++) begin
    gate_rise[side] = -1.0;
    gate_pulses[side] = 0;
    gate_narrowest[side] = 1.0e9;
    gate_widest[side] = 0.0;
    settled[side] = 0;
  end
end

// Settle a rise inside both windows from the gate that is open
task automatic settle_source(input int k, inout int source);
  logic open_a;
  logic open_b;
  open_a = `GATE_A ;
  open_b = `GATE_B ;
  if (open_a === 1'b1 && open_b === 1'b0) source = 0;
  else if (open_a === 1'b0 && open_b === 1'b1) source = 1;
  else begin
    fail($sformatf("%s rises with both sources, gate outputs %b on clk_a and %b on clk_b",
                   clock_name(k), open_a, open_b));
    return;
  end
  settled[k]++;
endtask

// Judge the gate state that ends now
// A state that lasts no time is skipped, because at zero delay one gate can
// fall in the same instant as the other rises, and the order of the two
// updates inside that instant is arbitrary.
task automatic judge_gates(input real now);
  real start;
  start = gate_state_time > release_time ? gate_state_time : release_time;
  if (now - start < 0.0005) return;
  if ($isunknown(gate_state)) begin
    fail($sformatf("gate outputs unknown from %0.3f to %0.3f ns (clk_a %b, clk_b %b, clk_scan %b)",
                   start, now, gate_state[0], gate_state[1], gate_state[2]));
    return;
  end
  if (gate_state[1:0] == 2'b11)
    fail($sformatf("clk_a and clk_b gate outputs both high from %0.3f to %0.3f ns", start, now));
  if (gate_state[2])
    fail($sformatf("clk_scan gate output high from %0.3f to %0.3f ns outside scan mode", start, now));
endtask

// Check that a gate pulse is a whole high phase of its source
task automatic gate_edge(input int side, input logic level, input logic last_level);
  real now;
  real width;
  real half;
  now = $realtime;
  if (level === 1'b1 && last_level === 1'b0) begin
    gate_rise[side] = now;
    return;
  end
  if (level !== 1'b0 || last_level !== 1'b1 || gate_rise[side] < release_time) begin
    gate_rise[side] = -1.0;
    return;
  end
  width = now - gate_rise[side];
  half = side ? PERIOD_B / 2 : PERIOD_A / 2;
  gate_rise[side] = -1.0;
  gate_pulses[side]++;
  if (width < gate_narrowest[side]) gate_narrowest[side] = width;
  if (width > gate_widest[side]) gate_widest[side] = width;
  if (width < half - phase_allowance || width > half + phase_allowance)
    fail($sformatf("clk_%s gate output high for %0.3f ns, %0.3f ns expected within %0.3f ns",
                   side ? "b" : "a", width, half, phase_allowance));
endtask

// Follow the gate outputs
task automatic gate_change();
  logic [2:0] state;
  state = {`GATE_SCAN , `GATE_B , `GATE_A };
  if (state === gate_state) return;
  judge_gates($realtime);
  for (int side = 0; side < 2; side++)
    if (state[side] !== gate_state[side]) gate_edge(side, state[side], gate_state[side]);
  gate_state = state;
  gate_state_time = $realtime;
endtask

always @(`GATE_A or `GATE_B or `GATE_SCAN ) gate_change();

// Gate output injection
string inject;

// Open the clk_b gate at the next rise that clk_a and clk_b make together
// Such a rise exists at zero delay only for a chosen clk_b phase (+phase_b=),
// so the injection fails without one.
task automatic settle_injection();
  real next_a;
  real next_b;
  next_a = rise_a + PERIOD_A;
  next_b = rise_b + PERIOD_B;
  while ((next_a - next_b > 0.0005 || next_b - next_a > 0.0005) && next_a < $realtime + 5000.0) begin
    if (next_a < next_b) next_a += PERIOD_A;
    else next_b += PERIOD_B;
  end
  if (next_a >= $realtime + 5000.0) begin
    fail("no rise of clk_a and clk_b together within 5 us for the settle injection");
    return;
  end
  #(next_a - $realtime);
  $display("switch: injection %s at %0.3f ns for 0.3 ns, as clk_a and clk_b rise", inject, $realtime);
  force `GATE_B = 1'b1;
  #0.3;
  release `GATE_B ;
endtask

// Force a gate output for a moment after reset
// The force makes the gate checks fail on demand without a change to the
// design. It also reaches the merge gate, so other clock checks can fail too.
initial begin
  if ($value$plusargs("inject=%s", inject)) begin
    wait (released);
    repeat (40) @(posedge clk_a);
    if (inject == "gate_overlap" || inject == "gate_unknown" || inject == "gate_scan") begin
      #0.15;
      if (`GATE_A !== 1'b1) fail("clk_a gate output not high for the injection");
      $display("switch: injection %s at %0.3f ns for 0.3 ns, inside a clk_a pulse", inject, $realtime);
      if (inject == "gate_overlap") force `GATE_B = 1'b1;
      if (inject == "gate_unknown") force `GATE_B = 1'bx;
      if (inject == "gate_scan") force `GATE_SCAN = 1'b1;
      #0.3;
      release `GATE_B ;
      release `GATE_SCAN ;
    end else if (inject == "gate_chop") begin
      #0.2;
      if (`GATE_A !== 1'b1) fail("clk_a gate output not high for the chop injection");
      $display("switch: injection %s at %0.3f ns for 0.2 ns, inside a clk_a pulse", inject, $realtime);
      force `GATE_A = 1'b0;
      #0.2;
      release `GATE_A ;
    end else if (inject == "gate_settle") begin
      settle_injection();
    end else begin
      fail($sformatf("unknown injection %s", inject));
    end
  end
end

// Source rules at clk_core_out
int  previous_source = -1;

task automatic note_rise(input int source);
  bit from_b;
  from_b = (source == 2) ? current_select : source[0];

  // A reset moves the clock to clk_a by itself
  if (reset_window) begin
    if (source < 2 && previous_source >= 0 && source != previous_source) begin
      source_changes++;
      if (source_changes > allowed_changes)
        fail($sformatf("core reset %0d: clk_core_out changes source %0d times, %0d expected at most",
                       reset_number, source_changes, allowed_changes));
      if (source == 0 && forced_switch < 0.0) forced_switch = $realtime - reset_fall_time;
    end
    if (source == 0) window_rises_a++;
    if (source < 2) previous_source = source;
    return;
  end
  if (source < 2) previous_source = source;

  if (!switch_open) begin
    if (from_b != current_select && core_rises > 4)
      fail($sformatf("clk_core_out follows clk_%s, clk_%s selected", from_b ? "b" : "a", current_select ? "b" : "a"));
    return;
  end

  // Time the switch from the third core rise after the ring edge that samples
  // the update. The core loads the select at that edge or, when its request
  // synchronizer resolves late, at the next one, so the figure is never short.
  rises_since_update++;
  if (rises_since_update == LOAD_RISE) select_edge = $realtime;
  if (from_b == current_select) begin
    last_old_rise = $realtime;
    return;
  end

  // First rise of the new source
  if (rises_since_update <= LOAD_RISE)
    fail($sformatf("switch %0d: new source at rise %0d after the update, before the core can load it", switch_number, rises_since_update));
  if ($realtime - select_edge > switch_worst) switch_worst = $realtime - select_edge;
  if (after_release && $realtime - select_edge > release_worst) release_worst = $realtime - select_edge;
  $display("switch: %2d %s at %0.3f ns, update edge %0.3f, select edge %0.3f, last old rise %0.3f, first new rise %0.3f, switch %0.3f ns, pause %0.3f ns%s",
           switch_number, from_b ? "FAST to SLOW" : "SLOW to FAST", $realtime, update_time, select_edge,
           last_old_rise, $realtime, $realtime - select_edge, $realtime - last_old_rise,
           after_release ? ", first edge after a core reset" : "");
  if ($realtime - select_edge > SWITCH_LIMIT)
    fail($sformatf("switch %0d took %0.3f ns, limit %0.3f ns", switch_number, $realtime - select_edge, SWITCH_LIMIT));
  current_select = from_b;
  switch_open = 0;
  after_release = 0;
endtask

// Ring contents as the testbench last left them
logic [RING_BITS-1:0] ring_model;

// Ring word with default settings and the given clock select
function automatic logic [RING_BITS-1:0] ring_word(input bit select);
  logic [RING_BITS-1:0] word;
  word = defaults_image;
  word[SELECT_BIT] = select;
  return word;
endfunction

// Shift a word in, bit 0 first, and check the old contents
task automatic shift_ring(input logic [RING_BITS-1:0] word);
  logic [RING_BITS-1:0] old;
  @(negedge clk_ring);
  ring_shift = 1'b1;
  for (int n = 0; n < RING_BITS; n++) begin
    old[n] = ring_out;
    ring_in = word[n];
    @(negedge clk_ring);
  end
  ring_shift = 1'b0;
  ring_in = 1'b0;
  if (old !== ring_model) fail($sformatf("ring read back %h, expected %h", old, ring_model));
  ring_model = word;
endtask

// Let the next clk_ring rise sample a raised ring_update, then drop it
task automatic sample_update();
  @(posedge clk_ring);
  update_time = $realtime;
  if (ring_model[SELECT_BIT] != current_select) begin
    switch_number++;
    rises_since_update = 0;
    last_old_rise = core_rise_time;
    switch_open = 1;
  end
  -> update_done;
  @(negedge clk_ring);
  ring_update = 1'b0;
endtask

// Shift a word in and apply it
task automatic program_ring(input logic [RING_BITS-1:0] word);
  shift_ring(word);

  // Wait a random time, so the update meets the sources at random phase
  #((next_random() % 5000) / 1000.0);
  @(negedge clk_ring);
  ring_update = 1'b1;
  sample_update();
endtask

// Wait for the switch of the last update to end
task automatic finish_switch();
  while (switch_open && $realtime - update_time < 100.0) #1;
  if (switch_open) begin
    fail($sformatf("switch %0d did not complete within 100 ns", switch_number));
    switch_open = 0;
    current_select = ~current_select;
  end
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

// Drop every request not yet issued, as a core reset does
task automatic discard_pending();
  for (int t = 0; t < 65536; t++) pending[t] = 0;
  for (int k = 0; k < 2048; k++) issued_per_key[k] = sent_per_key[k];
  discarded += pending_count;
  $display("switch: core reset %0d discards %0d requests not yet issued", reset_number, pending_count);
  pending_count = 0;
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
  if (release_edges >= 1 && release_edges <= QUIET_EDGES)
    fail($sformatf("phy%0d_cmd %h at edge %0d after core_rst_n rose, none expected within 250 cycles of the reset",
                   channel, cmd, release_edges));
  if ($isunknown(cmd)) begin
    fail($sformatf("phy%0d_cmd %h has unknown bits", channel, cmd));
    return;
  end
  if (cmd[1]) begin
    refreshes++;
    if ((cmd & ~48'h0000_03c0_0003) != 0) fail($sformatf("phy%0d refresh word %h", channel, cmd));
    if (refresh_restart[channel] && cmd[25:22] != 0)
      fail($sformatf("phy%0d first refresh after the core reset to bank %0d, bank 0 expected", channel, cmd[25:22]));
    refresh_restart[channel] = 0;
    return;
  end
  tag = cmd[41:26];
  if (!pending[tag]) begin
    fail($sformatf("phy%0d_cmd %h with tag %h not pending (duplicate, discarded or unknown)", channel, cmd, tag));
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
  bit blocked;
  begin
    cycle++;
    cycles_in_mode[current_select]++;
    if (reset_edges >= 0) reset_edges++;
    if (release_edges >= 0) release_edges++;

    // Check the control outputs
    if ($isunknown(host_ready)) fail($sformatf("host ready %b unknown", host_ready));
    if ($isunknown(scan_out)) fail($sformatf("scan_out %b unknown", scan_out));

    // Ready and valid stay low from the second edge after core_rst_n falls to
    // the third after it rises
    blocked = reset_edges >= 3 || (release_edges >= 1 && release_edges <= 3);
    if (blocked) begin
      if (host_ready !== 8'h00)
        fail($sformatf("host ready %b in core reset %0d", host_ready, reset_number));
      for (int c = 0; c < 16; c++)
        if (phy_bus[c*48] !== 1'b0) fail($sformatf("phy%0d_cmd valid %b in core reset %0d", c, phy_bus[c*48], reset_number));
    end
    for (int c = 0; c < 16; c++) take_command(c, phy_bus[c*48 +: 48]);
    if (reset_edges == 3) discard_pending();

    // Every waiting port transfers in the first cycle after the reset ends
    if (release_edges == 4) begin
      int taken;
      taken = 0;
      for (int p = 0; p < 8; p++) begin
        if (host_valid[p] && host_ready[p] !== 1'b1)
          fail($sformatf("host%0d_ready %b in the first cycle after core reset %0d", p, host_ready[p], reset_number));
        if (host_valid[p] && host_ready[p] === 1'b1) taken++;
      end
      first_cycle_transfers += taken;
      $display("switch: core reset %0d, %0d requests transferred at the first edge after the reset", reset_number, taken);
    end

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
  if (released && ring_rst_n && $isunknown(ring_out)) fail("ring_out unknown");
end

// Assert the core reset at the current time
task automatic core_reset_assert(input real low_ns);
  string state;
  reset_number++;
  reset_fall_time = $realtime;
  if (switch_open) begin
    allowed_changes = current_select ? 1 : 2;
    state = $sformatf("in switch %0d to clk_%s, %0.3f ns after its update", switch_number,
                      current_select ? "a" : "b", $realtime - update_time);
    switch_open = 0;
  end else begin
    allowed_changes = current_select ? 1 : 0;
    state = current_select ? "on clk_b" : "on clk_a";
  end
  source_changes = 0;
  window_rises_a = 0;
  forced_switch = -1.0;
  reset_window = 1;
  reset_edges = 0;
  release_edges = -1;
  core_rst_n = 1'b0;
  $display("switch: core reset %0d asserted at %0.3f ns %s, %0.3f ns low", reset_number, $realtime, state, low_ns);
endtask

// Release the core reset at the current time
task automatic core_reset_release();
  if (previous_source != 0)
    fail($sformatf("core reset %0d: clk_core_out still follows clk_b as core_rst_n rises", reset_number));
  if (window_rises_a < 3)
    fail($sformatf("core reset %0d: %0d clk_a rises of clk_core_out in reset, at least 3 expected", reset_number, window_rises_a));
  if (forced_switch > forced_worst) forced_worst = forced_switch;
  core_rst_n = 1'b1;
  reset_window = 0;
  current_select = 0;
  reset_edges = -1;
  release_edges = 0;
  for (int c = 0; c < 16; c++) refresh_restart[c] = 1;
  if (forced_switch >= 0.0)
    $display("switch: core reset %0d released at %0.3f ns, %0d source changes, on clk_a %0.3f ns after core_rst_n fell",
             reset_number, $realtime, source_changes, forced_switch);
  else
    $display("switch: core reset %0d released at %0.3f ns, %0d source changes", reset_number, $realtime, source_changes);
endtask

// Pulse the core reset at the current time
task automatic core_reset(input real low_ns);
  core_reset_assert(low_ns);
  #(low_ns);
  core_reset_release();
endtask

// Random reset width from the minimum to 24 clk_b cycles
function automatic real reset_width();
  return RESET_LOW + (next_random() % 15000) / 1000.0;
endfunction

// Wait out the bank timers after a core reset
task automatic wait_after_reset();
  while (release_edges >= 0 && release_edges < QUIET_EDGES + 48) @(posedge clk_core_out);
  #(update_wait);
  $display("switch: after core reset %0d, %0d requests sent, %0d issued, %0d pending, %0d discarded",
           reset_number, sent, issued, pending_count, discarded);
endtask

// Pulse the ring reset, then shift in the first cycle after its synchronizer
// releases. The ring reset has a two-flop synchronizer on clk_ring, so the
// third clk_ring edge after ring_rst_n rises is the first that shifts.
task automatic ring_reset(input int low_cycles, input logic [RING_BITS-1:0] word);
  $display("switch: ring reset asserted at %0.3f ns, clock on clk_%s", $realtime, current_select ? "b" : "a");
  @(negedge clk_ring);
  ring_rst_n = 1'b0;
  repeat (low_cycles) @(negedge clk_ring);
  ring_rst_n = 1'b1;
  ring_model = defaults_image;
  $display("switch: ring reset released at %0.3f ns", $realtime);
  @(negedge clk_ring);
  program_ring(word);
endtask

// Case switch: ten round trips
task automatic run_switches();
  for (int n = 0; n < 2 * round_trips; n++) begin
    program_ring(ring_word(n % 2 == 0));
    finish_switch();
    #(update_wait);
    $display("switch: after switch %0d, %0d requests sent, %0d issued, %0d pending, %0d refreshes",
             switch_number, sent, issued, pending_count, refreshes);
  end
  if (switch_number != 2 * round_trips) fail($sformatf("%0d switches made, %0d expected", switch_number, 2 * round_trips));
endtask

// Case resets: each reset alone in mid-traffic
task automatic run_resets();

  // Core reset in FAST
  #((next_random() % 20000) / 1000.0);
  core_reset(reset_width());
  wait_after_reset();

  // Program and move to SLOW
  program_ring(programmed_image);
  finish_switch();
  #(update_wait);

  // Ring reset in SLOW; the applied settings stay
  #((next_random() % 20000) / 1000.0);
  ring_reset(2 + next_random() % 6, programmed_image);
  finish_switch();
  #(update_wait);
  if (current_select != 1) fail("ring reset moved the core clock");

  // Core reset in SLOW
  #((next_random() % 20000) / 1000.0);
  core_reset(reset_width());
  wait_after_reset();

  // The ring kept its contents: read them back and apply them again
  program_ring(programmed_image);
  finish_switch();
  #(update_wait);
  program_ring(defaults_image);
  finish_switch();
  #(update_wait);
endtask

// Case reset_switch: core reset inside switches in both directions. Half
// the resets fall at a random time in the pause of the forwarded clock, where
// the enables change, and half at a random time after the update edge, which
// also covers the cycles before the select changes.
task automatic run_reset_switches();
  logic [RING_BITS-1:0] word;
  real offset;
  real old_period;
  for (int n = 0; n < reset_count; n++) begin
    bit to_b;
    bit in_pause;
    to_b = (n % 2 == 0);
    in_pause = (n % 4 < 2);
    if (!to_b) begin
      program_ring(programmed_image);
      finish_switch();
      #(update_wait);
    end
    word = programmed_image;
    word[SELECT_BIT] = to_b;
    fork
      program_ring(word);
      begin
        @(update_done);
        if (in_pause) begin
          old_period = to_b ? PERIOD_A : PERIOD_B;
          while ($realtime - update_time < 30.0 && $realtime - core_rise_time < old_period + 0.1) #0.01;
          offset = pause_offset >= 0.0 ? pause_offset : (next_random() % 5600) / 1000.0;
          $display("switch: clk_core_out paused %0.3f ns after the update, core reset %0.3f ns later",
                   $realtime - update_time, offset);
        end else begin
          offset = (next_random() % int'(offset_limit * 1000.0 + 1.0)) / 1000.0;
        end
        #(offset);
        core_reset(reset_width());
      end
    join
    wait_after_reset();
  end
endtask

// Release the core reset just after a clk_a rise, with ring_update raised for
// the next clk_ring rise. That rise falls before the following core edge, so
// the core loads the update at the edge at which host ready rises, the first
// that can load after a core reset.
task automatic release_with_update();
  real ring_rise;
  real a_rise;
  forever begin
    @(negedge clk_ring);
    ring_rise = $realtime + ring_period / 2;
    a_rise = rise_a;
    while (a_rise + PERIOD_A <= ring_rise) a_rise += PERIOD_A;
    if (ring_rise - a_rise >= 0.1 && a_rise + PERIOD_A - ring_rise >= 0.1) break;
  end
  ring_update = 1'b1;
  if (a_rise + 0.05 > $realtime) #(a_rise + 0.05 - $realtime);
  core_reset_release();
  after_release = 1;
  $display("switch: core_rst_n rose %0.3f ns after a clk_a rise and %0.3f ns before the clk_ring rise that samples the update",
           $realtime - a_rise, ring_rise - $realtime);
  sample_update();
endtask

// Case reset_switch, second part: a core reset near its minimum width, taken
// in FAST and in SLOW in turn, with an update that selects clk_b at the
// first core edge that can load it after the reset
task automatic run_release_updates();
  logic [RING_BITS-1:0] word;
  real low_ns;
  for (int n = 0; n < release_count; n++) begin
    bit from_b;
    from_b = (n % 2 == 1);
    if (current_select != from_b) begin
      word = programmed_image;
      word[SELECT_BIT] = from_b;
      program_ring(word);
      finish_switch();
      #(update_wait);
    end
    word = programmed_image;
    word[SELECT_BIT] = 1'b1;
    shift_ring(word);
    #((next_random() % 10000) / 1000.0);
    low_ns = RESET_LOW + (next_random() % 2000) / 1000.0;
    core_reset_assert(low_ns);
    #(low_ns);
    release_with_update();
    finish_switch();
    after_release = 0;
    wait_after_reset();
  end
endtask

// Reset, traffic and the case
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
  for (int c = 0; c < 16; c++) begin
    next_bank[c] = 0;
    refresh_restart[c] = 0;
  end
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
  #1;
  ring_model = defaults_image;

  #(16 * PERIOD_B - 1);
  core_rst_n = 1'b1;
  ring_rst_n = 1'b1;
  released = 1;
  release_time = $realtime;
  traffic_on = 1;
  $display("switch: reset released at %0.3f ns, traffic on all eight ports", $realtime);

  // Start once commands flow, after the bank timers of the reset
  while (issued < 1000) @(posedge clk_core_out);
  $display("switch: %0d requests issued at %0.3f ns, case %s starts", issued, $realtime, test_case);

  if (test_case == "switch") run_switches();
  else if (test_case == "resets") run_resets();
  else if (test_case == "reset_switch") begin
    run_reset_switches();
    run_release_updates();
  end
  else fail($sformatf("unknown case %s", test_case));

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

  $display("switch: %0d requests sent, %0d issued, %0d discarded by %0d core resets, %0d refreshes, %0d core cycles",
           sent, issued, discarded, reset_number, refreshes, cycle);
  $display("switch: FAST %0d requests in %0d cycles, SLOW %0d requests in %0d cycles",
           sent_in_mode[0], cycles_in_mode[0], sent_in_mode[1], cycles_in_mode[1]);
  $display("switch: clk_core_out rises %0d from clk_a, %0d from clk_b", rises_a, rises_b);
  for (int k = 0; k < 2; k++)
    $display("switch: %s narrowest high %0.3f ns, low %0.3f ns, closest to its limit %0.3f ns against %0.3f ns",
             clock_name(k), narrowest_high[k], narrowest_low[k], tightest_width[k], tightest_limit[k]);
  judge_gates($realtime);
  for (int side = 0; side < 2; side++)
    $display("switch: clk_%s gate output %0d pulses, narrowest %0.3f ns, widest %0.3f ns",
             side ? "b" : "a", gate_pulses[side], gate_narrowest[side], gate_widest[side]);
  $display("switch: rises in both windows settled from the gates, %0d at clk_core_out, %0d at the core tree clock",
           settled[0], settled[1]);
  $display("switch: longest switch %0.3f ns against %0.3f ns", switch_worst, SWITCH_LIMIT);
  if (release_worst > 0.0)
    $display("switch: longest switch loaded at the first edge after a core reset %0.3f ns", release_worst);
  if (reset_number > 0)
    $display("switch: %0d requests transferred in first cycles after core resets, latest return to clk_a %0.3f ns after core_rst_n fell",
             first_cycle_transfers, forced_worst);
  if (payload_unknown > 0) $display("switch: note, %0d idle command words had unknown payload bits", payload_unknown);
  if (errors == 0) $display("switch: PASS");
  else $display("switch: FAIL (%0d errors)", errors);
  $finish;
end

endmodule

// Adour-PCX top-level testbench

`timescale 1ns/1ps

module adour_pcx_tb;
  import pcx_reference_pkg::*;

  localparam real SAMPLE_DELAY = 0.1;
  localparam real PERIOD_B = 1.876;
  localparam real PERIOD_RING = 10.0;
  localparam real PERIOD_SCAN = 10.0;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam real RANDOM_RATE_FLOOR = 5.6;
  localparam int PICK_TO_LAUNCH = 2;
  localparam real SETTLE_NS = 17.9;
  localparam int SCAN_PULSES = 3;

  typedef enum int {TRAFFIC_OFF, TRAFFIC_DISTINCT, TRAFFIC_RANDOM} traffic_t;

  // Ports
  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;
  wire clk_core_out;
  logic [7:0] host_valid = '0;
  logic [63:0] host_data [PORTS];
  wire [7:0] host_ready;
  wire [47:0] phy_cmd [CHANNELS];
  logic [15:0] phy_ready = '1;
  logic ring_in = 0;
  logic ring_shift = 0;
  logic ring_update = 0;
  wire ring_out;

  adour_pcx dut (
    .host0_valid(host_valid[0]),
    .host0_data(host_data[0]),
    .host0_ready(host_ready[0]),
    .host1_valid(host_valid[1]),
    .host1_data(host_data[1]),
    .host1_ready(host_ready[1]),
    .host2_valid(host_valid[2]),
    .host2_data(host_data[2]),
    .host2_ready(host_ready[2]),
    .host3_valid(host_valid[3]),
    .host3_data(host_data[3]),
    .host3_ready(host_ready[3]),
    .host4_valid(host_valid[4]),
    .host4_data(host_data[4]),
    .host4_ready(host_ready[4]),
    .host5_valid(host_valid[5]),
    .host5_data(host_data[5]),
    .host5_ready(host_ready[5]),
    .host6_valid(host_valid[6]),
    .host6_data(host_data[6]),
    .host6_ready(host_ready[6]),
    .host7_valid(host_valid[7]),
    .host7_data(host_data[7]),
    .host7_ready(host_ready[7]),
    .phy0_cmd(phy_cmd[0]),
    .phy0_ready(phy_ready[0]),
    .phy1_cmd(phy_cmd[1]),
    .phy1_ready(phy_ready[1]),
    .phy2_cmd(phy_cmd[2]),
    .phy2_ready(phy_ready[2]),
    .phy3_cmd(phy_cmd[3]),
    .phy3_ready(phy_ready[3]),
    .phy4_cmd(phy_cmd[4]),
    .phy4_ready(phy_ready[4]),
    .phy5_cmd(phy_cmd[5]),
    .phy5_ready(phy_ready[5]),
    .phy6_cmd(phy_cmd[6]),
    .phy6_ready(phy_ready[6]),
    .phy7_cmd(phy_cmd[7]),
    .phy7_ready(phy_ready[7]),
    .phy8_cmd(phy_cmd[8]),
    .phy8_ready(phy_ready[8]),
    .phy9_cmd(phy_cmd[9]),
    .phy9_ready(phy_ready[9]),
    .phy10_cmd(phy_cmd[10]),
    .phy10_ready(phy_ready[10]),
    .phy11_cmd(phy_cmd[11]),
    .phy11_ready(phy_ready[11]),
    .phy12_cmd(phy_cmd[12]),
    .phy12_ready(phy_ready[12]),
    .phy13_cmd(phy_cmd[13]),
    .phy13_ready(phy_ready[13]),
    .phy14_cmd(phy_cmd[14]),
    .phy14_ready(phy_ready[14]),
    .phy15_cmd(phy_cmd[15]),
    .phy15_ready(phy_ready[15]),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .clk_core_out(clk_core_out),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_a = 1.25;
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random_next() % limit;
  endfunction

  function automatic logic [63:0] random_word();
    return {random_next(), random_next()};
  endfunction

  // Verdict
  bit finished = 0;
  longint edge_count = 0;
  realtime edge_time = 0;

  function automatic void fail(string reason);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s (edge %0d, %0.3f ns)", reason, edge_count, $realtime);
    $finish;
  endfunction

  function automatic void pass();
    if (finished) return;
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endfunction

  task automatic phase(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_a));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
    void'(random_next());
  end

  initial begin
    #0.3;
    forever begin
      clk_a = 1;
      #(period_a / 2);
      clk_a = 0;
      #(period_a / 2);
    end
  end

  initial begin
    #0.001;
    #(0.001 * (random_next() % 1876));
    forever begin
      clk_b = 1;
      #(PERIOD_B / 2);
      clk_b = 0;
      #(PERIOD_B / 2);
    end
  end

  realtime ring_stretch = 0;
  bit scan_clock_held = 0;

  initial begin
    #0.001;
    #(0.001 * (random_next() % 10000));
    forever begin
      clk_ring = 1;
      #(PERIOD_RING / 2);
      clk_ring = 0;
      #(PERIOD_RING / 2 + ring_stretch);
      ring_stretch = 0;
    end
  end

  initial begin
    #2.0;
    forever begin
      clk_scan = !scan_clock_held;
      #(PERIOD_SCAN / 2);
      clk_scan = 0;
      #(PERIOD_SCAN / 2);
    end
  end

  // Reference state
  pcx_settings applied = new();
  pcx_settings previous = new();
  longint unsettled_until = -1;
  ring_t ring_mirror;
  pcx_channel_model channels [CHANNELS];
  pcx_request port_queue [PORTS][$];
  pcx_request presented [PORTS];
  bit ready_seen [PORTS];
  int port_pending [PORTS];
  int unsigned serial = 0;
  longint transfers = 0;
  longint commands = 0;
  int max_pending [CHANNELS];
  int stuck_limit = 3000;

  // Reset windows, in core edges
  longint reset_from = 3;
  longint reset_to = NEVER;
  longint discard_edge = -1;
  longint ready_rise_edge = -1;
  longint first_transfer_after_reset = -1;
  bit monitoring = 0;

  // Core edge that loads the last update, where a test has fixed it
  longint known_load_edge = -1;

  // PHY ready, as launched at each edge; bit k was launched k + 2 edges before the edge being checked
  logic [7:0] phy_history [CHANNELS];
  int phy_hold [CHANNELS];
  int phy_drop_percent = 0;
  int fallen_count [CHANNELS];
  bit fallen [CHANNELS];
  bit launched_last [CHANNELS];
  int most_after_fall = 0;

  // Traffic generator
  traffic_t traffic_mode = TRAFFIC_OFF;
  int load_percent = 100;
  int write_percent = 40;
  int gap_percent = 0;
  logic [15:0] channel_exclude = '0;
  logic [15:0] hot_channels = '0;
  int hot_percent = 0;
  bit generate_port [PORTS];
  logic [14:0] pool_row [16];
  logic [4:0] pool_column [16];
  logic [3:0] pool_bank [16];
  int pool_percent = 0;
  bit same_line_mode = 0;
  int port_channel_base = -1;

  // Banks in turn, so that no bank is asked again within its busy time
  bit banks_in_turn = 0;
  int next_bank [CHANNELS];
  longint bank_asked [CHANNELS][BANKS];
  longint turn_waits = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      channels[c] = new(c);
      phy_history[c] = '1;
      next_bank[c] = 0;
      for (int b = 0; b < BANKS; b++) bank_asked[c][b] = -1000;
    end
    for (int p = 0; p < PORTS; p++) begin
      host_data[p] = '0;
      generate_port[p] = 1;
    end
    ring_mirror = applied.pack();
  end

  function automatic pcx_request make_request(int port, int channel, int bank, bit write,
                                                logic [14:0] row, logic [4:0] column, int gap = 0);
    logic [41:0] address;
    logic [63:0] word;
    pcx_request r;
    address = address_for(applied, channel[3:0], bank[3:0], row, column, random_next());
    word = random_word();
    word[41:0] = address;
    word[57:42] = serial[15:0];
    word[58] = write;
    r = new(serial, port, word, gap);
    r.target = channel;
    serial++;
    return r;
  endfunction

  function automatic pcx_request random_request(int port, int channel);
    int slot;
    bit write = random_below(100) < write_percent;
    int gap = (random_below(100) < gap_percent) ? random_below(4) : 0;
    if (same_line_mode) begin
      if (random_below(2) == 1)
        return make_request(port, channel, pool_bank[channel], write, pool_row[channel], pool_column[channel], gap);
      return make_request(port, channel, pool_bank[channel], write, random_next(), random_next(), gap);
    end
    if (banks_in_turn) begin
      int bank = next_bank[channel];
      next_bank[channel] = (bank + 1) % BANKS;
      bank_asked[channel][bank] = edge_count;
      return make_request(port, channel, bank, write, random_next(), random_next(), gap);
    end
    if (pool_percent > 0 && random_below(100) < pool_percent) begin
      slot = random_below(16);
      return make_request(port, channel, pool_bank[slot], write, pool_row[slot], pool_column[slot], gap);
    end
    return make_request(port, channel, random_below(16), write, random_next(), random_next(), gap);
  endfunction

  // A channel can take its next bank in turn once that bank's longest busy time has passed.
  function automatic bit turn_ready(int channel);
    int spacing = (applied.read_busy > applied.write_busy) ? applied.read_busy : applied.write_busy;
    if (!banks_in_turn) return 1;
    return edge_count - bank_asked[channel][next_bank[channel]] >= effective_busy(spacing) + 4;
  endfunction

  function automatic void push(int port, pcx_request r);
    port_queue[port].push_back(r);
  endfunction

  // Fill empty port queues for the next cycle
  function automatic void generate_traffic();
    logic [15:0] taken;
    int order [PORTS];
    int channel;
    int free_count;
    int choice;
    if (traffic_mode == TRAFFIC_OFF) return;

    for (int p = 0; p < PORTS; p++) order[p] = p;
    for (int p = PORTS - 1; p > 0; p--) begin
      int other = random_below(p + 1);
      int keep = order[p];
      order[p] = order[other];
      order[other] = keep;
    end

    taken = channel_exclude;
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0) taken[port_queue[p][0].target] = 1;
    end
    if (traffic_mode == TRAFFIC_DISTINCT) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!taken[c] && !turn_ready(c)) begin
          taken[c] = 1;
          turn_waits++;
        end
      end
    end

    foreach (order[i]) begin
      int p = order[i];
      if (!generate_port[p] || port_queue[p].size() > 0) continue;
      if (traffic_mode == TRAFFIC_DISTINCT) begin
        free_count = 0;
        for (int c = 0; c < CHANNELS; c++) if (!taken[c]) free_count++;
        if (free_count == 0) continue;
        choice = random_below(free_count);
        channel = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (!taken[c]) begin
            if (choice == 0) begin
              channel = c;
              break;
            end
            choice--;
          end
        end
        taken[channel] = 1;
        push(p, random_request(p, channel));
      end
      else begin
        if (random_below(100) >= load_percent) continue;
        if (port_channel_base >= 0) channel = port_channel_base + p;
        else if (hot_channels != 0 && random_below(100) < hot_percent) begin
          do channel = random_below(16); while (!hot_channels[channel]);
        end
        else begin
          do channel = random_below(16); while (channel_exclude[channel]);
        end
        push(p, random_request(p, channel));
      end
    end
  endfunction

  function automatic bit in_reset(longint now_edge);
    return now_edge >= reset_from && now_edge <= reset_to;
  endfunction

  function automatic bit refresh_between(int channel, longint from_edge, longint to_edge, int bank = -1);
    pcx_channel_model m = channels[channel];
    foreach (m.history_edge[i]) begin
      if (m.history_refresh[i] && m.history_edge[i] >= from_edge && m.history_edge[i] <= to_edge &&
          (bank < 0 || m.history_bank[i] == bank))
        return 1;
    end
    return 0;
  endfunction

  function automatic longint last_refresh(int channel);
    pcx_channel_model m = channels[channel];
    for (int i = m.history_edge.size() - 1; i >= 0; i--)
      if (m.history_refresh[i]) return m.history_edge[i];
    return -1;
  endfunction

  // Wait until the channel's last refresh is 66 to 80 edges old.
  task automatic wait_after_refresh(int channel);
    int waited = 0;
    forever begin
      longint age = edge_count - last_refresh(channel);
      if (last_refresh(channel) >= 0 && age >= 66 && age <= 80) return;
      cycles(1);
      waited++;
      if (waited > 400) fail($sformatf("channel %0d gave no refresh to start a burst after", channel));
    end
  endtask

  // Check one core edge: transfers, ready, commands; then drive the next cycle
  task automatic sample_edge();
    longint now_edge = edge_count;
    pcx_settings older;
    pcx_request found;
    string message;

    // Take the transfers of this edge
    for (int p = 0; p < PORTS; p++) begin
      if (presented[p] != null && ready_seen[p]) begin
        pcx_request r = presented[p];
        if (now_edge <= unsettled_until && known_load_edge < 0 && !previous.same_mapping(applied))
          fail("testbench sent traffic while the hash was changing");
        r.map((now_edge <= known_load_edge) ? previous : applied, now_edge);
        channels[r.channel].accept(r, port_pending[p] == 0);
        port_pending[p]++;
        transfers++;
        if (now_edge > reset_to && first_transfer_after_reset < 0) first_transfer_after_reset = now_edge;
        void'(port_queue[p].pop_front());
        presented[p] = null;
      end
    end

    // Discard what the core reset drops
    if (now_edge == discard_edge) begin
      for (int c = 0; c < CHANNELS; c++) channels[c].discard();
      for (int p = 0; p < PORTS; p++) port_pending[p] = 0;
      applied = new();
      previous = applied;
      unsettled_until = -1;
    end

    // Check host ready
    for (int p = 0; p < PORTS; p++) begin
      logic ready = host_ready[p];
      ready_seen[p] = (ready === 1'b1);
      if (!monitoring) continue;
      if (in_reset(now_edge)) begin
        if (ready !== 1'b0) fail($sformatf("host%0d_ready is %b during core reset", p, ready));
        continue;
      end
      if (ready !== 1'b0 && ready !== 1'b1) fail($sformatf("host%0d_ready is unknown", p));
      if (now_edge == ready_rise_edge && ready !== 1'b1)
        fail($sformatf("host%0d_ready did not rise one edge after the core reset ended", p));
      if (now_edge >= reset_from - 2 && now_edge <= reset_to) continue;
      if (port_pending[p] == 0 && ready !== 1'b1)
        fail($sformatf("host%0d_ready is low with nothing outstanding from the port", p));
    end

    // Check commands
    older = (now_edge <= unsettled_until) ? previous : applied;
    for (int c = 0; c < CHANNELS; c++) begin
      command_t command = phy_cmd[c];
      bit launched = 0;
      if (monitoring) begin
        if (command[0] !== 1'b0 && command[0] !== 1'b1)
          fail($sformatf("phy%0d_cmd valid is unknown", c));
        if (command[0] === 1'b1) begin
          launched = 1;
          if (in_reset(now_edge)) fail($sformatf("phy%0d_cmd valid during core reset", c));
          if ($isunknown(command)) fail($sformatf("phy%0d_cmd %012h has unknown bits", c, command));
          if (!phy_history[c][PHY_RESUME - 2])
            fail($sformatf("phy%0d_cmd launched although PHY ready was low %0d edges before", c, PHY_RESUME));
          message = channels[c].launch(command, now_edge, older, applied, found);
          if (message != "") fail(message);
          if (found != null) port_pending[found.port]--;
          commands++;
        end
        else if (phy_history[c][2:0] == 3'b111 && now_edge > unsettled_until + 4 && !in_reset(now_edge))
          channels[c].idle(now_edge);
      end

      // Count commands after PHY ready fell
      if (fallen[c]) begin
        if (launched) fallen_count[c]++;
        if (fallen_count[c] > most_after_fall) most_after_fall = fallen_count[c];
      end
      if (phy_history[c][0] && phy_ready[c] === 1'b0) begin
        fallen[c] = 1;
        fallen_count[c] = (launched_last[c] ? 1 : 0) + (launched ? 1 : 0);
        if (fallen_count[c] > most_after_fall) most_after_fall = fallen_count[c];
      end
      if (phy_ready[c] === 1'b1) fallen[c] = 0;
      if (fallen_count[c] > PHY_SKID) fail($sformatf("phy%0d_cmd sent %0d commands after ready fell", c, fallen_count[c]));
      launched_last[c] = launched;
      phy_history[c] = {phy_history[c][6:0], phy_ready[c] === 1'b1};

      message = channels[c].settle(now_edge);
      if (message != "") fail(message);
      if (channels[c].pending.size() > max_pending[c]) max_pending[c] = channels[c].pending.size();
      if (channels[c].pending.size() > 0 && now_edge - channels[c].pending[0].accepted > stuck_limit)
        fail($sformatf("channel %0d request from port %0d transferred at edge %0d never issued",
                       c, channels[c].pending[0].port, channels[c].pending[0].accepted));
    end

    // Drive PHY ready for the next edge
    for (int c = 0; c < CHANNELS; c++) begin
      if (phy_hold[c] == 0 && phy_drop_percent > 0 && random_below(1000) < 10 * phy_drop_percent)
        phy_hold[c] = 1 + random_below(24);
      if (phy_hold[c] > 0) begin
        phy_ready[c] = 1'b0;
        phy_hold[c]--;
      end
      else phy_ready[c] = 1'b1;
    end

    // Drive host requests for the next edge
    generate_traffic();
    for (int p = 0; p < PORTS; p++) begin
      if (presented[p] == null && port_queue[p].size() > 0) begin
        if (port_queue[p][0].gap > 0) port_queue[p][0].gap--;
        else presented[p] = port_queue[p][0];
      end
      host_valid[p] = (presented[p] != null);
      if (presented[p] != null) host_data[p] = presented[p].word;
    end
  endtask

  event sampled;

  initial begin
    forever begin
      @(posedge clk_core_out);
      edge_count++;
      edge_time = $realtime;
      #(SAMPLE_DELAY);
      if (!finished) sample_edge();
      -> sampled;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(sampled);
  endtask

  // Core clock source and switch timing
  localparam real EDGE_TOLERANCE = 0.005;

  realtime rise_a = -1;
  realtime rise_b = -1;
  realtime fall_a = -1;
  realtime fall_b = -1;
  realtime core_rise = -1;
  realtime core_fall = -1;
  bit clock_watch = 0;
  bit core_slow = 0;
  bit expect_slow = 0;
  bit reset_in_switch = 0;
  bit pulse_from_a = 0;
  bit pulse_from_b = 0;
  bit pulse_from_scan = 0;
  realtime switch_asked = 0;
  int switches = 0;
  int reset_moves = 0;
  real longest_pause = 0;
  real reset_pause = 0;
  realtime reset_fell = -1;
  realtime settle_from = -1;
  int settle_tail = 0;
  realtime core_edge_at = -1;
  realtime core_fall_at = -1;
  bit scan_watch = 0;
  int scan_rises_a = 0;
  int scan_rises_b = 0;
  int scan_pulses_passed = 0;
  realtime rise_scan = -1;
  realtime fall_scan = -1;

  always @(posedge clk_a) rise_a = $realtime;
  always @(posedge clk_b) rise_b = $realtime;
  always @(posedge clk_scan) rise_scan = $realtime;
  always @(negedge clk_a) fall_a = $realtime;
  always @(negedge clk_b) fall_b = $realtime;
  always @(negedge clk_scan) fall_scan = $realtime;

  // Check that each pulse ends with the source that raised it
  initial begin
    forever begin
      realtime now;
      @(negedge clk_core_out);
      now = $realtime;
      #0.001;
      if (clock_watch && core_rise >= 0 && !(pulse_from_a && fall_a == now) && !(pulse_from_b && fall_b == now) &&
          !(pulse_from_scan && fall_scan == now))
        fail($sformatf("clk_core_out high from %0.3f to %0.3f ns is not a whole pulse of the source that raised it",
                       core_rise, now));
      core_fall = now;
    end
  end

  // Check the source of each rise and time the switches
  initial begin
    forever begin
      realtime now;
      bit from_a;
      bit from_b;
      bit from_scan;
      bit slow;
      @(posedge clk_core_out);
      now = $realtime;
      #0.001;
      from_a = (rise_a == now);
      from_b = (rise_b == now);
      from_scan = (scan_mode === 1'b1 && rise_scan == now);
      pulse_from_a = from_a;
      pulse_from_b = from_b;
      pulse_from_scan = from_scan;

      // A rise that meets a clk_scan rise in test mode is taken as the test clock, because the port cannot tell them apart.
      if (scan_watch && !from_scan) begin
        if (from_a) scan_rises_a++;
        if (from_b) scan_rises_b++;
      end
      if (core_rst_n === 1'b0 && now - ((core_rise > reset_fell) ? core_rise : reset_fell) > reset_pause)
        reset_pause = now - ((core_rise > reset_fell) ? core_rise : reset_fell);
      if (clock_watch) begin
        if (!from_a && !from_b && !from_scan) fail($sformatf("clk_core_out rose at %0.3f ns on no source edge", now));
        if (core_fall >= 0 && now - core_fall < period_a / 2 - EDGE_TOLERANCE)
          fail($sformatf("clk_core_out low for only %0.3f ns", now - core_fall));
        slow = (from_a && from_b) ? core_slow : from_b;
        if (from_scan) scan_pulses_passed++;
        else if (slow != core_slow && reset_in_switch) begin
          reset_moves++;
          phase($sformatf("clk_core_out on %s in a core reset that interrupted a switch", slow ? "clk_b" : "clk_a"));
          core_slow = slow;
        end
        else if (slow != core_slow) begin
          real pause;
          pause = now - core_rise;
          if (slow != expect_slow)
            fail($sformatf("clk_core_out moved to %s without a request", slow ? "clk_b" : "clk_a"));
          switches++;
          if (pause > longest_pause) longest_pause = pause;
          $display("[%0.1f ns] %s: switch %0d to %s, clock paused %0.3f ns, %0.1f ns after the update",
                   now, test_name, switches, slow ? "clk_b" : "clk_a", pause, now - switch_asked);
          if (pause > SWITCH_LIMIT_CLK_B * PERIOD_B + 0.001)
            fail($sformatf("clock switch paused clk_core_out for %0.3f ns, more than six clk_b cycles", pause));
          core_slow = slow;
        end
        else if (core_slow != expect_slow && now - switch_asked > 100.0)
          fail("clock switch did not happen within 100 ns of the update");
      end
      core_rise = now;
    end
  end

  // Clock while a core reset settles the switch
  always @(posedge clk_core_out) core_edge_at = $realtime;
  always @(negedge clk_core_out) core_fall_at = $realtime;

  // From the settle time to the end of the reset, every clk_a rise must reach clk_core_out.
  initial begin
    forever begin
      realtime now;
      @(posedge clk_a);
      now = $realtime;
      if (settle_from < 0 || now < settle_from) continue;
      #0.001;
      if (core_edge_at != now)
        fail($sformatf("clk_core_out missed the clk_a rise at %0.3f ns, %0.3f ns after core_rst_n fell",
                       now, now - reset_fell));
      if (core_rst_n === 1'b1) begin
        settle_tail--;
        if (settle_tail == 0) settle_from = -1;
      end
    end
  end

  // Ring access

  task automatic ring_shift_bits(int count, ring_t bits_in, output ring_t bits_out);
    bits_out = '0;
    @(posedge clk_ring);
    #1;
    for (int i = 0; i < count; i++) begin
      if (ring_out !== ring_mirror[0])
        fail($sformatf("ring_out is %b at shift %0d, expected %b", ring_out, i, ring_mirror[0]));
      bits_out[i] = ring_out;
      ring_in = bits_in[i];
      ring_shift = 1;
      @(posedge clk_ring);
      #1;
      ring_mirror = {bits_in[i], ring_mirror[RING_BITS-1:1]};
    end
    ring_shift = 0;
    ring_in = 0;
    if (ring_out !== ring_mirror[0]) fail("ring_out does not show bit 0 after shifting");
  endtask

  // Apply the ring; the core takes it within a few core cycles of the synchronized request.
  task automatic ring_apply();
    realtime sampled_at;
    ring_pulse(sampled_at);
    repeat (9) @(posedge clk_ring);
    #1;
  endtask

  // Pulse the update, with a shift of a zero on the same edge if asked, and take the new settings as expected
  task automatic ring_pulse(output realtime sampled_at, input bit shift = 0);
    @(posedge clk_ring);
    #1;
    ring_update = 1;
    ring_shift = shift;
    @(posedge clk_ring);
    sampled_at = $realtime;
    #1;
    ring_update = 0;
    ring_shift = 0;
    if (shift) begin
      ring_mirror = {1'b0, ring_mirror[RING_BITS-1:1]};
      if (ring_out !== ring_mirror[0]) fail("ring_out does not show the shift taken with the update");
    end
    previous = applied;
    applied = new();
    applied.unpack(ring_mirror);
    unsettled_until = edge_count + 40;
    if (applied.slow != expect_slow) switch_asked = $realtime;
    expect_slow = applied.slow;
  endtask

  // Third core edge after the ring edge that sampled an update, called just after that ring edge
  function automatic longint load_edge_after(realtime sampled_at);
    return (edge_time > sampled_at) ? edge_count + 2 : edge_count + 3;
  endfunction

  // Move the ring edges half a core period away from the core edges when they meet, so that the load edge is known.
  task automatic ring_clear_of_core_edges();
    realtime offset;
    @(posedge clk_ring);
    #0.001;
    offset = $realtime - 0.001 - core_edge_at;
    if (offset < EDGE_TOLERANCE || offset > period_a - EDGE_TOLERANCE) begin
      phase("ring edges meet core edges, moving them by half a core period");
      ring_stretch = period_a / 2;
    end
    @(posedge clk_ring);
  endtask

  // Pulse the update while the core is in reset; the core must keep its defaults.
  task automatic ring_update_during_reset();
    @(posedge clk_ring);
    #1;
    ring_update = 1;
    @(posedge clk_ring);
    #1;
    ring_update = 0;
    if (core_rst_n !== 1'b0) fail("testbench pulsed the update outside the core reset");
    repeat (9) @(posedge clk_ring);
    #1;
  endtask

  task automatic ring_load(pcx_settings next);
    ring_t old_bits;
    ring_t expected = ring_mirror;
    phase("ring load");
    ring_shift_bits(RING_BITS, next.pack(), old_bits);
    if (old_bits !== expected) fail($sformatf("ring read back %h, expected %h", old_bits, expected));
    phase("ring read back as expected");
  endtask

  // Resets

  longint reset_asserted;

  task automatic core_reset_pulse(real low_ns);
    core_reset_assert();
    #(low_ns);
    core_reset_release();
  endtask

  task automatic core_reset_assert();
    @(sampled);
    core_reset_now();
  endtask

  // Assert the core reset between two core edges
  task automatic core_reset_now();
    phase("core reset asserted");
    reset_asserted = edge_count;
    reset_in_switch = (core_slow != expect_slow);
    core_rst_n = 0;
    reset_fell = $realtime;
    reset_pause = 0;
    settle_from = reset_fell + SETTLE_NS;
    settle_tail = 3;
    reset_from = reset_asserted + 2;
    reset_to = NEVER;
    first_transfer_after_reset = -1;
    discard_edge = reset_asserted + 2;
    if (expect_slow) switch_asked = $realtime;
    expect_slow = 0;
  endtask

  // The clock may pause between whole clk_a pulses until the settle time, and the clk_a check takes over from there.
  task automatic core_reset_release();
    longint released;
    @(sampled);
    released = edge_count;
    if (core_slow) fail("clk_core_out is not on clk_a as the core reset ends");
    phase($sformatf("clk_core_out paused at most %0.3f ns in %0.1f ns of reset", reset_pause, $realtime - reset_fell));
    reset_in_switch = 0;
    core_rst_n = 1;
    reset_to = released + 2;
    ready_rise_edge = released + 3;
    for (int c = 0; c < CHANNELS; c++) channels[c].restart(released + 2);
    phase("core reset released");
  endtask

  task automatic ring_reset_pulse(int low_cycles);
    pcx_settings defaults = new();
    phase("ring reset asserted");
    @(posedge clk_ring);
    #1;
    ring_rst_n = 0;
    repeat (low_cycles) @(posedge clk_ring);
    #1;
    ring_rst_n = 1;
    ring_mirror = defaults.pack();
    // Shift from the first ring cycle after the two-flop synchronizer releases.
    @(posedge clk_ring);
    phase("ring reset released");
  endtask

  task automatic start_block();
    phase("power-up reset");
    core_rst_n = 0;
    ring_rst_n = 0;
    #60;
    @(posedge clk_ring);
    #1;
    ring_rst_n = 1;
    @(sampled);
    monitoring = 1;
    core_rst_n = 1;
    reset_to = edge_count + 2;
    ready_rise_edge = edge_count + 3;
    for (int c = 0; c < CHANNELS; c++) channels[c].restart(edge_count + 2);
    cycles(4);
    core_rise = -1;
    core_fall = -1;
    clock_watch = 1;
    phase("out of reset");
  endtask

  task automatic wait_restart();
    while (edge_count < channels[0].all_free_from) cycles(1);
  endtask

  function automatic bit block_idle();
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() > 0 || presented[p] != null) return 0;
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c].pending.size() > 0) return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 4000);
    int waited = 0;
    traffic_mode = TRAFFIC_OFF;
    phy_drop_percent = 0;
    while (!block_idle()) begin
      cycles(1);
      waited++;
      if (waited > limit) fail("block did not drain");
    end
    cycles(8);
  endtask

  task automatic wait_launched(pcx_request list [$], int limit = 3000);
    int waited = 0;
    foreach (list[i]) begin
      while (list[i].launched < 0) begin
        cycles(1);
        waited++;
        if (waited > limit) fail("directed requests did not issue");
      end
    end
  endtask

  // Same-bank requests from one port on an idle channel issue exactly the busy time apart.
  task automatic bank_spacing_check(int port, int channel, int bank, int count, bit write, int busy);
    pcx_request list [$];
    int expected = effective_busy(busy);
    phase($sformatf("%0d %0s to channel %0d bank %0d, expecting %0d cycles apart",
                    count, write ? "writes" : "reads", channel, bank, expected));
    for (int i = 0; i < count; i++) begin
      pcx_request r = make_request(port, channel, bank, write, 15'(i * 97 + random_below(90)), random_next());
      list.push_back(r);
      push(port, r);
    end
    wait_launched(list);
    for (int i = 1; i < count; i++) begin
      longint gap = list[i].launched - list[i-1].launched;
      if (refresh_between(channel, list[i-1].launched, list[i].launched, bank)) continue;
      if (gap == expected + 1 && refresh_between(channel, list[i].launched - 3, list[i].launched)) continue;
      if (gap != expected)
        fail($sformatf("channel %0d bank %0d commands %0d cycles apart, expected %0d", channel, bank, gap, expected));
    end
  endtask

  // A request to the bank that a refresh has just taken issues exactly the refresh busy time after it.
  task automatic refresh_spacing_check(int port, int channel, int busy);
    pcx_request list [$];
    pcx_channel_model m = channels[channel];
    longint refreshed = last_refresh(channel);
    int bank;
    if (refreshed < 0 || !m.history_refresh[m.history_refresh.size() - 1])
      fail($sformatf("channel %0d launched a command after its refresh", channel));
    bank = m.history_bank[m.history_bank.size() - 1];
    phase($sformatf("read to channel %0d bank %0d after its refresh, expecting %0d cycles apart",
                    channel, bank, effective_busy(busy)));
    list.push_back(make_request(port, channel, bank, 0, random_next(), random_next()));
    push(port, list[0]);
    wait_launched(list);
    if (list[0].launched - refreshed != effective_busy(busy))
      fail($sformatf("channel %0d bank %0d read %0d cycles after its refresh, expected %0d",
                     channel, bank, list[0].launched - refreshed, effective_busy(busy)));
  endtask

  function automatic pcx_settings random_settings(int read_busy, int write_busy, int refresh_busy,
                                                  int interval, bit slow);
    pcx_settings s = new();
    for (int k = 0; k < 4; k++) begin
      s.channel_mask[k] = {random_next(), random_next()};
      s.bank_mask[k] = {random_next(), random_next()};
    end
    s.read_busy = read_busy;
    s.write_busy = write_busy;
    s.refresh_busy = refresh_busy;
    s.refresh_interval = interval;
    s.slow = slow;
    return s;
  endfunction

  task automatic random_traffic(int load);
    traffic_mode = TRAFFIC_RANDOM;
    load_percent = load;
  endtask

  // Tests

  // Measure the accepted rate of sustained traffic on distinct channels
  task automatic sustained_rate(int warm, int measured, output real rate);
    longint first_count;
    realtime first_time;
    traffic_mode = TRAFFIC_DISTINCT;
    cycles(warm);
    first_count = transfers;
    first_time = edge_time;
    cycles(measured);
    rate = real'(transfers - first_count) / (edge_time - first_time);
  endtask

  task automatic test_workload();
    real rate;
    wait_restart();
    phase("sustained traffic, eight requests a cycle on distinct channels, each channel's banks in turn");
    banks_in_turn = 1;
    sustained_rate(400, 3200, rate);
    $display("FIGURE accepted_grequests_per_s %0.3f", rate);
    phase($sformatf("%0d channel-cycles waited for the next bank in turn", turn_waits));
    if (rate < 8.0 / period_a - 0.0005)
      fail($sformatf("accepted %0.3f G requests/s, fewer than eight a cycle", rate));
    cycles(200);
    banks_in_turn = 0;
  endtask

  // Random banks at the default busy times fall short of eight a cycle at WINDOW 8.
  task automatic test_random_load();
    real rate;
    wait_restart();
    phase("sustained traffic on distinct channels, random banks");
    sustained_rate(400, 3200, rate);
    $display("FIGURE random_grequests_per_s %0.3f", rate);
    if (rate < RANDOM_RATE_FLOOR)
      fail($sformatf("accepted %0.3f G requests/s on random banks, below %0.2f", rate, RANDOM_RATE_FLOOR));
    cycles(200);
  endtask

  task automatic test_latency();
    pcx_request probe;
    pcx_request list [$];
    int latency = -1;
    int clean = 0;
    wait_restart();
    cycles(20);

    phase("one request into the idle block");
    for (int attempt = 0; attempt < 6 && latency < 0; attempt++) begin
      probe = make_request(0, 0, 5, 0, random_next(), random_next());
      push(0, probe);
      list.delete();
      list.push_back(probe);
      wait_launched(list, 400);
      if (!refresh_between(0, probe.accepted, probe.launched) &&
          !refresh_between(0, probe.accepted - 80, probe.accepted, 5))
        latency = int'(probe.launched - probe.accepted) + 1;
      else
        cycles(37);
    end
    if (latency < 0) fail("every idle request met a refresh");
    $display("FIGURE idle_latency_cycles %0d", latency);
    if (latency != IDLE_LATENCY) fail($sformatf("idle latency is %0d cycles, expected %0d", latency, IDLE_LATENCY));

    phase("every port to every channel, one idle request each");
    list.delete();
    for (int round = 0; round < CHANNELS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        pcx_request r = make_request(p, (p + round) % CHANNELS, round, random_below(2), random_next(), random_next());
        push(p, r);
        list.push_back(r);
      end
      cycles(12);
    end
    wait_launched(list);
    foreach (list[i]) begin
      pcx_request r = list[i];
      int value = int'(r.launched - r.accepted) + 1;
      if (refresh_between(r.channel, r.accepted, r.launched) ||
          refresh_between(r.channel, r.accepted - 80, r.accepted, r.bank))
        continue;
      clean++;
      if (value != IDLE_LATENCY)
        fail($sformatf("port %0d to channel %0d took %0d cycles in an idle block", r.port, r.channel, value));
    end
    phase($sformatf("%0d of %0d requests met a refresh-free idle channel and took %0d cycles",
                    clean, list.size(), IDLE_LATENCY));
    if (clean < list.size() / 2) fail("too few requests found an idle channel");
  endtask

  task automatic send_sequence(int port, int channel, int bank, string ops, int max_gap,
                               logic [14:0] row, logic [4:0] column);
    for (int i = 0; i < ops.len(); i++) begin
      int gap = (i == 0) ? 0 : random_below(max_gap + 1);
      push(port, make_request(port, channel, bank, ops.getc(i) == "W", row, column, gap));
    end
  endtask

  task automatic test_order();
    string sequences [8] = '{"WR", "RW", "WW", "RR", "WRW", "RWR", "WWR", "RRW"};
    int hits = 0;
    wait_restart();

    phase("same-line sequences on one port");
    for (int round = 0; round < 6; round++) begin
      foreach (sequences[k]) begin
        int port = random_below(PORTS);
        int channel = random_below(CHANNELS);
        int bank = random_below(BANKS);
        logic [14:0] row = random_next();
        logic [4:0] column = random_next();
        if (random_below(2) == 1) begin
          int other = (port + 1 + random_below(PORTS - 1)) % PORTS;
          push(other, make_request(other, channel, bank, 1, row ^ 15'h0001, column));
        end
        send_sequence(port, channel, bank, sequences[k], 2, row, column);
        cycles(random_below(6));
      end
    end
    drain();

    phase("write issuing on the edge that a read to its line is inserted");
    for (int variant = 0; variant < 6; variant++) begin
      int port = (variant * 3) % PORTS;
      int channel = (variant * 5 + 2) % CHANNELS;
      int bank = random_below(BANKS);
      logic [14:0] row = random_next();
      logic [4:0] column = random_next();
      pcx_request first = make_request(port, channel, bank, 1, row, column);
      pcx_request second = make_request(port, channel, bank, 0, row, column);
      pcx_request third = make_request(port, channel, bank, 1, row, column, variant % 3);
      push(port, first);
      push(port, second);
      push(port, third);
      drain();
      if (first.launched == first.accepted + LAUNCH_DELAY && second.accepted == first.accepted + 1) hits++;
    end
    phase($sformatf("%0d of 6 cases issued the write on the read's insert edge", hits));
    if (hits < 3) fail("the same-edge insert and issue case was not reached");

    // Grant order is read, write, read because each arrives at the arbiter alone.
    phase("read on port 1, write on port 0, read on port 1 to one line in consecutive cycles");
    hits = 0;
    for (int round = 0; round < 6; round++) begin
      int channel = (round * 7 + 1) % CHANNELS;
      int bank = random_below(BANKS);
      logic [14:0] row = random_next();
      logic [4:0] column = random_next();
      pcx_request first = make_request(1, channel, bank, 0, row, column);
      pcx_request second = make_request(0, channel, bank, 1, row, column, 1);
      pcx_request third = make_request(1, channel, bank, 0, row, column, 1);
      cycles(30);
      push(1, first);
      push(0, second);
      push(1, third);
      drain();
      if (second.accepted != first.accepted + 1 || third.accepted != first.accepted + 2)
        fail($sformatf("read, write and read transferred at edges %0d, %0d and %0d, not in consecutive cycles",
                       first.accepted, second.accepted, third.accepted));
      if (!(first.launched < second.launched && second.launched < third.launched))
        fail($sformatf("channel %0d issued read, write and read of one line at edges %0d, %0d and %0d, out of grant order",
                       channel, first.launched, second.launched, third.launched));
      if (refresh_between(channel, first.accepted - 70, third.launched, bank) ||
          refresh_between(channel, first.launched - 3, first.launched) ||
          refresh_between(channel, second.launched - 3, second.launched) ||
          refresh_between(channel, third.launched - 3, third.launched))
        continue;
      hits++;
      if (first.launched != first.accepted + LAUNCH_DELAY ||
          second.launched != first.launched + applied.read_busy ||
          third.launched != second.launched + applied.write_busy)
        fail($sformatf("channel %0d issued read, write and read at edges %0d, %0d and %0d for transfers at %0d, expected %0d, %0d and %0d",
                       channel, first.launched, second.launched, third.launched, first.accepted,
                       first.accepted + LAUNCH_DELAY, first.accepted + LAUNCH_DELAY + applied.read_busy,
                       first.accepted + LAUNCH_DELAY + applied.read_busy + applied.write_busy));
    end
    phase($sformatf("%0d of 6 read, write, read cases met no refresh and kept the busy times exactly", hits));
    if (hits < 2) fail("too few refresh-free read, write, read cases");

    // Bursts and pauses move the window between empty and full, so positions are reused in changing order
    // while older entries of the same bank still wait.
    phase("same-bank bursts from one port on every channel");
    for (int p = 0; p < PORTS; p++) begin
      int bank [2];
      int sent = 0;
      bank[0] = random_below(BANKS);
      bank[1] = random_below(BANKS);
      while (sent < 150) begin
        int burst = 1 + random_below(24);
        int pause = random_below(200);
        for (int k = 0; k < burst; k++) begin
          int half = sent % 2;
          push(p, make_request(p, p + 8 * half, bank[half], random_below(100) < 40,
                               random_next(), random_next(), (k == 0) ? pause : 0));
          sent++;
        end
      end
    end
    drain();

    phase("a request to a free bank passes an older one with an equal line hash");
    hits = 0;
    for (int round = 0; round < 6; round++) begin
      int port = random_below(PORTS);
      int channel = random_below(CHANNELS);
      int bank = random_below(BANKS);
      int other_bank = (bank + 1 + random_below(BANKS - 1)) % BANKS;
      logic [14:0] row = random_next();
      logic [4:0] column = random_next();
      pcx_request passing = make_request(port, channel, other_bank, 0, row, column);
      push(port, make_request(port, channel, bank, 1, row ^ 15'h0100, column));
      push(port, make_request(port, channel, bank, 1, row, column, 2));
      push(port, passing);
      drain();
      if (refresh_between(channel, passing.accepted, passing.launched)) continue;
      hits++;
      if (passing.launched != passing.accepted + LAUNCH_DELAY)
        fail($sformatf("read to free bank %0d took %0d cycles behind writes to bank %0d with the same line hash",
                       other_bank, passing.launched - passing.accepted + 1, bank));
    end
    if (hits < 3) fail("too few refresh-free cases of a request passing a busy bank");

    phase("same line from two ports");
    for (int round = 0; round < 16; round++) begin
      int first_port = random_below(PORTS);
      int second_port = (first_port + 1 + random_below(PORTS - 1)) % PORTS;
      int channel = random_below(CHANNELS);
      int bank = random_below(BANKS);
      logic [14:0] row = random_next();
      logic [4:0] column = random_next();
      push(first_port, make_request(first_port, channel, bank, round % 3 != 2, row, column));
      push(second_port, make_request(second_port, channel, bank, round % 2 == 0, row, column, round % 2));
      push(first_port, make_request(first_port, channel, bank, round % 4 == 1, row, column, 1));
      cycles(3);
    end
    drain();

    phase("different lines with equal line hash");
    for (int round = 0; round < 8; round++) begin
      int port = random_below(PORTS);
      int channel = random_below(CHANNELS);
      int bank = random_below(BANKS);
      logic [14:0] row = random_next();
      logic [4:0] column = random_next();
      logic [14:0] other_row;
      logic [4:0] other_column;
      bit found = 0;
      while (!found) begin
        other_row = random_next();
        for (int candidate = 0; candidate < 32; candidate++) begin
          if (line_hash(other_row, 5'(candidate)) == line_hash(row, column) && other_row != row) begin
            other_column = 5'(candidate);
            found = 1;
          end
        end
      end
      push(port, make_request(port, channel, bank, 1, row, column));
      push(port, make_request(port, channel, bank, 0, other_row, other_column));
      push(port, make_request(port, channel, bank, 1, other_row, other_column));
      push(port, make_request(port, channel, bank, 0, row, column));
      cycles(2);
    end
  endtask

  // Ports that all wait on one channel are granted in a fixed rotation.
  function automatic void rotation_check(pcx_request order [$], int waiting);
    int step = (order[1].port - order[0].port + PORTS) % PORTS;
    for (int i = 0; i + waiting <= order.size(); i++) begin
      bit [PORTS-1:0] seen = '0;
      for (int k = 0; k < waiting; k++) seen[order[i + k].port] = 1;
      if ($countones(seen) != waiting)
        fail($sformatf("grants %0d to %0d of channel %0d skipped a waiting port", i, i + waiting - 1, order[i].channel));
      if (i + waiting < order.size() && order[i + waiting].port != order[i].port) begin
        foreach (order[k]) $display("grant %0d port %0d bank %0d transfer %0d launch %0d", k, order[k].port, order[k].bank, order[k].accepted, order[k].launched);
        fail($sformatf("grant %0d of channel %0d broke the round-robin rotation", i + waiting, order[i].channel));
      end
      if (waiting == PORTS && i + 1 < order.size() && (order[i + 1].port - order[i].port + PORTS) % PORTS != step)
        fail($sformatf("grant %0d of channel %0d did not pass to the next port", i + 1, order[i].channel));
    end
    if (waiting == PORTS && step != 1 && step != PORTS - 1)
      fail($sformatf("grants of channel %0d step by %0d ports", order[0].channel, step));
  endfunction

  task automatic test_conflict();
    int contenders [3] = '{1, 4, 6};
    pcx_request burst [$];
    pcx_request order [$];
    longint first_count;
    int accepted;
    wait_restart();

    phase("bank conflicts fill channel 3, its window and its overflow");
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        int bank = (round < 6) ? 9 : random_below(9);
        pcx_request r = make_request(p, 3, bank, random_below(2), 15'(round * 8 + p), random_next());
        push(p, r);
        burst.push_back(r);
      end
    end
    traffic_mode = TRAFFIC_DISTINCT;
    wait_launched(burst, 4000);
    phase($sformatf("channel 3 held up to %0d requests", max_pending[3]));
    if (max_pending[3] < 40 || max_pending[3] > CREDITS + 2 * PORTS + 2)
      fail($sformatf("channel 3 held up to %0d requests, expected its 32 credits plus the full ingress buffers", max_pending[3]));

    // Check the round-robin grant order through the issue order of one bank
    foreach (burst[i]) begin
      int place = 0;
      if (burst[i].bank != 9) continue;
      while (place < order.size() && order[place].launched < burst[i].launched) place++;
      order.insert(place, burst[i]);
    end
    rotation_check(order, PORTS);

    phase("three ports contend for channel 11");
    traffic_mode = TRAFFIC_OFF;
    drain();
    burst.delete();
    order.delete();
    for (int round = 0; round < 12; round++) begin
      foreach (contenders[k]) begin
        pcx_request r = make_request(contenders[k], 11, 2, random_below(2), 15'(round * 8 + k), random_next());
        push(contenders[k], r);
        burst.push_back(r);
      end
    end
    wait_launched(burst, 4000);
    foreach (burst[i]) begin
      int place = 0;
      while (place < order.size() && order[place].launched < burst[i].launched) place++;
      order.insert(place, burst[i]);
    end
    rotation_check(order, 3);

    // Bursts start after a refresh has finished and end before the next is raised, so no bank is held and
    // issue order shows grant order on every channel.
    phase("every port contends for each channel in turn, between refreshes");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      bit checked = 0;
      for (int attempt = 0; attempt < 3 && !checked; attempt++) begin
        longint start;
        wait_after_refresh(channel);
        start = edge_count;
        burst.delete();
        order.delete();
        for (int round = 0; round < 2; round++) begin
          for (int p = 0; p < PORTS; p++) begin
            pcx_request r = make_request(p, channel, p + 8 * round, random_below(2), random_next(), random_next());
            push(p, r);
            burst.push_back(r);
          end
        end
        wait_launched(burst);
        if (refresh_between(channel, start - 64, edge_count)) continue;
        checked = 1;
        foreach (burst[i]) begin
          int place = 0;
          while (place < order.size() && order[place].launched < burst[i].launched) place++;
          order.insert(place, burst[i]);
        end
        rotation_check(order, PORTS);
      end
      if (!checked) fail($sformatf("channel %0d met a refresh in every contention burst", channel));
    end

    phase("sustained traffic after the backlog, each channel's banks in turn");
    banks_in_turn = 1;
    traffic_mode = TRAFFIC_DISTINCT;
    cycles(200);
    first_count = transfers;
    cycles(800);
    accepted = int'(transfers - first_count);
    phase($sformatf("accepted %0.2f requests a cycle after the conflict", accepted / 800.0));
    if (accepted != 800 * PORTS) fail($sformatf("accepted %0d requests in 800 cycles after the conflict", accepted));
    banks_in_turn = 0;
  endtask

  function automatic int hot_bank(int channel);
    return (channel * 5 + 3) % BANKS;
  endfunction

  // Refresh takes a busy bank as soon as its timer allows, and holds it for the refresh busy time.
  function automatic int busy_bank_refreshes(int channel, int bank, longint from_edge, longint to_edge,
                                             int read_busy, int refresh_busy);
    pcx_channel_model hot = channels[channel];
    int count = 0;
    for (int i = 1; i + 1 < hot.history_edge.size(); i++) begin
      int earlier = -1;
      int later = -1;
      if (!hot.history_refresh[i] || hot.history_bank[i] != bank) continue;
      if (hot.history_edge[i] < from_edge || hot.history_edge[i] > to_edge) continue;
      for (int k = i - 1; k >= 0 && earlier < 0; k--) if (hot.history_bank[k] == bank) earlier = k;
      for (int k = i + 1; k < hot.history_edge.size() && later < 0; k++) if (hot.history_bank[k] == bank) later = k;
      if (earlier < 0 || later < 0) continue;
      count++;
      if (hot.history_edge[i] - hot.history_edge[earlier] > read_busy + 2)
        fail($sformatf("refresh of busy bank %0d in channel %0d waited %0d cycles after the last read",
                       bank, channel, hot.history_edge[i] - hot.history_edge[earlier]));
      if (hot.history_edge[later] - hot.history_edge[i] != refresh_busy)
        fail($sformatf("read after refresh of busy bank %0d in channel %0d came %0d cycles later, expected %0d",
                       bank, channel, hot.history_edge[later] - hot.history_edge[i], refresh_busy));
    end
    return count;
  endfunction

  task automatic test_refresh();
    pcx_settings quick = new();
    pcx_request stream [$];
    longint from_edge;
    longint to_edge;
    string message;
    int count;
    int expected;
    int busy_count;
    int busy_total = 0;
    quick.read_busy = 6;
    quick.write_busy = 9;
    quick.refresh_busy = 23;
    quick.refresh_interval = 41;
    wait_restart();

    phase("default refresh interval under traffic");
    from_edge = edge_count + 20;
    random_traffic(40);
    ring_load(quick);
    drain();
    to_edge = edge_count;
    for (int c = 0; c < CHANNELS; c++) begin
      message = channels[c].check_refresh(130, from_edge, to_edge, 20 + 4, count);
      if (message != "") fail(message);
      expected = int'((to_edge - from_edge) / 130);
      if (count < expected - 2 || count > expected + 2)
        fail($sformatf("channel %0d gave %0d refreshes in %0d cycles", c, count, to_edge - from_edge));
    end
    phase($sformatf("%0d refreshes a channel at interval 130", count));

    ring_apply();
    phase("short refresh interval with one bank kept busy");
    from_edge = edge_count + 140;
    channel_exclude = 16'h0040;
    generate_port[7] = 0;
    for (int i = 0; i < 240; i++) begin
      pcx_request r = make_request(7, 6, 5, 0, 15'(i), random_next());
      stream.push_back(r);
      push(7, r);
    end
    random_traffic(60);
    wait_launched(stream, 3000);
    to_edge = edge_count;
    drain();
    channel_exclude = '0;
    generate_port[7] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      message = channels[c].check_refresh(41, from_edge, to_edge, 9 + 4, count);
      if (message != "") fail(message);
      expected = int'((to_edge - from_edge) / 41);
      if (count < expected - 2 || count > expected + 2)
        fail($sformatf("channel %0d gave %0d refreshes in %0d cycles", c, count, to_edge - from_edge));
    end
    phase($sformatf("%0d refreshes a channel at interval 41", count));

    count = busy_bank_refreshes(6, 5, stream[20].launched, stream[stream.size() - 20].launched,
                                quick.read_busy, quick.refresh_busy);
    phase($sformatf("%0d refreshes of the busy bank checked", count));
    if (count == 0) fail("no refresh reached the busy bank");

    // Each port feeds two channels, so every channel holds a full queue of reads to its own bank.
    phase("short refresh interval with a bank kept busy on every channel");
    stream.delete();
    for (int i = 0; i < 240; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        pcx_request r = make_request(c % PORTS, c, hot_bank(c), 0, 15'(i), random_next());
        stream.push_back(r);
        push(c % PORTS, r);
      end
    end
    from_edge = edge_count + 140;
    wait_launched(stream, 4000);
    to_edge = edge_count;
    drain();
    for (int c = 0; c < CHANNELS; c++) begin
      message = channels[c].check_refresh(41, from_edge, to_edge, 9 + 4, count);
      if (message != "") fail(message);
      expected = int'((to_edge - from_edge) / 41);
      if (count < expected - 2 || count > expected + 2)
        fail($sformatf("channel %0d gave %0d refreshes in %0d cycles", c, count, to_edge - from_edge));
      busy_count = busy_bank_refreshes(c, hot_bank(c), stream[20 * CHANNELS + c].launched,
                                       stream[stream.size() - 20 * CHANNELS + c].launched,
                                       quick.read_busy, quick.refresh_busy);
      if (busy_count == 0) fail($sformatf("no refresh reached busy bank %0d of channel %0d", hot_bank(c), c));
      busy_total += busy_count;
    end
    phase($sformatf("%0d refreshes a channel at interval 41, %0d refreshes of busy banks checked", count, busy_total));

    // Hold PHY ready low past two intervals, so every counter expires while its refresh waits.
    phase("PHY ready held low for 100 cycles on every channel");
    cycles(random_below(41));
    for (int c = 0; c < CHANNELS; c++) phy_hold[c] = 100;
    from_edge = edge_count;
    cycles(101);
    to_edge = edge_count;
    cycles(41 * 3);
    for (int c = 0; c < CHANNELS; c++) begin
      pcx_channel_model m = channels[c];
      longint late [$];
      foreach (m.history_edge[i])
        if (m.history_refresh[i] && m.history_edge[i] > to_edge) late.push_back(m.history_edge[i]);
      if (late.size() < 3) fail($sformatf("channel %0d gave %0d refreshes after PHY ready returned", c, late.size()));
      if (late[0] > to_edge + PHY_RESUME)
        fail($sformatf("channel %0d refresh waited until edge %0d after PHY ready returned at edge %0d",
                       c, late[0], to_edge));
      if (late[1] != late[0] + 1)
        fail($sformatf("channel %0d refresh held at expiry came %0d cycles after the late one, expected 1",
                       c, late[1] - late[0]));
      if (late[2] != late[1] + quick.refresh_interval)
        fail($sformatf("channel %0d refresh %0d cycles after the held one, expected the interval of %0d",
                       c, late[2] - late[1], quick.refresh_interval));
    end
    phase("every channel held its expired interval until the late refresh issued");
  endtask

  task automatic test_backpressure();
    pcx_request burst [$];
    int launched;
    wait_restart();

    phase("PHY ready drops under sustained traffic");
    traffic_mode = TRAFFIC_DISTINCT;
    phy_drop_percent = 3;
    cycles(1500);
    drain();

    phase("ready falls within a stream of back-to-back commands");
    for (int round = 0; round < 4; round++) begin
      int channel = 2 + round * 3;
      burst.delete();
      for (int p = 0; p < PORTS; p++) begin
        pcx_request r = make_request(p, channel, p + 8 * (round % 2), random_below(2), random_next(), random_next());
        burst.push_back(r);
        push(p, r);
      end
      launched = 0;
      while (launched < 2 + round % 2) begin
        cycles(1);
        launched = 0;
        foreach (burst[i]) if (burst[i].launched >= 0) launched++;
      end
      phy_hold[channel] = 6 + round * 4;
      wait_launched(burst);
      drain();
    end
    phase($sformatf("at most %0d commands followed a fall of PHY ready (limit %0d)", most_after_fall, PHY_SKID));
    if (most_after_fall < 2) fail("no command stream met a fall of PHY ready");
  endtask

  // A request to a channel from first to first + 2 under both mask settings, but not the same one
  function automatic pcx_request hash_probe(int port, pcx_settings old_masks, pcx_settings new_masks, int first);
    logic [63:0] word;
    int old_channel;
    int new_channel;
    pcx_request r;
    do begin
      word = random_word();
      old_channel = channel_of(old_masks, word[41:0]);
      new_channel = channel_of(new_masks, word[41:0]);
    end while (old_channel == new_channel || old_channel < first || old_channel > first + 2 ||
               new_channel < first || new_channel > first + 2);
    word[57:42] = serial[15:0];
    r = new(serial, port, word, 0);
    r.target = old_channel;
    serial++;
    return r;
  endfunction

  // Pulse an update of masks and read busy time while requests transfer at every core edge and channels 0 to 3
  // issue back-to-back reads to one bank each. A request transferred at the load edge keeps the old masks, and
  // a read picked at the load edge waits the old busy time.
  task automatic load_edge_check(pcx_settings new_settings);
    pcx_settings old_settings = applied;
    pcx_request streams [4][$];
    pcx_request probes [$];
    realtime sampled_at;
    longint load;
    int transfers_at_load = 0;
    int transfers_after_load = 0;
    int picks_at_load = 0;
    int picks_after_load = 0;
    ring_clear_of_core_edges();

    // Queue reads to one bank on each of channels 0 to 3, a cycle apart, so the picks fall on both edge parities
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 28; i++) begin
        pcx_request r = make_request(p, p, 4 * p + 1, 0, random_next(), random_next(), (i == 0) ? p : 0);
        streams[p].push_back(r);
        push(p, r);
      end
    end
    foreach (streams[p]) begin
      while (streams[p][27].accepted < 0) cycles(1);
    end

    // Give ports 4 to 7 a request for every cycle, each port to three channels of its own
    for (int p = 4; p < PORTS; p++) begin
      for (int i = 0; i < 48; i++) begin
        pcx_request r = hash_probe(p, old_settings, new_settings, 4 + 3 * (p - 4));
        probes.push_back(r);
        push(p, r);
      end
    end

    ring_pulse(sampled_at);
    load = load_edge_after(sampled_at);
    known_load_edge = load;
    phase($sformatf("update sampled at %0.3f ns, loaded at core edge %0d", sampled_at, load));
    wait_launched(probes);
    foreach (streams[p]) wait_launched(streams[p]);
    known_load_edge = -1;

    // Count the transfers at the load edge and the next, whose hash the channel models have checked
    foreach (probes[i]) begin
      if (probes[i].accepted == load) transfers_at_load++;
      if (probes[i].accepted == load + 1) transfers_after_load++;
    end
    phase($sformatf("%0d requests transferred at the load edge took the old masks, %0d at the next edge the new",
                    transfers_at_load, transfers_after_load));
    if (transfers_at_load == 0 || transfers_after_load == 0)
      fail("no request transferred at the load edge or the edge after it");

    // Check the gap after each read against the busy time in force at its pick
    foreach (streams[p]) begin
      for (int i = 1; i < streams[p].size(); i++) begin
        pcx_request earlier = streams[p][i - 1];
        pcx_request later = streams[p][i];
        longint pick = earlier.launched - PICK_TO_LAUNCH;
        int busy = effective_busy((pick <= load) ? old_settings.read_busy : new_settings.read_busy);
        if (later.accepted + LAUNCH_DELAY > earlier.launched + busy) continue;
        if (pick == load) picks_at_load++;
        if (pick == load + 1) picks_after_load++;
        if (later.launched - earlier.launched != busy)
          fail($sformatf("channel %0d read picked at edge %0d, load edge %0d, was followed %0d cycles later, expected %0d",
                         p, pick, load, later.launched - earlier.launched, busy));
      end
    end
    phase($sformatf("%0d reads picked at the load edge waited %0d cycles, %0d picked at the next edge waited %0d",
                    picks_at_load, effective_busy(old_settings.read_busy), picks_after_load,
                    effective_busy(new_settings.read_busy)));
    if (picks_at_load == 0 || picks_after_load == 0) fail("no read was picked at the load edge or the edge after it");
    drain();
  endtask

  task automatic test_ring();
    pcx_settings first = random_settings(11, 27, 50, 300, 0);
    pcx_settings second = random_settings(0, 1, 5, 0, 0);
    pcx_settings between = random_settings(9, 1, 5, 0, 0);
    pcx_settings third = random_settings(229, 242, 200, 3600, 0);
    longint update_edge;
    longint applied_edge;
    wait_restart();

    phase("load masks and timings, reading back the defaults");
    random_traffic(50);
    ring_load(first);
    drain();
    ring_apply();

    phase("traffic on the new mapping and timings");
    random_traffic(50);
    cycles(800);
    drain();
    bank_spacing_check(1, 9, 4, 6, 1, first.write_busy);
    bank_spacing_check(2, 12, 0, 6, 0, first.read_busy);

    phase("load again, reading back the first settings");
    random_traffic(50);
    ring_load(second);
    drain();
    ring_apply();
    applied_edge = edge_count;

    phase("busy times below two and refresh stopped");
    random_traffic(50);
    cycles(600);
    drain();
    bank_spacing_check(3, 5, 7, 6, 1, second.write_busy);
    bank_spacing_check(4, 14, 2, 6, 0, second.read_busy);
    for (int c = 0; c < CHANNELS; c++) begin
      if (refresh_between(c, applied_edge + 100, edge_count))
        fail($sformatf("channel %0d refreshed with the interval at zero", c));
    end

    phase("load new masks and read busy time, reading back the second settings");
    random_traffic(50);
    ring_load(between);
    drain();
    load_edge_check(between);

    phase("load again, reading back the settings with the new masks");
    random_traffic(50);
    ring_load(third);
    drain();
    update_edge = edge_count;
    ring_apply();
    applied_edge = edge_count;

    phase("busy times above 223 after the refresh that the interval's change from zero raises");
    for (int c = 0; c < CHANNELS; c++) begin
      if (!refresh_between(c, update_edge, applied_edge))
        fail($sformatf("channel %0d gave no refresh when the interval left zero", c));
    end
    fork
      bank_spacing_check(5, 3, 9, 5, 0, third.read_busy);
      bank_spacing_check(6, 10, 13, 5, 1, third.write_busy);
      refresh_spacing_check(7, 0, third.refresh_busy);
    join

    // Wait for the second refresh, so that every bit of the long interval is seen.
    phase($sformatf("refresh interval of %0d cycles", third.refresh_interval));
    while (edge_count < applied_edge + third.refresh_interval + 40) cycles(1);
    for (int c = 0; c < CHANNELS; c++) begin
      pcx_channel_model m = channels[c];
      longint seen [$];
      foreach (m.history_edge[i])
        if (m.history_refresh[i] && m.history_edge[i] >= update_edge) seen.push_back(m.history_edge[i]);
      if (seen.size() != 2)
        fail($sformatf("channel %0d gave %0d refreshes in %0d cycles at interval %0d",
                       c, seen.size(), edge_count - update_edge, third.refresh_interval));
      if (seen[1] - seen[0] != third.refresh_interval)
        fail($sformatf("channel %0d refreshes %0d cycles apart, expected %0d",
                       c, seen[1] - seen[0], third.refresh_interval));
    end
  endtask

  task automatic test_ring_reset();
    pcx_settings slow_settings = random_settings(24, 28, 40, 90, 1);
    pcx_settings fast_settings = random_settings(40, 48, 64, 400, 0);
    pcx_settings defaults = new();
    realtime sampled_at;
    wait_restart();

    phase("load settings that select clk_b");
    random_traffic(50);
    ring_load(slow_settings);
    drain();
    ring_apply();
    cycles(20);
    if (!core_slow) fail("core clock did not move to clk_b");

    phase("ring reset in mid-traffic");
    channel_exclude = 16'h2000;
    random_traffic(60);
    cycles(200);
    ring_reset_pulse(5);
    fork
      ring_load(fast_settings);
      begin
        cycles(100);
        bank_spacing_check(5, 13, 3, 6, 0, slow_settings.read_busy);
        bank_spacing_check(6, 13, 11, 6, 1, slow_settings.write_busy);
      end
    join
    if (!core_slow) fail("ring reset moved the core clock");
    drain();
    channel_exclude = '0;

    phase("apply the settings loaded after the ring reset");
    ring_apply();
    cycles(20);
    if (core_slow) fail("core clock did not return to clk_a");
    random_traffic(50);
    cycles(400);

    // Every timing field has two zero low bits, so a zero shifted in on the update edge halves each of them, here
    // and again in the ring reset below.
    phase("shift on the ring edge that samples the update");
    drain();
    ring_pulse(sampled_at, 1);
    repeat (9) @(posedge clk_ring);
    bank_spacing_check(2, 9, 6, 6, 0, applied.read_busy);

    phase("update and shift sampled at the second ring edge that sees ring_rst_n low");
    @(posedge clk_ring);
    #1;
    ring_rst_n = 0;
    ring_pulse(sampled_at, 1);
    repeat (9) @(posedge clk_ring);
    #1;

    phase("update and shifts of ones later in the ring reset");
    ring_in = 1;
    ring_shift = 1;
    ring_update = 1;
    @(posedge clk_ring);
    #1;
    ring_update = 0;
    repeat (3) @(posedge clk_ring);
    #1;
    ring_shift = 0;
    ring_in = 0;
    repeat (9) @(posedge clk_ring);
    #1;
    ring_rst_n = 1;
    ring_mirror = defaults.pack();
    @(posedge clk_ring);
    phase("ring reset released");
    bank_spacing_check(3, 12, 2, 6, 0, applied.read_busy);

    phase("reload, reading back the defaults");
    ring_load(fast_settings);
    ring_apply();
  endtask

  task automatic test_switch();
    pcx_settings cleared = new();
    ring_t unused;
    for (int k = 0; k < 4; k++) begin
      cleared.channel_mask[k] = '0;
      cleared.bank_mask[k] = '0;
    end
    cleared.read_busy = 0;
    cleared.write_busy = 0;
    cleared.refresh_busy = 0;
    cleared.refresh_interval = 0;
    wait_restart();

    // Each switch then shifts in one select bit; the zero fields keep the mapping fixed.
    phase("clear the ring under traffic");
    random_traffic(50);
    ring_load(cleared);
    drain();
    ring_apply();

    traffic_mode = TRAFFIC_DISTINCT;
    for (int n = 1; n <= 6; n++) begin
      int earlier = switches;
      int waited = 0;
      cycles(150 + random_below(250));
      phase((n % 2 == 1) ? "switch to clk_b under traffic" : "switch to clk_a under traffic");
      ring_shift_bits(1, ring_t'(n % 2), unused);
      ring_apply();
      while (switches == earlier) begin
        cycles(1);
        waited++;
        if (waited > 200) fail("clock switch did not happen");
      end
    end
    cycles(200);
    phase($sformatf("longest pause of clk_core_out %0.3f ns (limit %0.3f ns)", longest_pause,
                    SWITCH_LIMIT_CLK_B * PERIOD_B));
    drain();

    // Each port saturates one channel on one bank, half the requests to one line. Refills then land in the
    // position that just issued, and every pick chooses among many entries that became eligible together.
    for (int half = 0; half < 2; half++) begin
      phase($sformatf("channels %0d to %0d saturated on one bank each", half * 8, half * 8 + 7));
      for (int c = 0; c < CHANNELS; c++) begin
        pool_row[c] = random_next();
        pool_column[c] = random_next();
        pool_bank[c] = random_next();
      end
      port_channel_base = half * 8;
      write_percent = 70;
      same_line_mode = 1;
      random_traffic(100);
      cycles(750);
      drain();
    end
    same_line_mode = 0;
    port_channel_base = -1;

    // A core reset may fall inside a switch. Each reset here falls between the
    // first clk_b edge after the core edge that loads the select of clk_b and
    // the next clk_a edge, where only clk_b can have seen the new select, or
    // one core edge later when that gap does not exist. The core loads at the
    // third or fourth core edge after the ring edge that samples the update.
    phase("core resets inside switches to clk_b");
    ring_shift_bits(1, ring_t'(1), unused);
    for (int n = 0; n < 6; n++) begin
      random_traffic(50);
      cycles(40 + random_below(80));
      reset_after_select_load();
      wait_restart();
    end
    phase($sformatf("%0d moves of clk_core_out inside those resets", reset_moves));

    // Each rise of scan_mode comes later in the switch, from just after the load edge to 6.2 ns after it, which
    // is before clk_b can take over.
    phase("scan_mode rises inside switches to clk_b, with clk_scan held low");
    scan_clock_held = 1;
    for (int n = 0; n < 4; n++) begin
      random_traffic(50);
      cycles(40 + random_below(80));
      scan_inside_switch(0.2 + 1.6 * n + 0.001 * random_below(1200));
      wait_restart();
    end
    scan_clock_held = 0;
  endtask

  // Raise scan_mode some time after the core edge that loads a select of clk_b, then leave test mode
  task automatic scan_inside_switch(real offset);
    pcx_settings defaults = new();
    ring_t unused;
    realtime sampled_at;
    realtime raised;
    longint load;

    // Shift in a one to select clk_b; the masks are all zero here, so the hash stays the identity
    ring_shift_bits(1, ring_t'(1), unused);
    ring_pulse(sampled_at);
    load = load_edge_after(sampled_at);
    while (edge_count < load) @(sampled);
    #(edge_time + offset - $realtime);
    if (core_slow) fail("scan_mode was to rise inside the switch, but clk_b had already taken over");
    scan_rises_a = 0;
    scan_rises_b = 0;
    scan_watch = 1;
    scan_mode = 1;
    raised = $realtime;
    phase($sformatf("scan_mode raised %0.3f ns after load edge %0d", offset, load));

    // Count what passes the functional gates while clk_scan stays low
    #60;
    scan_watch = 0;
    phase($sformatf("clk_core_out gave %0d clk_a and %0d clk_b rises after scan_mode rose, the last %0.3f ns after it",
                    scan_rises_a, scan_rises_b, core_edge_at - raised));
    if (scan_rises_a > 2 || scan_rises_b > 2)
      fail($sformatf("functional gates passed %0d clk_a and %0d clk_b edges after scan_mode rose",
                     scan_rises_a, scan_rises_b));

    // Let clk_scan pulse and check each pulse at clk_core_out
    scan_rises_a = 0;
    scan_rises_b = 0;
    scan_pulses_passed = 0;
    scan_watch = 1;
    scan_clock_held = 0;
    for (int k = 0; k < SCAN_PULSES; k++) begin
      realtime scan_edge;
      @(posedge clk_scan);
      scan_edge = $realtime;
      #0.001;
      if (core_edge_at != scan_edge)
        fail($sformatf("clk_core_out missed the clk_scan rise at %0.3f ns in test mode", scan_edge));
      @(negedge clk_scan);
      scan_edge = $realtime;
      #0.001;
      if (core_fall_at != scan_edge || clk_core_out !== 1'b0)
        fail($sformatf("clk_core_out did not fall with clk_scan at %0.3f ns in test mode", scan_edge));
    end

    // Hold clk_scan low again, 5 ns before its next rise
    scan_clock_held = 1;
    #(PERIOD_SCAN);
    phase($sformatf("clk_core_out passed %0d of %0d clk_scan pulses whole", scan_pulses_passed, SCAN_PULSES));

    // Leave test mode with both resets asserted
    // The clock returns from a stop rather than from a switch, so its source may move without being timed.
    ring_rst_n = 0;
    core_reset_now();
    reset_in_switch = 1;
    #5;
    scan_mode = 0;
    scan_watch = 0;
    if (scan_rises_a > 0 || scan_rises_b > 0)
      fail($sformatf("clk_core_out gave %0d clk_a and %0d clk_b rises after clk_scan started in test mode",
                     scan_rises_a, scan_rises_b));

    // Settle the switch in 16 clk_b cycles of core reset outside scan mode, then release as at power-up
    settle_from = $realtime + SETTLE_NS;
    #35;
    @(posedge clk_ring);
    #1;
    ring_rst_n = 1;
    ring_mirror = defaults.pack();
    core_reset_release();
    @(posedge clk_ring);
  endtask

  // Pulse the update, then the core reset just after the select may have loaded
  task automatic reset_after_select_load();
    realtime sampled_at;
    longint load_edge;
    realtime next_b;
    realtime gap;
    real hold;
    ring_pulse(sampled_at);

    // Find the third core edge after the sampling ring edge
    load_edge = edge_count + 3;
    if (edge_time > sampled_at) load_edge--;
    while (edge_count < load_edge) @(sampled);

    // Take the next core edge when no clk_b edge comes before the next clk_a edge
    next_b = (rise_b > edge_time) ? rise_b : rise_b + PERIOD_B;
    gap = next_b - edge_time;
    if (gap > period_a - 0.05) begin
      @(sampled);
      next_b = (rise_b > edge_time) ? rise_b : rise_b + PERIOD_B;
      gap = next_b - edge_time;
    end
    #(edge_time + gap + (period_a - gap) / 2 - $realtime);
    core_reset_now();
    phase($sformatf("core reset %0.3f ns after core edge %0d, %0.3f ns after the clk_b edge",
                    $realtime - edge_time, edge_count, $realtime - next_b));

    // Hold the reset well past its minimum, because the clock can pause while it returns to clk_a
    hold = 40.0 + 0.001 * random_below(8000);
    #(hold);
    core_reset_release();
    repeat (9) @(posedge clk_ring);
  endtask

  task automatic test_core_reset();
    pcx_settings programmed = random_settings(24, 28, 40, 90, 0);
    pcx_settings defaults = new();
    ring_t unused;
    wait_restart();

    // One bit shifted into the default ring moves only the timing fields and the select, so the hash stays the identity.
    phase("round trip to clk_b and back under traffic");
    random_traffic(50);
    for (int select = 1; select >= 0; select--) begin
      int waited = 0;
      ring_shift_bits(1, ring_t'(select), unused);
      ring_apply();
      while (core_slow != expect_slow) begin
        cycles(1);
        waited++;
        if (waited > 200) fail("clock switch did not happen");
      end
    end

    phase("core reset on clk_a after the round trip");
    random_traffic(70);
    cycles(200);
    core_reset_pulse(40.0);
    cycles(30);
    if (first_transfer_after_reset != ready_rise_edge + 1)
      fail($sformatf("first transfer after the core reset at edge %0d, expected %0d",
                     first_transfer_after_reset, ready_rise_edge + 1));
    drain();
    wait_restart();

    phase("program settings");
    random_traffic(50);
    ring_load(programmed);
    drain();
    ring_apply();

    phase("core reset in mid-traffic");
    random_traffic(70);
    cycles(300);
    core_reset_pulse(40.0);
    cycles(30);
    if (first_transfer_after_reset != ready_rise_edge + 1)
      fail($sformatf("first transfer after the core reset at edge %0d, expected %0d",
                     first_transfer_after_reset, ready_rise_edge + 1));
    cycles(470);
    drain();

    phase("default timings after the core reset");
    bank_spacing_check(0, 4, 6, 6, 0, defaults.read_busy);
    bank_spacing_check(1, 10, 1, 6, 1, defaults.write_busy);

    phase("apply the ring again, which kept its contents");
    ring_apply();
    random_traffic(50);
    cycles(300);
    drain();
    bank_spacing_check(2, 7, 12, 6, 0, programmed.read_busy);

    phase("ring update during a core reset");
    fork
      core_reset_pulse(60.0);
      begin
        #5;
        ring_update_during_reset();
      end
    join
    cycles(300);
    bank_spacing_check(3, 2, 9, 4, 0, defaults.read_busy);
    ring_apply();
    bank_spacing_check(4, 2, 10, 4, 0, programmed.read_busy);

    // Release the core reset while the update request is still crossing, before its acknowledge returns.
    phase("ring update still in flight as the core reset ends");
    core_reset_assert();
    #40;
    @(posedge clk_ring);
    #1;
    ring_update = 1;
    @(posedge clk_ring);
    #1;
    ring_update = 0;
    #3;
    core_reset_release();
    repeat (9) @(posedge clk_ring);
    cycles(300);
    bank_spacing_check(5, 6, 3, 4, 0, defaults.read_busy);
  endtask

  task automatic test_random();
    wait_restart();
    for (int round = 1; round <= 2; round++) begin
      for (int slot = 0; slot < 16; slot++) begin
        pool_row[slot] = random_next();
        pool_column[slot] = random_next();
        pool_bank[slot] = random_next();
      end
      pool_percent = 20 + random_below(30);
      hot_channels = 16'(1 << random_below(16)) | 16'(1 << random_below(16)) | 16'(1 << random_below(16));
      hot_percent = 40;
      write_percent = 20 + random_below(50);
      gap_percent = 20;
      phy_drop_percent = 1;
      phase($sformatf("random traffic round %0d, %0d%% writes, hot channels %04h", round, write_percent, hot_channels));
      random_traffic(60 + random_below(40));
      cycles(2500);
      drain();
    end
  endtask

  // Run selection
  initial begin
    real limit_ns;
    #0.01;
    limit_ns = 80000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog expired after %0.0f ns", limit_ns));
      end
    join_none
    start_block();
    case (test_name)
      "workload": test_workload();
      "random_load": test_random_load();
      "latency": test_latency();
      "order": test_order();
      "conflict": test_conflict();
      "refresh": test_refresh();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "switch": test_switch();
      "core_reset": test_core_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    for (int c = 0; c < CHANNELS; c++) begin
      string message;
      message = channels[c].settle(NEVER);
      if (message != "") fail(message);
    end
    $display("[%0.1f ns] %s: %0d requests, %0d commands, %0d core edges, %0d clock switches",
             $realtime, test_name, transfers, commands, edge_count, switches);
    pass();
  end

endmodule

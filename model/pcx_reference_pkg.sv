// Adour-PCX reference model

package pcx_reference_pkg;

  localparam int PORTS = 8;
  localparam int CHANNELS = 16;
  localparam int BANKS = 16;
  localparam int MASK_BITS = 34;
  localparam int RING_BITS = 309;
  localparam int CREDITS = 32;
  localparam int LAUNCH_DELAY = 6;
  localparam int IDLE_LATENCY = 7;
  localparam int PHY_SKID = 4;
  localparam int PHY_RESUME = 4;
  localparam int GRANT_WAIT = 8;
  localparam int MIN_BUSY = 2;
  localparam int RESTART_BUSY = 255;
  localparam int RESTART_QUIET = 250;
  localparam int SWITCH_LIMIT_CLK_B = 6;

  // Ring fields
  localparam int RING_CHANNEL_MASK = 0;
  localparam int RING_BANK_MASK = 136;
  localparam int RING_READ_BUSY = 272;
  localparam int RING_WRITE_BUSY = 280;
  localparam int RING_REFRESH_BUSY = 288;
  localparam int RING_REFRESH_INTERVAL = 296;
  localparam int RING_CLOCK_SELECT = 308;

  typedef logic [MASK_BITS-1:0] mask_t;
  typedef logic [RING_BITS-1:0] ring_t;
  typedef logic [45:0] entry_t;
  typedef logic [47:0] command_t;

  class pcx_settings;
    mask_t channel_mask [4];
    mask_t bank_mask [4];
    int read_busy;
    int write_busy;
    int refresh_busy;
    int refresh_interval;
    bit slow;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      for (int k = 0; k < 4; k++) begin
        channel_mask[k] = '0;
        bank_mask[k] = '0;
      end
      read_busy = 16;
      write_busy = 20;
      refresh_busy = 64;
      refresh_interval = 130;
      slow = 0;
    endfunction

    function ring_t pack();
      ring_t bits = '0;
      for (int k = 0; k < 4; k++) begin
        bits[RING_CHANNEL_MASK + MASK_BITS*k +: MASK_BITS] = channel_mask[k];
        bits[RING_BANK_MASK + MASK_BITS*k +: MASK_BITS] = bank_mask[k];
      end
      bits[RING_READ_BUSY +: 8] = read_busy[7:0];
      bits[RING_WRITE_BUSY +: 8] = write_busy[7:0];
      bits[RING_REFRESH_BUSY +: 8] = refresh_busy[7:0];
      bits[RING_REFRESH_INTERVAL +: 12] = refresh_interval[11:0];
      bits[RING_CLOCK_SELECT] = slow;
      return bits;
    endfunction

    function void unpack(ring_t bits);
      for (int k = 0; k < 4; k++) begin
        channel_mask[k] = bits[RING_CHANNEL_MASK + MASK_BITS*k +: MASK_BITS];
        bank_mask[k] = bits[RING_BANK_MASK + MASK_BITS*k +: MASK_BITS];
      end
      read_busy = int'(bits[RING_READ_BUSY +: 8]);
      write_busy = int'(bits[RING_WRITE_BUSY +: 8]);
      refresh_busy = int'(bits[RING_REFRESH_BUSY +: 8]);
      refresh_interval = int'(bits[RING_REFRESH_INTERVAL +: 12]);
      slow = bits[RING_CLOCK_SELECT];
    endfunction

    function pcx_settings copy();
      pcx_settings other = new();
      other.unpack(pack());
      return other;
    endfunction

    function bit same_mapping(pcx_settings other);
      for (int k = 0; k < 4; k++) begin
        if (channel_mask[k] != other.channel_mask[k]) return 0;
        if (bank_mask[k] != other.bank_mask[k]) return 0;
      end
      return 1;
    endfunction
  endclass

  function automatic int effective_busy(int value);
    return (value < MIN_BUSY) ? MIN_BUSY : value;
  endfunction

  // Address mapping

  function automatic logic [3:0] channel_of(pcx_settings s, logic [41:0] address);
    logic [33:0] hashed = address[41:8];
    logic [3:0] channel;
    for (int k = 0; k < 4; k++) begin
      channel[k] = address[k] ^ (^(hashed & s.channel_mask[k]));
    end
    return channel;
  endfunction

  function automatic logic [3:0] bank_of(pcx_settings s, logic [41:0] address);
    logic [33:0] hashed = address[41:8];
    logic [3:0] bank;
    for (int k = 0; k < 4; k++) begin
      bank[k] = address[4+k] ^ (^(hashed & s.bank_mask[k]));
    end
    return bank;
  endfunction

  function automatic logic [41:0] address_for(pcx_settings s, logic [3:0] channel, logic [3:0] bank,
                                               logic [14:0] row, logic [4:0] column, logic [13:0] upper);
    logic [41:0] address;
    logic [33:0] hashed;
    address = {upper, row, column, 8'h00};
    hashed = address[41:8];
    for (int k = 0; k < 4; k++) begin
      address[k] = channel[k] ^ (^(hashed & s.channel_mask[k]));
      address[4+k] = bank[k] ^ (^(hashed & s.bank_mask[k]));
    end
    return address;
  endfunction

  function automatic logic [7:0] line_hash(logic [14:0] row, logic [4:0] column);
    return {row[2:0], column} ^ row[10:3] ^ {4'b0000, row[14:11]};
  endfunction

  function automatic string kind(bit write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  // Data words

  function automatic entry_t entry_of(pcx_settings s, logic [63:0] word);
    logic [41:0] address = word[41:0];
    return {word[63:62], word[61:58], word[57:42], bank_of(s, address), address[12:8], address[27:13]};
  endfunction

  function automatic command_t request_command(entry_t entry);
    return {entry, 1'b0, 1'b1};
  endfunction

  function automatic command_t refresh_command(logic [3:0] bank);
    command_t command = '0;
    command[0] = 1'b1;
    command[1] = 1'b1;
    command[25:22] = bank;
    return command;
  endfunction

  class pcx_request;
    int unsigned serial;
    int port;
    int target;
    logic [63:0] word;
    int gap;
    bit clear_path;
    longint accepted;
    longint launched;
    logic [3:0] channel;
    logic [3:0] bank;
    logic [14:0] row;
    logic [4:0] column;
    bit write;
    command_t command;

    function new(int unsigned serial, int port, logic [63:0] word, int gap);
      this.serial = serial;
      this.port = port;
      this.word = word;
      this.gap = gap;
      target = -1;
      accepted = -1;
      launched = -1;
    endfunction

    // Fix the expected outcome with the settings applied at the transfer edge.
    function void map(pcx_settings s, longint now);
      entry_t entry = entry_of(s, word);
      accepted = now;
      channel = channel_of(s, word[41:0]);
      bank = entry[23:20];
      row = entry[14:0];
      column = entry[19:15];
      write = word[58];
      command = request_command(entry);
    endfunction

    function bit same_line(pcx_request other);
      return channel == other.channel && bank == other.bank && row == other.row && column == other.column;
    endfunction

    function logic [15:0] tag();
      return word[57:42];
    endfunction
  endclass

  // One pseudo-channel: outstanding requests, bank timing, refresh sequence

  class pcx_channel_model;
    int index;
    pcx_request pending [$];
    longint last_launch [BANKS];
    int busy_low [BANKS];
    int busy_high [BANKS];
    bit timing_known [BANKS];
    longint quiet_until;
    longint all_free_from;
    int next_refresh_bank;
    int issued;
    int refreshes;

    // Every command since the last restart, for the refresh analysis
    longint history_edge [$];
    int history_bank [$];
    bit history_refresh [$];

    // Transfer edges of recent requests, which can delay each other at the arbiter
    longint recent [$];

    // A request that passed an older one of its port whose bank looked free
    longint suspect_edge [$];
    int suspect_bank [$];
    string suspect_text [$];

    function new(int index);
      this.index = index;
      restart(0);
    endfunction

    function void discard();
      pending.delete();
      suspect_edge.delete();
      suspect_bank.delete();
      suspect_text.delete();
    endfunction

    // Restart after a core reset that ended at reset_end.
    function void restart(longint reset_end);
      discard();
      recent.delete();
      quiet_until = reset_end + RESTART_QUIET;
      all_free_from = reset_end + RESTART_BUSY + 8;
      for (int b = 0; b < BANKS; b++) begin
        timing_known[b] = 0;
        last_launch[b] = reset_end;
        busy_low[b] = RESTART_QUIET;
        busy_high[b] = RESTART_BUSY + 8;
      end
      next_refresh_bank = 0;
      history_edge.delete();
      history_bank.delete();
      history_refresh.delete();
    endfunction

    // A request from a port with nothing outstanding, into a channel with a part-empty window, has a clear path.
    function void accept(pcx_request r, bit port_idle);
      r.clear_path = port_idle && pending.size() < 7;
      pending.push_back(r);
      recent.push_back(r.accepted);
      if (recent.size() > 64) void'(recent.pop_front());
    endfunction

    // Earliest pick edge by which a request with a clear path is surely in the window, or -1
    function longint pick_from(pcx_request r);
      int rivals = -1;
      if (!r.clear_path) return -1;
      foreach (recent[i]) begin
        if (recent[i] >= r.accepted - 8 && recent[i] <= r.accepted + 8) rivals++;
      end
      if (rivals > 3) return -1;
      return r.accepted + 4 + rivals;
    endfunction

    // One port keeps its order. A request with a clear path is granted within GRANT_WAIT edges, because the
    // round-robin lets each other port go at most once, so it is older than any later transfer beyond that.
    function bit granted_before(pcx_request older, pcx_request later);
      if (older.port == later.port) return 1;
      return older.clear_path && later.accepted > older.accepted + GRANT_WAIT;
    endfunction

    // Nothing was launched at now; no request may then have been waiting in the window on a free bank.
    function void idle(longint now);
      foreach (pending[i]) begin
        pcx_request r = pending[i];
        longint from = pick_from(r);
        if (from >= 0 && now - 2 >= from && now >= all_free_from && bank_free(r.bank, now)) begin
          suspect_edge.push_back(now);
          suspect_bank.push_back(r.bank);
          suspect_text.push_back($sformatf(
            "channel %0d launched nothing at edge %0d while the request from port %0d (edge %0d) waited on free bank %0d",
            index, now, r.port, r.accepted, r.bank));
          return;
        end
      end
    endfunction

    // A bank is free for a command launched at edge when its timer surely let it go.
    function bit bank_free(int bank, longint now);
      if (!timing_known[bank]) return now >= all_free_from;
      return now - last_launch[bank] >= busy_high[bank];
    endfunction

    function string spacing(int bank, longint now, string what);
      if (now < quiet_until)
        return $sformatf("channel %0d %s to bank %0d at edge %0d, inside the restart time that ends at edge %0d",
                         index, what, bank, now, quiet_until);
      if (now - last_launch[bank] < busy_low[bank])
        return $sformatf("channel %0d %s to bank %0d at edge %0d, only %0d cycles after the command at edge %0d (busy %0d)",
                         index, what, bank, now, now - last_launch[bank], last_launch[bank], busy_low[bank]);
      return "";
    endfunction

    function void occupy(int bank, longint now, int low, int high, bit refresh);
      last_launch[bank] = now;
      busy_low[bank] = effective_busy(low);
      busy_high[bank] = effective_busy(high);
      timing_known[bank] = 1;
      history_edge.push_back(now);
      history_bank.push_back(bank);
      history_refresh.push_back(refresh);
    endfunction

    // Check one command launched at edge; a and b are the settings that may be in force.
    function string launch(command_t command, longint now, pcx_settings a, pcx_settings b, output pcx_request found);
      int bank = int'(command[25:22]);
      string message;
      int position = -1;
      pcx_request r;
      found = null;

      if (command[1]) begin
        if (command != refresh_command(command[25:22]))
          return $sformatf("channel %0d refresh word %012h at edge %0d, expected %012h",
                           index, command, now, refresh_command(command[25:22]));
        if (bank != next_refresh_bank)
          return $sformatf("channel %0d refresh to bank %0d at edge %0d, expected bank %0d",
                           index, bank, now, next_refresh_bank);
        message = spacing(bank, now, "refresh");
        if (message != "") return message;
        next_refresh_bank = (bank + 1) % BANKS;
        occupy(bank, now,
               a.refresh_busy < b.refresh_busy ? a.refresh_busy : b.refresh_busy,
               a.refresh_busy > b.refresh_busy ? a.refresh_busy : b.refresh_busy, 1);
        refreshes++;
        for (int s = suspect_edge.size() - 1; s >= 0; s--) begin
          if (suspect_bank[s] == bank && now > suspect_edge[s]) begin
            suspect_edge.delete(s);
            suspect_bank.delete(s);
            suspect_text.delete(s);
          end
        end
        return "";
      end

      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].tag() == command[41:26]) begin
          position = i;
          break;
        end
      end
      if (position < 0)
        return $sformatf("channel %0d command %012h at edge %0d matches no outstanding request",
                         index, command, now);
      r = pending[position];
      if (command != r.command)
        return $sformatf("channel %0d command %012h at edge %0d, expected %012h (port %0d, request word %016h)",
                         index, command, now, r.command, r.port, r.word);
      if (now < r.accepted + LAUNCH_DELAY)
        return $sformatf("channel %0d command at edge %0d for a request transferred at edge %0d, earlier than the pipeline allows",
                         index, now, r.accepted);

      // Check order against older requests whose grant surely came first
      for (int i = 0; i < position; i++) begin
        pcx_request q = pending[i];
        if (!granted_before(q, r)) continue;
        if (q.bank == r.bank)
          return $sformatf("channel %0d %s to bank %0d (port %0d, edge %0d) issued at edge %0d ahead of an older %s %s (port %0d, edge %0d)",
                           index, kind(r.write), r.bank, r.port, r.accepted, now,
                           kind(q.write), q.same_line(r) ? "to the same line" : "to its bank", q.port, q.accepted);
        if (bank_free(q.bank, now)) begin
          suspect_edge.push_back(now);
          suspect_bank.push_back(q.bank);
          suspect_text.push_back($sformatf(
            "channel %0d request to bank %0d (port %0d, edge %0d) issued at edge %0d ahead of an older request to free bank %0d (port %0d, edge %0d)",
            index, r.bank, r.port, r.accepted, now, q.bank, q.port, q.accepted));
        end
      end

      message = spacing(bank, now, "command");
      if (message != "") return message;
      if (r.write)
        occupy(bank, now, a.write_busy < b.write_busy ? a.write_busy : b.write_busy,
               a.write_busy > b.write_busy ? a.write_busy : b.write_busy, 0);
      else
        occupy(bank, now, a.read_busy < b.read_busy ? a.read_busy : b.read_busy,
               a.read_busy > b.read_busy ? a.read_busy : b.read_busy, 0);
      r.launched = now;
      pending.delete(position);
      issued++;
      found = r;
      return "";
    endfunction

    // A refresh raised on the passed bank shortly before can excuse a pass; after four edges none can.
    function string settle(longint now);
      for (int s = 0; s < suspect_edge.size(); s++) begin
        if (now > suspect_edge[s] + 4) return suspect_text[s];
      end
      return "";
    endfunction

    // Refresh raises are periodic; each issues within max_delay of its raise, and the raised bank takes no request meanwhile.
    function string check_refresh(int interval, longint from_edge, longint to_edge, int max_delay, output int count);
      longint edges [$];
      int banks [$];
      longint best_base;
      int best_period = 0;
      longint best_spread = -1;
      count = 0;
      foreach (history_edge[i]) begin
        if (history_refresh[i] && history_edge[i] >= from_edge && history_edge[i] <= to_edge) begin
          edges.push_back(history_edge[i]);
          banks.push_back(history_bank[i]);
        end
      end
      count = edges.size();
      if (count < 3) return $sformatf("channel %0d had only %0d refreshes", index, count);
      for (int period = interval; period <= interval + 1; period++) begin
        longint low = edges[0];
        longint high = edges[0];
        for (int n = 0; n < count; n++) begin
          longint offset = edges[n] - longint'(n) * period;
          if (offset < low) low = offset;
          if (offset > high) high = offset;
        end
        if (best_spread < 0 || high - low < best_spread) begin
          best_spread = high - low;
          best_period = period;
          best_base = low;
        end
      end
      if (best_spread > max_delay)
        return $sformatf("channel %0d refreshes drift by %0d cycles from a period of %0d (allowed %0d)",
                         index, best_spread, interval, max_delay);
      for (int n = 0; n < count; n++) begin
        longint earliest = best_base + longint'(n) * best_period;
        foreach (history_edge[i]) begin
          if (!history_refresh[i] && history_bank[i] == banks[n] &&
              history_edge[i] > earliest + 1 && history_edge[i] < edges[n])
            return $sformatf("channel %0d request to bank %0d at edge %0d while its refresh was held (raised by edge %0d, issued at %0d)",
                             index, banks[n], history_edge[i], earliest, edges[n]);
        end
      end
      return "";
    endfunction
  endclass

endpackage

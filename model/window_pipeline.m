-- Scheduler window pipeline

const
  HOSTS: 2;
  PER_HOST: 2;
  REQUESTS: 4;
  WINDOW: 2;
  SLOTS: 3;
  OVERFLOW: 2;
  BANKS: 2;
  LINES: 3;
  CHOICES: 6;
  READ_BUSY: 2;
  WRITE_BUSY: 3;
  REFRESH_BUSY: 3;
  REFRESH_BANK: 0;
  REFRESHES: 1;

  -- A lone request spends three ready edges between grant and insert, so a
  -- fourth edge without a command while work waits is taken as a deadlock.
  STALL_LIMIT: 3;

type
  host_t: 0..HOSTS-1;
  request_t: 0..REQUESTS-1;
  position_t: 0..WINDOW-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  timer_t: 0..REFRESH_BUSY;
  credit_t: 0..SLOTS;
  fill_t: 0..OVERFLOW;
  sent_t: 0..PER_HOST;
  order_t: 0..REQUESTS;
  offer_t: 0..CHOICES;
  row_t: array[position_t] of boolean;
  phase_t: enum { UNSENT, OFFERED, CROSSBAR, QUEUED, PICKED, ISSUED };

  carried_t: record
    valid: boolean;
    bank: bank_t;
    write: boolean;
    slot: slot_t;
    request: request_t;
  end;

  -- The request number is a checker tag that leads the checks to the line.
  -- No design register depends on it.
  entry_t: record
    valid: boolean;
    bank: bank_t;
    write: boolean;
    slot: slot_t;
    age: row_t;
    request: request_t;
  end;

  pick_t: record
    valid: boolean;
    refresh: boolean;
    bank: bank_t;
    write: boolean;
    slot: slot_t;
    request: request_t;
  end;

  -- checker view of one request, never read by the design
  ghost_t: record
    phase: phase_t;
    write: boolean;
    line: line_t;
    order: order_t;
  end;

  state_t: record
    head: array[host_t] of carried_t;
    sent: array[host_t] of sent_t;
    pointer: host_t;
    credits: credit_t;
    credit_return: boolean;
    arbitration: carried_t;
    delivery: carried_t;
    window: array[position_t] of entry_t;
    overflow: array[0..OVERFLOW-1] of carried_t;
    overflow_count: fill_t;
    free: array[slot_t] of boolean;
    pick: pick_t;
    timer: array[bank_t] of timer_t;
    bank_free: array[bank_t] of boolean;
    refresh_allowed: boolean;
    refresh_pending: boolean;
    refreshes_left: 0..REFRESHES;
    ready: boolean;
    granted: order_t;
    stall: 0..STALL_LIMIT;
    owner: array[slot_t] of request_t;
    ghost: array[request_t] of ghost_t;
  end;

var
  s: state_t;

-- Lines 0 and 1 share bank 0, so order within a bank is exercised.
function bank_of(line: line_t): bank_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function busy_of(write: boolean): timer_t;
begin
  if write then
    return WRITE_BUSY;
  end;
  return READ_BUSY;
end;

-- A host may start late, but once started it offers its next request as soon
-- as its port is free. Later gaps would multiply the states without reaching a
-- new alignment, because PHY ready already delays every pick.
function can_offer(host: host_t): boolean;
begin
  return !s.head[host].valid & s.sent[host] < PER_HOST;
end;

function occupied_slots(): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for k: slot_t do
    if !s.free[k] then
      count := count + 1;
    end;
  end;
  return count;
end;

function valid_positions(): 0..WINDOW;
var
  count: 0..WINDOW;
begin
  count := 0;
  for i: position_t do
    if s.window[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function waiting(): boolean;
begin
  return s.refresh_pending
         | exists r: request_t do
             s.ghost[r].phase = OFFERED | s.ghost[r].phase = CROSSBAR | s.ghost[r].phase = QUEUED
           end;
end;

function older(q: request_t; r: request_t): boolean;
begin
  return s.ghost[q].order < s.ghost[r].order;
end;

function same_line(q: request_t; r: request_t): boolean;
begin
  return s.ghost[q].line = s.ghost[r].line;
end;

function same_bank(q: request_t; r: request_t): boolean;
begin
  return bank_of(s.ghost[q].line) = bank_of(s.ghost[r].line);
end;

startstate
begin
  undefine s;

  for h: host_t do
    s.head[h].valid := false;
    s.sent[h] := 0;
  end;
  s.pointer := 0;
  s.credits := SLOTS;
  s.credit_return := false;
  s.arbitration.valid := false;
  s.delivery.valid := false;

  for i: position_t do
    s.window[i].valid := false;
  end;
  s.overflow_count := 0;
  for k: slot_t do
    s.free[k] := true;
  end;
  s.pick.valid := false;

  for b: bank_t do
    s.timer[b] := 0;
    s.bank_free[b] := true;
  end;
  s.refresh_allowed := true;
  s.refresh_pending := false;
  s.refreshes_left := REFRESHES;
  s.ready := false;

  s.granted := 0;
  s.stall := 0;
  for r: request_t do
    s.ghost[r].phase := UNSENT;
  end;
end;

ruleset ready_in: boolean; raise_in: boolean; offer0: offer_t; offer1: offer_t do
rule "clock edge"
  (raise_in -> (s.refreshes_left > 0 & !s.refresh_pending))
  & (offer0 != 0 -> can_offer(0))
  & (offer1 != 0 -> can_offer(1))
  & ((s.sent[0] > 0 & can_offer(0)) -> offer0 != 0)
  & ((s.sent[1] > 0 & can_offer(1)) -> offer1 != 0)
==>
var
  n: state_t;
  eligible: row_t;
  found: boolean;
  chosen: position_t;
  refresh_go: boolean;
  issue: boolean;
  hit: array[bank_t] of boolean;
  r: request_t;
  b: bank_t;
  h: host_t;
  granted_now: boolean;
  arrival: carried_t;
  has_arrival: boolean;
  slot: slot_t;
  slot_found: boolean;
  position: position_t;
  position_found: boolean;
  incoming: carried_t;
  insert_now: boolean;
  pop: boolean;
  fill: fill_t;
  credit: credit_t;
  offer: offer_t;
begin
  -- Every register below reads s, the state before the edge, and writes n.
  n := s;
  n.ready := ready_in;

  -- find eligible entries
  for i: position_t do
    eligible[i] := false;
    if s.window[i].valid then
      eligible[i] := s.bank_free[s.window[i].bank];
    end;
  end;

  -- select the oldest eligible entry
  found := false;
  for i: position_t do
    if eligible[i] & !(exists j: position_t do s.window[i].age[j] & eligible[j] end) then
      assert !found "two entries are oldest";
      found := true;
      chosen := i;
    end;
  end;

  -- grant the command slot
  refresh_go := s.refresh_pending & s.refresh_allowed & s.ready;
  issue := found & s.ready & !refresh_go;
  for k: bank_t do
    hit[k] := false;
  end;

  undefine n.pick;
  n.pick.valid := false;
  if refresh_go then
    n.pick.valid := true;
    n.pick.refresh := true;
    n.pick.bank := REFRESH_BANK;
    n.refresh_pending := false;
    hit[REFRESH_BANK] := true;
  elsif issue then
    r := s.window[chosen].request;
    b := s.window[chosen].bank;
    assert s.ghost[r].phase = QUEUED "picked request is not queued";
    assert s.timer[b] <= 1 "command inside the bank busy time";
    assert !(s.refresh_pending & b = REFRESH_BANK) "request to a bank that waits for refresh";

    -- check order against every older request still waiting
    for q: request_t do
      if q != r & (s.ghost[q].phase = CROSSBAR | s.ghost[q].phase = QUEUED) & older(q, r) then
        if same_line(q, r) then
          error "request passes an older request to its line";
        end;
        if same_bank(q, r) then
          error "request passes an older request to its bank";
        end;
      end;
    end;

    n.pick.valid := true;
    n.pick.refresh := false;
    n.pick.bank := b;
    n.pick.write := s.window[chosen].write;
    n.pick.slot := s.window[chosen].slot;
    n.pick.request := r;
    n.ghost[r].phase := PICKED;
    undefine n.window[chosen];
    n.window[chosen].valid := false;
    hit[b] := true;
  end;

  -- load or count down bank timers
  for k: bank_t do
    if hit[k] & refresh_go then
      n.timer[k] := REFRESH_BUSY;
    elsif hit[k] then
      n.timer[k] := busy_of(s.window[chosen].write);
    elsif s.timer[k] > 0 then
      n.timer[k] := s.timer[k] - 1;
    end;
  end;

  -- raise a refresh
  if raise_in then
    n.refresh_pending := true;
    n.refreshes_left := s.refreshes_left - 1;
  end;

  -- register bank-free flags one cycle early
  for k: bank_t do
    n.bank_free[k] := s.timer[k] <= 2 & !hit[k] & !(k = REFRESH_BANK & n.refresh_pending);
  end;
  n.refresh_allowed := s.timer[REFRESH_BANK] <= 2 & !hit[REFRESH_BANK];

  -- read the macro and free the slot at T5
  n.credit_return := false;
  if s.pick.valid & !s.pick.refresh then
    r := s.pick.request;
    assert !isundefined(s.owner[s.pick.slot]) "macro read of an empty slot";
    assert s.owner[s.pick.slot] = r "macro read returns another request";
    assert s.ghost[r].phase = PICKED "issued request was not picked";
    undefine n.owner[s.pick.slot];
    n.free[s.pick.slot] := true;
    n.credit_return := true;
    undefine n.ghost[r];
    n.ghost[r].phase := ISSUED;

    -- renumber the younger requests so that equal histories meet
    for q: request_t do
      if s.ghost[q].phase = CROSSBAR | s.ghost[q].phase = QUEUED | s.ghost[q].phase = PICKED then
        if older(r, q) then
          n.ghost[q].order := s.ghost[q].order - 1;
        end;
      end;
    end;
    n.granted := s.granted - 1;
  end;

  -- arbitrate round robin
  granted_now := false;
  undefine n.arbitration;
  n.arbitration.valid := false;
  if s.credits > 0 then
    for k: 0..HOSTS-1 do
      h := (s.pointer + k) % HOSTS;
      if !granted_now & s.head[h].valid then
        granted_now := true;
        r := s.head[h].request;
        assert s.ghost[r].phase = OFFERED "granted request was not offered";
        n.arbitration := s.head[h];
        undefine n.head[h];
        n.head[h].valid := false;
        n.pointer := (h + 1) % HOSTS;
        n.ghost[r].phase := CROSSBAR;
        n.ghost[r].order := n.granted;
        n.granted := n.granted + 1;
      end;
    end;
  end;

  -- count credits
  credit := s.credits;
  if s.credit_return then
    assert credit < SLOTS "credit returned to a full counter";
    credit := credit + 1;
  end;
  if granted_now then
    credit := credit - 1;
  end;
  n.credits := credit;

  -- deliver to the channel column
  n.delivery := s.arbitration;

  -- allocate the lowest free slot and write the macro at T3
  has_arrival := s.delivery.valid;
  if has_arrival then
    arrival := s.delivery;
    r := arrival.request;
    slot_found := false;
    for k: slot_t do
      if !slot_found & s.free[k] then
        slot_found := true;
        slot := k;
      end;
    end;
    assert slot_found "delivery without a free slot";
    if s.pick.valid & !s.pick.refresh then
      assert s.pick.slot != slot "macro reads and writes one slot on one edge";
    end;
    assert isundefined(s.owner[slot]) "slot already holds a live request";
    n.owner[slot] := r;
    n.free[slot] := false;
    arrival.slot := slot;
    assert s.ghost[r].phase = CROSSBAR "delivered request is not in the crossbar";
    n.ghost[r].phase := QUEUED;
  end;

  -- find the lowest invalid position in the registered valid bits
  position_found := false;
  for i: position_t do
    if !position_found & !s.window[i].valid then
      position_found := true;
      position := i;
    end;
  end;

  -- choose between refill, direct insert and overflow push
  insert_now := false;
  pop := false;
  undefine incoming;
  if s.overflow_count > 0 then
    if position_found then
      insert_now := true;
      incoming := s.overflow[0];
      pop := true;
    end;
  elsif has_arrival & position_found then
    insert_now := true;
    incoming := arrival;
    has_arrival := false;
  end;

  -- update the overflow FIFO
  fill := s.overflow_count;
  if pop then
    for k: 0..OVERFLOW-2 do
      n.overflow[k] := s.overflow[k + 1];
    end;
    fill := fill - 1;
    undefine n.overflow[fill];
  end;
  if has_arrival then
    assert fill < OVERFLOW "overflow push when full";
    n.overflow[fill] := arrival;
    fill := fill + 1;
  end;
  n.overflow_count := fill;

  -- insert with the registered valid bits as age row
  if insert_now then
    n.window[position].valid := true;
    n.window[position].bank := incoming.bank;
    n.window[position].write := incoming.write;
    n.window[position].slot := incoming.slot;
    n.window[position].request := incoming.request;
    for j: position_t do
      n.window[position].age[j] := s.window[j].valid;
    end;

    -- clear the new position's column in every live row
    for i: position_t do
      if i != position & n.window[i].valid then
        n.window[i].age[position] := false;
      end;
    end;
  end;

  -- accept new requests at the host heads
  for k: host_t do
    if k = 0 then
      offer := offer0;
    else
      offer := offer1;
    end;
    if offer != 0 then
      r := k * PER_HOST + s.sent[k];
      n.sent[k] := s.sent[k] + 1;
      n.ghost[r].phase := OFFERED;
      n.ghost[r].write := offer > LINES;
      n.ghost[r].line := (offer - 1) % LINES;
      n.head[k].valid := true;
      n.head[k].bank := bank_of(n.ghost[r].line);
      n.head[k].write := n.ghost[r].write;
      n.head[k].request := r;
    end;
  end;

  -- count ready cycles without a command while work waits
  if refresh_go | issue | !waiting() | !s.ready then
    n.stall := 0;
  else
    assert s.stall < STALL_LIMIT "no command for too many ready cycles while work waits";
    n.stall := s.stall + 1;
  end;

  s := n;
end;
end;

-- Ownership and credits

invariant "credits account for every slot"
  s.credits
  + (s.credit_return ? 1 : 0)
  + (s.arbitration.valid ? 1 : 0)
  + (s.delivery.valid ? 1 : 0)
  + occupied_slots()
  = SLOTS;

invariant "a live slot belongs to a queued or picked request"
  forall k: slot_t do
    !s.free[k] -> (!isundefined(s.owner[k])
                   & (s.ghost[s.owner[k]].phase = QUEUED | s.ghost[s.owner[k]].phase = PICKED))
  end;

-- Age table

invariant "age rows follow grant order"
  forall i: position_t do forall j: position_t do
    (i != j & s.window[i].valid & s.window[j].valid)
    -> (s.window[i].age[j] = older(s.window[j].request, s.window[i].request))
  end end;

-- Window and overflow

invariant "the window holds the oldest requests"
  forall i: position_t do
    s.window[i].valid
    -> (forall k: 0..OVERFLOW-1 do
          k < s.overflow_count -> older(s.window[i].request, s.overflow[k].request)
        end)
  end;

invariant "overflow only behind a nearly full window"
  s.overflow_count > 0
  -> valid_positions() >= WINDOW - 1;


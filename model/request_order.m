-- Request order through one channel

const
  HOSTS: 2;
  PER_HOST: 2;
  REQUESTS: 3;
  INGRESS_DEPTH: 2;
  SLOTS: 2;
  WINDOW: 2;
  BANKS: 2;
  LINES: 3;
  CHOICES: 6;
  REFRESH_BANK: 0;
  REFRESHES: 1;

type
  host_t: 0..HOSTS-1;
  request_t: 0..REQUESTS-1;
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  choice_t: 1..CHOICES;
  sent_t: 0..PER_HOST;
  order_t: 0..REQUESTS;
  credit_t: 0..SLOTS;
  owner_t: enum { HOST, INGRESS, CROSSBAR, CHANNEL, PHY };
  kind_t: enum { DELIVER };

  message_t: record
    kind: kind_t;
    request: request_t;
  end;

  ingress_t: record
    entry: array[0..INGRESS_DEPTH-1] of request_t;
    count: 0..INGRESS_DEPTH;
  end;

  -- checker view of one request
  ghost_t: record
    owner: owner_t;
    write: boolean;
    line: line_t;
    order: order_t;
    expected: request_t;
  end;

var
  -- hosts
  sent: array[host_t] of sent_t;
  ingress: array[host_t] of ingress_t;

  -- crossbar
  pointer: host_t;
  credits: credit_t;
  granted: order_t;
  crossbar: array[0..SLOTS-1] of message_t;
  crossbar_count: 0..SLOTS;
  credit_link: credit_t;

  -- channel
  queue: array[0..SLOTS-1] of request_t;
  queue_count: 0..SLOTS;
  busy: array[bank_t] of boolean;
  refresh_pending: boolean;
  refreshes_left: 0..REFRESHES;

  -- PHY and the lines behind it
  memory: array[line_t] of request_t;
  last_write: array[line_t] of request_t;
  ghost: array[request_t] of ghost_t;

function bank_of(line: line_t): bank_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

-- Host 0 sends two requests and host 1 sends one.
function budget(h: host_t): sent_t;
begin
  if h = 0 then
    return PER_HOST;
  end;
  return 1;
end;

function host_of(r: request_t): host_t;
begin
  return r / PER_HOST;
end;

function conflict(q: request_t; r: request_t): boolean;
begin
  return ghost[q].line = ghost[r].line;
end;

-- An entry is eligible when its bank is free and not held for a refresh. The
-- pick compares no lines, and the checks below show that order still holds.
function eligible(k: 0..SLOTS-1): boolean;
var
  r: request_t;
  b: bank_t;
begin
  r := queue[k];
  b := bank_of(ghost[r].line);
  return !(busy[b] | (refresh_pending & b = REFRESH_BANK));
end;

function held(r: request_t; place: owner_t): 0..REQUESTS;
var
  count: 0..REQUESTS;
begin
  count := 0;
  for h: host_t do
    for k: 0..INGRESS_DEPTH-1 do
      if place = INGRESS & k < ingress[h].count then
        if ingress[h].entry[k] = r then
          count := count + 1;
        end;
      end;
    end;
  end;
  for k: 0..SLOTS-1 do
    if place = CROSSBAR & k < crossbar_count then
      if crossbar[k].request = r then
        count := count + 1;
      end;
    end;
    if place = CHANNEL & k < queue_count then
      if queue[k] = r then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- PHY takes a command
procedure phy_accepts(r: request_t);
var
  line: line_t;
begin
  if ghost[r].owner != CHANNEL then
    error "PHY receives a request that the channel does not hold";
  end;
  line := ghost[r].line;

  -- check order against older requests to the line
  for q: request_t do
    if q != r & ghost[q].owner != PHY & ghost[q].owner != HOST then
      if ghost[q].owner != INGRESS then
        if ghost[q].order < ghost[r].order & conflict(q, r) then
          error "request passes an older request to its line";
        end;
      end;
      if host_of(q) = host_of(r) & q < r & conflict(q, r) then
        error "request passes an earlier request of its port to its line";
      end;
    end;
  end;

  -- check the value a read returns
  if ghost[r].write then
    memory[line] := r;
  elsif isundefined(ghost[r].expected) then
    assert isundefined(memory[line]) "read returns a write granted after it";
  else
    assert !isundefined(memory[line]) "read misses the last write granted before it";
    assert memory[line] = ghost[r].expected "read returns the wrong write";
  end;
  ghost[r].owner := PHY;
end;

startstate
begin
  undefine ingress;
  undefine crossbar;
  undefine queue;
  undefine memory;
  undefine last_write;
  undefine ghost;

  for h: host_t do
    sent[h] := 0;
    ingress[h].count := 0;
  end;
  pointer := 0;
  credits := SLOTS;
  granted := 0;
  crossbar_count := 0;
  credit_link := 0;
  queue_count := 0;
  for b: bank_t do
    busy[b] := false;
  end;
  refresh_pending := false;
  refreshes_left := REFRESHES;
  for r: request_t do
    ghost[r].owner := HOST;
  end;
end;

-- Host hands a request to its ingress buffer
ruleset h: host_t; choice: choice_t do
rule "host sends"
  ingress[h].count < INGRESS_DEPTH & sent[h] < budget(h)
==>
var
  r: request_t;
begin
  r := h * PER_HOST + sent[h];
  assert ghost[r].owner = HOST "host sends a request it does not hold";
  ghost[r].owner := INGRESS;
  ghost[r].write := choice > LINES;
  ghost[r].line := (choice - 1) % LINES;
  ingress[h].entry[ingress[h].count] := r;
  ingress[h].count := ingress[h].count + 1;
  sent[h] := sent[h] + 1;
end;
end;

-- Arbiter grants the next ingress head in round-robin order
rule "arbiter grants"
  credits > 0 & (exists h: host_t do ingress[h].count > 0 end)
==>
var
  h: host_t;
  r: request_t;
  line: line_t;
begin
  h := pointer;
  if ingress[h].count = 0 then
    h := (pointer + 1) % HOSTS;
  end;
  r := ingress[h].entry[0];
  assert ghost[r].owner = INGRESS "arbiter grants a request that the ingress does not hold";

  -- pop the ingress head
  for k: 0..INGRESS_DEPTH-2 do
    if k + 1 < ingress[h].count then
      ingress[h].entry[k] := ingress[h].entry[k + 1];
    else
      undefine ingress[h].entry[k];
    end;
  end;
  undefine ingress[h].entry[INGRESS_DEPTH-1];
  ingress[h].count := ingress[h].count - 1;

  -- record what a read must return
  line := ghost[r].line;
  if ghost[r].write then
    last_write[line] := r;
  elsif !isundefined(last_write[line]) then
    ghost[r].expected := last_write[line];
  end;

  ghost[r].order := granted;
  granted := granted + 1;
  ghost[r].owner := CROSSBAR;
  crossbar[crossbar_count].kind := DELIVER;
  crossbar[crossbar_count].request := r;
  crossbar_count := crossbar_count + 1;
  credits := credits - 1;
  pointer := (h + 1) % HOSTS;
end;

-- Channel queues a delivery
rule "channel queues"
  crossbar_count > 0
==>
var
  r: request_t;
begin
  switch crossbar[0].kind
  case DELIVER:
    r := crossbar[0].request;
    if ghost[r].owner != CROSSBAR then
      error "channel receives a request that is not in the crossbar";
    end;
    if queue_count = SLOTS then
      error "delivery with no free slot";
    end;
    queue[queue_count] := r;
    queue_count := queue_count + 1;
    ghost[r].owner := CHANNEL;
  else
    error "channel receives an unexpected message";
  end;

  for k: 0..SLOTS-2 do
    if k + 1 < crossbar_count then
      crossbar[k] := crossbar[k + 1];
    else
      undefine crossbar[k];
    end;
  end;
  undefine crossbar[SLOTS-1];
  crossbar_count := crossbar_count - 1;
end;

-- Channel issues the refresh ahead of any request
rule "channel issues refresh"
  refresh_pending & !busy[REFRESH_BANK]
==>
begin
  busy[REFRESH_BANK] := true;
  refresh_pending := false;
end;

-- Channel issues the oldest eligible entry of its window to the PHY
rule "channel issues request"
  !(refresh_pending & !busy[REFRESH_BANK])
  & (exists k: 0..WINDOW-1 do k < queue_count & eligible(k) end)
==>
var
  chosen: 0..SLOTS-1;
  found: boolean;
  r: request_t;
begin
  found := false;
  for k: 0..WINDOW-1 do
    if !found & k < queue_count then
      if eligible(k) then
        found := true;
        chosen := k;
      end;
    end;
  end;
  r := queue[chosen];

  -- remove the entry and return its credit
  for k: 0..SLOTS-2 do
    if k >= chosen & k + 1 < queue_count then
      queue[k] := queue[k + 1];
    elsif k >= chosen then
      undefine queue[k];
    end;
  end;
  undefine queue[SLOTS-1];
  queue_count := queue_count - 1;
  credit_link := credit_link + 1;
  busy[bank_of(ghost[r].line)] := true;

  phy_accepts(r);
end;

-- Bank busy time runs out
ruleset b: bank_t do
rule "bank timer expires"
  busy[b]
==>
begin
  busy[b] := false;
end;
end;

-- Refresh interval expires
rule "refresh raised"
  refreshes_left > 0 & !refresh_pending
==>
begin
  refresh_pending := true;
  refreshes_left := refreshes_left - 1;
end;

-- Arbiter takes a returned credit
rule "arbiter takes credit"
  credit_link > 0
==>
begin
  if credits = SLOTS then
    error "credit returned to a full counter";
  end;
  credits := credits + 1;
  credit_link := credit_link - 1;
end;

-- Stay idle once every request has reached the PHY
rule "idle"
  forall r: request_t do ghost[r].owner = PHY end
==>
begin
end;

invariant "each request sits exactly where its owner says"
  forall r: request_t do
    forall place: owner_t do
      (place != HOST & place != PHY)
      -> held(r, place) = (ghost[r].owner = place ? 1 : 0)
    end
  end;

invariant "credits account for every slot"
  credits + crossbar_count + queue_count + credit_link = SLOTS;

liveness "every request reaches the PHY"
  forall r: request_t do ghost[r].owner = PHY end;

-- sizes
const
  QUEUE_DEPTH: 2;
  RING_DEPTH: 1;
  PATH_LINES: 2;
  CREDIT_LIMIT: 2;
  MESSAGE_QUEUE_DEPTH: 1;
  MESSAGE_CREDIT_LIMIT: 1;
  RETURN_LIMIT: 1;
  RETURN_FIELD: 1;
  CHANNEL_CAP: 4;
  LINE_CHUNKS: 4;

type
  channel_t: enum { REQ, RSP, NDR, DRS, DH };
  mode_t: enum { RUN, DRAIN, DRAIN_WITHOUT_DH, DRAIN_WITHOUT_DRS };
  tag_t: 0..1;
  chunk_t: 0..LINE_CHUNKS;
  load_t: 0..16;
  header_format_t: 0..5;
  generic_format_t: 1..6;
  phase_t: 0..3;
  fifo_t: record
    count: 0..QUEUE_DEPTH;
    head: tag_t;
  end;
  line_t: record
    channel: channel_t;
    tag: tag_t;
    chunks: chunk_t;
  end;

var
  -- transmitter
  queue: array [channel_t] of fifo_t;
  ring: array [channel_t] of fifo_t;
  staged: array [channel_t] of 0..PATH_LINES;
  staged_head: array [channel_t] of tag_t;
  owed: array [0..PATH_LINES - 1] of line_t;
  owed_lines: 0..PATH_LINES;
  credit: array [channel_t] of 0..CREDIT_LIMIT;
  returns: 0..RETURN_LIMIT;
  mode: mode_t;

  -- flit being assembled
  phase: phase_t;
  taken: array [channel_t] of 0..CHANNEL_CAP;

  -- receiver
  expected: array [channel_t] of tag_t;
  granted: array [channel_t] of 0..CREDIT_LIMIT;
  awaited: array [0..PATH_LINES - 1] of line_t;
  awaited_lines: 0..PATH_LINES;

function is_data(c: channel_t): boolean;
begin
  return c = DRS | c = DH;
end;

function other(t: tag_t): tag_t;
begin
  return 1 - t;
end;

function depth(c: channel_t): 0..QUEUE_DEPTH;
begin
  if is_data(c) then return QUEUE_DEPTH; else return MESSAGE_QUEUE_DEPTH; endif;
end;

function credit_limit(c: channel_t): 0..CREDIT_LIMIT;
begin
  if is_data(c) then return CREDIT_LIMIT; else return MESSAGE_CREDIT_LIMIT; endif;
end;

function min(a: load_t; b: load_t): load_t;
begin
  if a < b then return a; else return b; endif;
end;

function header_fields(f: header_format_t; c: channel_t): 0..CHANNEL_CAP;
begin
  switch f
  case 0:
    switch c case DH: return 1; case RSP: return 2; case NDR: return 1; else return 0; end;
  case 1:
    switch c case REQ: return 1; case DH: return 1; else return 0; end;
  case 2:
    switch c case DH: return 4; case RSP: return 1; else return 0; end;
  case 3:
    switch c case DRS: return 1; case NDR: return 1; else return 0; end;
  case 4:
    switch c case NDR: return 2; else return 0; end;
  else
    switch c case DRS: return 2; else return 0; end;
  end;
end;

function generic_fields(f: generic_format_t; c: channel_t): 0..CHANNEL_CAP;
begin
  switch f
  case 1:
    switch c case RSP: return 4; else return 0; end;
  case 2:
    switch c case REQ: return 1; case DH: return 1; case RSP: return 1; else return 0; end;
  case 3:
    switch c case DH: return 4; case RSP: return 1; else return 0; end;
  case 4:
    switch c case DRS: return 1; case NDR: return 2; else return 0; end;
  case 5:
    switch c case NDR: return 1; case DRS: return 2; else return 0; end;
  else
    switch c case DRS: return 3; else return 0; end;
  end;
end;

-- messages of a channel that can still leave in this flit
function legal(c: channel_t): load_t;
var n: load_t;
begin
  n := queue[c].count;
  if is_data(c) then
    n := min(n, staged[c]);
  else
    n := min(n, credit[c]);
  endif;
  if phase = 0 then return n; endif;
  return min(n, CHANNEL_CAP - taken[c]);
end;

function anything_legal(): boolean;
begin
  return exists c: channel_t do legal(c) > 0 end;
end;

function owed_chunks(): load_t;
var n: load_t;
begin
  n := 0;
  for i: 0..PATH_LINES - 1 do
    if i < owed_lines then n := n + owed[i].chunks; endif;
  end;
  return n;
end;

-- densest format, or the densest that carries the head of a channel that may be aged
function header_allowed(f: header_format_t): boolean;
var load: array [header_format_t] of load_t; n: array [channel_t] of load_t; best: load_t;
begin
  for c: channel_t do n[c] := legal(c); end;
  best := 0;
  for g: header_format_t do
    load[g] := 0;
    for c: channel_t do load[g] := load[g] + min(header_fields(g, c), n[c]); end;
    if load[g] > best then best := load[g]; endif;
  end;
  if best = 0 then return f = 0; endif;
  if load[f] = best then return true; endif;
  for c: channel_t do
    if n[c] > 0 & header_fields(f, c) > 0 then
      best := 0;
      for g: header_format_t do
        if header_fields(g, c) > 0 & load[g] > best then best := load[g]; endif;
      end;
      if load[f] = best then return true; endif;
    endif;
  end;
  return false;
end;

function generic_allowed(f: generic_format_t): boolean;
var load: array [generic_format_t] of load_t; n: array [channel_t] of load_t; best: load_t;
begin
  for c: channel_t do n[c] := legal(c); end;
  best := 0;
  for g: generic_format_t do
    load[g] := 0;
    for c: channel_t do load[g] := load[g] + min(generic_fields(g, c), n[c]); end;
    if load[g] > best then best := load[g]; endif;
  end;
  if best = 0 then return f = 1; endif;
  return load[f] = best;
end;

-- receiver
procedure receive_header(c: channel_t; t: tag_t);
begin
  if t != expected[c] then error "message out of order"; endif;
  if granted[c] = 0 then error "message beyond credit"; endif;
  expected[c] := other(t);
  granted[c] := granted[c] - 1;
  if is_data(c) then
    if awaited_lines = PATH_LINES then error "more lines owed than the path holds"; endif;
    awaited[awaited_lines].channel := c;
    awaited[awaited_lines].tag := t;
    awaited[awaited_lines].chunks := 0;
    awaited_lines := awaited_lines + 1;
  endif;
end;

procedure receive_chunk(c: channel_t; t: tag_t; index: chunk_t);
begin
  if awaited_lines = 0 then error "chunk with no owed header"; endif;
  if awaited[0].channel != c | awaited[0].tag != t then error "chunk of another line than its header's"; endif;
  if awaited[0].chunks != index then error "chunk out of order"; endif;
  if index = LINE_CHUNKS - 1 then
    for i: 0..PATH_LINES - 2 do awaited[i] := awaited[i + 1]; end;
    undefine awaited[PATH_LINES - 1];
    awaited_lines := awaited_lines - 1;
  else
    awaited[0].chunks := index + 1;
  endif;
end;

-- tags of a channel with nothing queued, stored or owed are set back to 0 on both
-- sides. Nothing of that channel is in flight, so this only merges equal states.
procedure settle();
var busy: boolean;
begin
  for c: channel_t do
    busy := queue[c].count > 0 | ring[c].count > 0 | staged[c] > 0;
    for i: 0..PATH_LINES - 1 do
      if i < owed_lines then
        if owed[i].channel = c then busy := true; endif;
      endif;
      if i < awaited_lines then
        if awaited[i].channel = c then busy := true; endif;
      endif;
    end;
    if !busy then
      queue[c].head := 0;
      ring[c].head := 0;
      expected[c] := 0;
    endif;
  end;
end;

function withheld(c: channel_t): boolean;
begin
  return (mode = DRAIN_WITHOUT_DH & c = DH) | (mode = DRAIN_WITHOUT_DRS & c = DRS);
end;

function bus_ready(): boolean;
begin
  return ring[DH].count < RING_DEPTH & ring[DRS].count < RING_DEPTH & queue[DH].count < QUEUE_DEPTH;
end;

-- a DRS header whose line cannot cross a bus held by the other, withheld, class is
-- the coupling that the data bus accepts, so it may stay.
function drained(): boolean;
begin
  for c: channel_t do
    if !withheld(c) & (queue[c].count > 0 | ring[c].count > 0 | staged[c] > 0) then
      if !(c = DRS & ring[c].count = 0 & staged[c] = 0 & !bus_ready()) then
        return false;
      endif;
    endif;
  end;
  return owed_lines = 0 & returns = 0;
end;

-- transmitter
procedure send_header(c: channel_t);
var t: tag_t;
begin
  t := queue[c].head;
  queue[c].head := other(t);
  queue[c].count := queue[c].count - 1;
  if phase > 0 then taken[c] := taken[c] + 1; endif;
  if is_data(c) then
    owed[owed_lines].channel := c;
    owed[owed_lines].tag := staged_head[c];
    owed[owed_lines].chunks := LINE_CHUNKS;
    owed_lines := owed_lines + 1;
    staged[c] := staged[c] - 1;
    if staged[c] = 0 then
      undefine staged_head[c];
    else
      staged_head[c] := other(staged_head[c]);
    endif;
  else
    assert credit[c] > 0 "credit below zero";
    credit[c] := credit[c] - 1;
  endif;
  receive_header(c, t);
end;

procedure send_chunk();
begin
  assert owed_lines > 0 "chunk sent with nothing owed";
  receive_chunk(owed[0].channel, owed[0].tag, LINE_CHUNKS - owed[0].chunks);
  if owed[0].chunks = 1 then
    for i: 0..PATH_LINES - 2 do owed[i] := owed[i + 1]; end;
    undefine owed[PATH_LINES - 1];
    owed_lines := owed_lines - 1;
  else
    owed[0].chunks := owed[0].chunks - 1;
  endif;
end;

procedure send_returns();
begin
  if returns > RETURN_FIELD then
    returns := returns - RETURN_FIELD;
  else
    returns := 0;
  endif;
end;

procedure fill_header_slot(f: header_format_t);
var n: load_t;
begin
  for c: channel_t do
    n := min(header_fields(f, c), legal(c));
    for i: 1..CHANNEL_CAP do
      if i <= n then send_header(c); endif;
    end;
    taken[c] := n;
  end;
end;

procedure fill_generic_slot(f: generic_format_t);
var n: load_t;
begin
  for c: channel_t do
    n := min(generic_fields(f, c), legal(c));
    for i: 1..CHANNEL_CAP do
      if i <= n then send_header(c); endif;
    end;
  end;
end;

procedure next_slot();
begin
  if phase = 3 then
    phase := 0;
    undefine taken;
    settle();
  else
    phase := phase + 1;
  endif;
end;

startstate
begin
  for c: channel_t do
    queue[c].count := 0;
    queue[c].head := 0;
    ring[c].count := 0;
    ring[c].head := 0;
    staged[c] := 0;
    undefine staged_head[c];
    credit[c] := 0;
    expected[c] := 0;
    granted[c] := 0;
  end;
  undefine owed;
  owed_lines := 0;
  returns := 0;
  mode := RUN;
  phase := 0;
  undefine taken;
  undefine awaited;
  awaited_lines := 0;
end;

-- transaction layer
ruleset c: channel_t do
  rule "header arrives"
    phase = 0 & c != DH & queue[c].count < depth(c)
    & (mode = RUN | (mode != DRAIN_WITHOUT_DRS & c = DRS & ring[DRS].count + staged[DRS] > queue[DRS].count))
  ==>
  begin
    queue[c].count := queue[c].count + 1;
  end;
end;

-- one bus for both rings, ready while both rings and the data header queue have room
ruleset c: channel_t do
  rule "line arrives"
    phase = 0 & is_data(c)
    & (mode = RUN | (mode != DRAIN_WITHOUT_DRS & c = DRS & queue[DRS].count > ring[DRS].count + staged[DRS]))
    & bus_ready()
  ==>
  begin
    ring[c].count := ring[c].count + 1;
    if c = DH then
      queue[DH].count := queue[DH].count + 1;
    endif;
  end;
end;

-- receive side
ruleset c: channel_t do
  rule "peer grants a credit"
    phase = 0 & granted[c] < credit_limit(c) & !withheld(c)
  ==>
  begin
    granted[c] := granted[c] + 1;
    credit[c] := credit[c] + 1;
  end;
end;

rule "receive buffer freed or ack owed"
  mode = RUN & phase = 0 & returns < RETURN_LIMIT
==>
begin
  returns := returns + 1;
end;

-- draining stops every arrival except a DRS header or line that completes a pair,
-- and the peer keeps granting every class but the withheld one. With DRS withheld,
-- no missing DRS header or line comes either. A drain that stops short of empty
-- leaves no rule enabled, which the checker reports as a deadlock.
ruleset m: mode_t do
  rule "start draining"
    mode = RUN & m != RUN & phase = 0
  ==>
  begin
    mode := m;
  end;
end;

rule "drained"
  mode != RUN & phase = 0 & drained()
==>
begin
end;

-- ring read, credit taken here
ruleset c: channel_t do
  rule "ring read"
    phase = 0 & is_data(c) & ring[c].count > 0
    & queue[c].count > staged[c]
    & credit[c] > 0
    & staged[DH] + staged[DRS] + owed_lines < PATH_LINES
  ==>
  begin
    credit[c] := credit[c] - 1;
    if staged[c] = 0 then
      staged_head[c] := ring[c].head;
    endif;
    staged[c] := staged[c] + 1;
    ring[c].head := other(ring[c].head);
    ring[c].count := ring[c].count - 1;
  end;
end;

-- flits
rule "all-data flit"
  phase = 0 & owed_chunks() >= LINE_CHUNKS
==>
begin
  for i: 1..LINE_CHUNKS do send_chunk(); end;
  settle();
end;

rule "control flit"
  phase = 0 & owed_chunks() = 0 & !anything_legal() & returns > 0
==>
begin
  send_returns();
end;

ruleset f: header_format_t do
  rule "protocol flit, header slot"
    phase = 0 & owed_chunks() < LINE_CHUNKS
    & (owed_chunks() > 0 | anything_legal())
    & header_allowed(f)
  ==>
  begin
    send_returns();
    fill_header_slot(f);
    phase := 1;
  end;
end;

rule "generic slot, owed chunk"
  phase > 0 & owed_chunks() > 0
==>
begin
  send_chunk();
  next_slot();
end;

ruleset f: generic_format_t do
  rule "generic slot, messages"
    phase > 0 & owed_chunks() = 0 & generic_allowed(f)
  ==>
  begin
    fill_generic_slot(f);
    next_slot();
  end;
end;

invariant "transmitter never holds more credits than granted"
  forall c: channel_t do credit[c] <= granted[c] end;

invariant "owed lines agree with the receiver"
  owed_lines = awaited_lines;

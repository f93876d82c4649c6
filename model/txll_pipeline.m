-- sizes
const
  QUEUE_DEPTH: 2;
  STREAM_QUEUE_DEPTH: 8;
  RING_DEPTH: 2;
  CREDIT_LIMIT: 2;
  TAGS: 3;
  LINE_CHUNKS: 4;
  PATH_LINES: 5;
  CHOICES: 16;

  -- five times the lines minus four times the cycles, from the first data header
  RATE_CEILING: 8;
  RATE_FLOOR: -12;

type
  class_t: enum { DH, DRS };
  mode_t: enum { MIXED, STREAM };
  event_t: enum { QUIET, LINE_DH, LINE_DRS, HEADER_DRS, LINE_AND_HEADER_DRS,
                  GRANT_DH, GRANT_DRS, STALL_TOGGLE };
  tag_t: 0..TAGS - 1;
  chunk_t: 0..LINE_CHUNKS;
  index_t: 0..LINE_CHUNKS - 1;
  half_t: 0..1;
  choice_t: 0..CHOICES;
  line_t: record
    valid: boolean;
    class: class_t;
    tag: tag_t;
    headered: boolean;
    undecided: chunk_t;
  end;
  owed_t: record
    class: class_t;
    tag: tag_t;
    chunks: chunk_t;
  end;
  ref_t: record
    class: class_t;
    tag: tag_t;
    index: index_t;
  end;

var
  mode: mode_t;

  -- rings, DRS header queue, transmit credits
  ring: array [class_t] of 0..RING_DEPTH;
  queued: 0..STREAM_QUEUE_DEPTH;
  in_path: array [class_t] of 0..PATH_LINES;
  next_tag: array [class_t] of tag_t;
  credit: array [class_t] of 0..CREDIT_LIMIT;

  -- read address, SRAM output, read-data register, staging halves
  address: line_t;
  sram: line_t;
  read_data: line_t;
  half: array [half_t] of line_t;

  -- scheduler: owed chunks in header order, decision register
  owed: array [0..1] of owed_t;
  owed_lines: 0..2;
  header_tag: array [class_t] of tag_t;
  stalled: boolean;
  chunk: array [0..LINE_CHUNKS - 1] of ref_t;
  chunks: chunk_t;

  -- receiver
  expected: array [class_t] of tag_t;
  awaited: array [0..1] of ref_t;
  awaited_lines: 0..2;

  -- flags derived from the registers at every edge
  lines_available: array [class_t] of 0..3;
  eligible: array [class_t] of boolean;
  owed_total: 0..2 * LINE_CHUNKS;

  -- data-only stream rate
  counting: boolean;
  balance: RATE_FLOOR - 4..RATE_CEILING;

function next(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function age(c: class_t; t: tag_t): tag_t;
begin
  return (next_tag[c] + TAGS - t) % TAGS;
end;

function queue_depth(): 0..STREAM_QUEUE_DEPTH;
begin
  if mode = STREAM then return STREAM_QUEUE_DEPTH; else return QUEUE_DEPTH; endif;
end;

-- a half is freed at the next edge when the decision register holds its last chunks
function freeing(h: half_t): boolean;
begin
  return half[h].valid & half[h].undecided = 0;
end;

function staging_room(): boolean;
begin
  return exists h: half_t do !half[h].valid | freeing(h) end;
end;

function staging_target(): half_t;
begin
  if !half[0].valid | freeing(0) then return 0; endif;
  return 1;
end;

function read_moves(): boolean;
begin
  return read_data.valid & staging_room();
end;

function sram_moves(): boolean;
begin
  return sram.valid & (!read_data.valid | read_moves());
end;

function address_moves(): boolean;
begin
  return address.valid & (!sram.valid | sram_moves());
end;

function choice_slot(k: choice_t): 0..3;
begin
  return (k - 1) / 4;
end;

function choice_class(k: choice_t): class_t;
begin
  if ((k - 1) / 2) % 2 = 0 then return DH; else return DRS; endif;
end;

function choice_count(k: choice_t): 1..2;
begin
  return (k - 1) % 2 + 1;
end;

-- a data header takes the header slot or a generic slot after the owed chunks
function choice_legal(k: choice_t): boolean;
begin
  if k = 0 then return true; endif;
  if stalled | owed_total >= LINE_CHUNKS then return false; endif;
  if lines_available[choice_class(k)] < choice_count(k) then return false; endif;
  return choice_slot(k) = 0 | choice_slot(k) > owed_total;
end;

-- densest choice for a data-only DRS stream: every available line in the header slot
function stream_choice(): choice_t;
begin
  if stalled | owed_total >= LINE_CHUNKS | lines_available[DRS] = 0 then return 0; endif;
  if lines_available[DRS] >= 2 then return 4; endif;
  return 3;
end;

-- the bus takes a line while both rings and the data header queue have room
function line_ready(): boolean;
begin
  return ring[DH] < RING_DEPTH & ring[DRS] < RING_DEPTH & ring[DH] + in_path[DH] < queue_depth();
end;

function event_legal(e: event_t): boolean;
begin
  switch e
  case LINE_DH, LINE_DRS:
    return line_ready();
  case HEADER_DRS:
    return queued < queue_depth();
  case LINE_AND_HEADER_DRS:
    return line_ready() & queued < queue_depth();
  case GRANT_DH:
    return credit[DH] < CREDIT_LIMIT;
  case GRANT_DRS:
    return credit[DRS] < CREDIT_LIMIT;
  else
    return true;
  end;
end;

-- when both rings are eligible either may be read, which covers oldest first
function ring_legal(r: class_t): boolean;
begin
  if eligible[DH] & eligible[DRS] then return true; endif;
  return r = DH;
end;

-- receiver
procedure receive_header(c: class_t; t: tag_t);
begin
  if t != expected[c] then error "data header out of order"; endif;
  expected[c] := next(t);
  if awaited_lines = 2 then error "more lines owed than staging holds"; endif;
  awaited[awaited_lines].class := c;
  awaited[awaited_lines].tag := t;
  awaited[awaited_lines].index := 0;
  awaited_lines := awaited_lines + 1;
end;

procedure receive_chunk(r: ref_t);
begin
  if awaited_lines = 0 then error "chunk with no owed header"; endif;
  if awaited[0].class != r.class | awaited[0].tag != r.tag then error "chunk of another line than its header's"; endif;
  if awaited[0].index != r.index then error "chunk out of order"; endif;
  if r.index = LINE_CHUNKS - 1 then
    awaited[0] := awaited[1];
    undefine awaited[1];
    awaited_lines := awaited_lines - 1;
  else
    awaited[0].index := r.index + 1;
  endif;
end;

-- packer: every chunk in the decision register must sit in a staging half
procedure pack();
var found: boolean;
begin
  for i: 0..LINE_CHUNKS - 1 do
    if i < chunks then
      found := false;
      for h: half_t do
        if half[h].valid & half[h].class = chunk[i].class & half[h].tag = chunk[i].tag then
          found := true;
        endif;
      end;
      if !found then error "chunk missing from staging when the packer reads it"; endif;
      receive_chunk(chunk[i]);
    endif;
  end;
end;

procedure decide_chunk();
var r: ref_t;
begin
  r.class := owed[0].class;
  r.tag := owed[0].tag;
  r.index := LINE_CHUNKS - owed[0].chunks;
  for h: half_t do
    if half[h].valid & half[h].headered & half[h].class = r.class & half[h].tag = r.tag then
      half[h].undecided := half[h].undecided - 1;
    endif;
  end;
  if read_data.valid & read_data.headered & read_data.class = r.class & read_data.tag = r.tag then
    read_data.undecided := read_data.undecided - 1;
  endif;
  chunk[chunks] := r;
  chunks := chunks + 1;
  if owed[0].chunks = 1 then
    owed[0] := owed[1];
    undefine owed[1];
    owed_lines := owed_lines - 1;
  else
    owed[0].chunks := owed[0].chunks - 1;
  endif;
end;

-- oldest available line of a class: staging before the read-data register
procedure decide_header(c: class_t);
var h: 0..2; t: tag_t;
begin
  h := 2;
  for i: half_t do
    if half[i].valid & !half[i].headered & half[i].class = c then
      if h = 2 then
        h := i;
      elsif age(c, half[i].tag) > age(c, half[h].tag) then
        h := i;
      endif;
    endif;
  end;
  if h = 2 then
    assert read_data.valid & !read_data.headered & read_data.class = c & staging_room()
      "data header without its line";
    t := read_data.tag;
    read_data.headered := true;
  else
    t := half[h].tag;
    half[h].headered := true;
  endif;
  if owed_lines = 2 then error "more than two lines owed"; endif;
  owed[owed_lines].class := c;
  owed[owed_lines].tag := t;
  owed[owed_lines].chunks := LINE_CHUNKS;
  owed_lines := owed_lines + 1;
  if c = DRS then queued := queued - 1; endif;
  in_path[c] := in_path[c] - 1;
  receive_header(c, header_tag[c]);
  header_tag[c] := next(header_tag[c]);
end;

procedure decide(k: choice_t; var sent: 0..2);
begin
  sent := 0;
  chunks := 0;
  undefine chunk;
  if stalled then return; endif;
  if owed_total >= LINE_CHUNKS then
    for i: 1..LINE_CHUNKS do decide_chunk(); end;
    return;
  endif;
  if k > 0 & choice_slot(k) = 0 then
    for i: 1..2 do
      if i <= choice_count(k) then decide_header(choice_class(k)); sent := sent + 1; endif;
    end;
  endif;
  for j: 1..3 do
    if owed_lines > 0 then
      decide_chunk();
    elsif k > 0 & choice_slot(k) = j then
      for i: 1..2 do
        if i <= choice_count(k) then decide_header(choice_class(k)); sent := sent + 1; endif;
      end;
    endif;
  end;
end;

-- tags of a class with nothing in flight go back to 0
procedure settle();
var busy: boolean;
begin
  for c: class_t do
    busy := ring[c] > 0 | in_path[c] > 0 | (c = DRS & queued > 0);
    busy := busy | (address.valid & address.class = c) | (sram.valid & sram.class = c);
    busy := busy | (read_data.valid & read_data.class = c);
    for h: half_t do
      if half[h].valid & half[h].class = c then busy := true; endif;
    end;
    for i: 0..1 do
      if i < owed_lines then
        if owed[i].class = c then busy := true; endif;
      endif;
      if i < awaited_lines then
        if awaited[i].class = c then busy := true; endif;
      endif;
    end;
    for i: 0..LINE_CHUNKS - 1 do
      if i < chunks then
        if chunk[i].class = c then busy := true; endif;
      endif;
    end;
    if !busy then
      next_tag[c] := 0;
      header_tag[c] := 0;
      expected[c] := 0;
    endif;
  end;
end;

procedure derive();
var room: boolean;
begin
  room := !address.valid | address_moves();
  for c: class_t do
    lines_available[c] := 0;
    for h: half_t do
      if half[h].valid & !half[h].headered & half[h].class = c then
        lines_available[c] := lines_available[c] + 1;
      endif;
    end;
    if read_data.valid & !read_data.headered & read_data.class = c & staging_room() then
      lines_available[c] := lines_available[c] + 1;
    endif;
    eligible[c] := room & ring[c] > 0 & credit[c] > 0;
  end;
  eligible[DRS] := eligible[DRS] & queued > in_path[DRS];
  owed_total := 0;
  for i: 0..1 do
    if i < owed_lines then owed_total := owed_total + owed[i].chunks; endif;
  end;
end;

procedure clock(e: event_t; k: choice_t; r: class_t);
var
  freed: array [half_t] of boolean;
  target: half_t;
  read_go: boolean;
  sram_go: boolean;
  address_go: boolean;
  launch: boolean;
  launch_class: class_t;
  sent: 0..2;
begin
  -- packer reads the decision register
  pack();

  -- movements and the ring read, all from registered state
  for h: half_t do freed[h] := freeing(h); end;
  target := staging_target();
  read_go := read_moves();
  sram_go := sram_moves();
  address_go := address_moves();
  launch := eligible[DH] | eligible[DRS];
  if eligible[DH] & eligible[DRS] then
    launch_class := r;
  elsif eligible[DH] then
    launch_class := DH;
  else
    launch_class := DRS;
  endif;

  -- scheduler decision
  decide(k, sent);

  -- read-data register into staging
  for h: half_t do
    if freed[h] then
      undefine half[h];
      half[h].valid := false;
    endif;
  end;
  if read_go then
    assert !half[target].valid "staging half overwritten while its line is needed";
    half[target] := read_data;
    undefine read_data;
    read_data.valid := false;
  endif;
  assert !read_data.valid | !read_data.headered "a sent header's line left in the read-data register";
  if sram_go then
    read_data := sram;
    undefine sram;
    sram.valid := false;
  endif;
  if address_go then
    sram := address;
    undefine address;
    address.valid := false;
  endif;

  -- ring read takes the credit
  if launch then
    address.valid := true;
    address.class := launch_class;
    address.tag := next_tag[launch_class];
    address.headered := false;
    address.undecided := LINE_CHUNKS;
    next_tag[launch_class] := next(next_tag[launch_class]);
    in_path[launch_class] := in_path[launch_class] + 1;
    ring[launch_class] := ring[launch_class] - 1;
    assert credit[launch_class] > 0 "credit below zero";
    credit[launch_class] := credit[launch_class] - 1;
  endif;

  -- ports
  if mode = STREAM then
    if line_ready() then ring[DRS] := ring[DRS] + 1; endif;
    if queued < queue_depth() then queued := queued + 1; endif;
    if credit[DRS] < CREDIT_LIMIT then credit[DRS] := credit[DRS] + 1; endif;
  else
    switch e
    case LINE_DH:
      ring[DH] := ring[DH] + 1;
    case LINE_DRS:
      ring[DRS] := ring[DRS] + 1;
    case HEADER_DRS:
      queued := queued + 1;
    case LINE_AND_HEADER_DRS:
      ring[DRS] := ring[DRS] + 1;
      queued := queued + 1;
    case GRANT_DH:
      credit[DH] := credit[DH] + 1;
    case GRANT_DRS:
      credit[DRS] := credit[DRS] + 1;
    case STALL_TOGGLE:
      stalled := !stalled;
    else
    end;
  endif;

  -- rate of the data-only stream
  if mode = STREAM then
    if sent > 0 then counting := true; endif;
    if counting then
      if balance + 5 * sent - 4 > RATE_CEILING then
        balance := RATE_CEILING;
      else
        balance := balance + 5 * sent - 4;
      endif;
    endif;
  endif;

  settle();
  derive();
end;

ruleset m: mode_t do
  startstate
  begin
    mode := m;
    queued := 0;
    for c: class_t do
      ring[c] := 0;
      next_tag[c] := 0;
      in_path[c] := 0;
      credit[c] := 0;
      header_tag[c] := 0;
      expected[c] := 0;
    end;
    undefine address;
    address.valid := false;
    undefine sram;
    sram.valid := false;
    undefine read_data;
    read_data.valid := false;
    for h: half_t do
      undefine half[h];
      half[h].valid := false;
    end;
    undefine owed;
    owed_lines := 0;
    stalled := false;
    undefine chunk;
    chunks := 0;
    undefine awaited;
    awaited_lines := 0;
    counting := false;
    balance := 0;
    derive();
  end;
end;

ruleset e: event_t; k: choice_t; r: class_t do
  rule "clock edge"
    mode = MIXED & choice_legal(k) & ring_legal(r) & event_legal(e)
  ==>
  begin
    clock(e, k, r);
  end;
end;

rule "clock edge, data-only stream"
  mode = STREAM
==>
begin
  clock(QUIET, stream_choice(), DRS);
end;

invariant "owed chunks never exceed the staged data"
  owed_total = (half[0].valid & half[0].headered ? half[0].undecided : 0)
             + (half[1].valid & half[1].headered ? half[1].undecided : 0);

invariant "every owed line is in staging"
  forall i: 0..1 do
    i >= owed_lines | exists h: half_t do
      half[h].valid & half[h].headered & half[h].class = owed[i].class & half[h].tag = owed[i].tag
    end
  end;

invariant "a data-only DRS stream sends at least four lines in five cycles"
  balance >= RATE_FLOOR;

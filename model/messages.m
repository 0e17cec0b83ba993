-- Message protocol between the home agent, one bank of the block and the link layer

const
  LINES: 2;
  ENTRIES: 2;
  GENS: 2;
  BYTES: 2;
  SLOTS: 2;
  WRITES: 2;
  READS: 2;
  RESETS: 1;
  RWD_DEPTH: 2;
  CMP_DEPTH: 2;
  LINK_DEPTH: 2;

  -- Fault switch for the failing runs: 0 is the intended design
  -- 1 grants without waiting for link_clean
  -- 2 loses the link's count of taken Reqs at lrst_n
  -- 3 takes link_clean as seen while completions still cross
  FAULT: 0;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  gen_t: 0..GENS-1;
  byte_t: 0..BYTES-1;
  slot_t: scalarset(SLOTS);
  link_t: scalarset(LINK_DEPTH);
  version_t: 0..WRITES;
  data_t: array [byte_t] of version_t;
  mask_t: array [byte_t] of boolean;
  state_t: enum { FREE, OPEN, CLOSED, SENT };

  entry_r: record
    state: state_t;
    line: line_t;
    mask: mask_t;
    data: data_t;
    older: entry_t;
  end;

  -- a RwD or its completion, in a crossing FIFO or held by the link layer
  rwd_r: record
    valid: boolean;
    line: line_t;
    entry: entry_t;
    gen: gen_t;
    mask: mask_t;
    data: data_t;
    applied: boolean;
    stale: boolean;
  end;

  cmp_r: record
    entry: entry_t;
    gen: gen_t;
    stale: boolean;
  end;

  read_state_t: enum { IDLE, HELD, PUSH, QUEUED, TAKEN };

  read_r: record
    state: read_state_t;
    line: line_t;
    snap: data_t;
    entry: entry_t;
    taken: boolean;
  end;

var
  entries: array [entry_t] of entry_r;
  gen: array [entry_t] of gen_t;
  combine: boolean;

  reads: array [slot_t] of read_r;

  rwd_fifo: array [0..RWD_DEPTH-1] of rwd_r;
  rwd_count: 0..RWD_DEPTH;
  cmp_fifo: array [0..CMP_DEPTH-1] of cmp_r;
  cmp_count: 0..CMP_DEPTH;

  link: array [link_t] of rwd_r;

  rst: boolean;
  lrst: boolean;
  need_clean: boolean;
  joined: boolean;

  -- reference state
  device: array [line_t] of data_t;
  latest: array [line_t] of data_t;
  expect: array [line_t] of data_t;
  writes: array [line_t] of 0..WRITES;
  reads_left: 0..READS;
  resets_left: 0..RESETS;

-- entry table helpers

function live(e: entry_t): boolean;
begin
  return entries[e].state != FREE;
end;

function youngest(l: line_t): 0..ENTRIES;
var
  pointed: boolean;
begin
  for e: entry_t do
    if live(e) & entries[e].line = l then
      pointed := false;
      for f: entry_t do
        if live(f) & !isundefined(entries[f].older) & entries[f].older = e then
          pointed := true;
        endif;
      endfor;
      if !pointed then
        return e;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

function open_entry(l: line_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state = OPEN & entries[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function is_full(e: entry_t): boolean;
begin
  return forall b: byte_t do entries[e].mask[b] endforall;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

procedure clear_read(s: slot_t);
begin
  undefine reads[s];
  reads[s].state := IDLE;
end;

function req_push_state(): read_state_t;
begin
  if lrst then
    return PUSH;
  else
    return QUEUED;
  endif;
end;

procedure release_entry(e: entry_t);
begin
  clear_entry(e);
  for f: entry_t do
    if live(f) & !isundefined(entries[f].older) & entries[f].older = e then
      undefine entries[f].older;
    endif;
  endfor;
  for s: slot_t do
    if reads[s].state = HELD & reads[s].entry = e then
      reads[s].state := req_push_state();
      undefine reads[s].entry;
    endif;
  endfor;
end;

-- crossing FIFOs

procedure clear_rwd_fifo();
begin
  for i: 0..RWD_DEPTH-1 do
    undefine rwd_fifo[i];
    rwd_fifo[i].valid := false;
  endfor;
  rwd_count := 0;
end;

procedure clear_cmp_fifo();
begin
  undefine cmp_fifo;
  cmp_count := 0;
end;

procedure pop_rwd();
begin
  for i: 0..RWD_DEPTH-2 do
    rwd_fifo[i] := rwd_fifo[i+1];
  endfor;
  undefine rwd_fifo[RWD_DEPTH-1];
  rwd_fifo[RWD_DEPTH-1].valid := false;
  rwd_count := rwd_count - 1;
end;

procedure pop_cmp();
begin
  for i: 0..CMP_DEPTH-2 do
    cmp_fifo[i] := cmp_fifo[i+1];
  endfor;
  undefine cmp_fifo[CMP_DEPTH-1];
  cmp_count := cmp_count - 1;
end;

function link_empty(): boolean;
begin
  return forall i: link_t do !link[i].valid endforall;
end;

procedure mark_link_stale();
begin
  for i: link_t do
    if link[i].valid then
      link[i].stale := true;
    endif;
  endfor;
end;

-- resets

procedure core_reset();
begin
  for e: entry_t do
    clear_entry(e);
  endfor;
  for s: slot_t do
    clear_read(s);
  endfor;
  clear_rwd_fifo();
  clear_cmp_fifo();
  mark_link_stale();

  -- the home agent is reset with the core, so buffered lines may be lost
  for l: line_t do
    expect[l] := device[l];
  endfor;
end;

procedure link_reset();
begin
  clear_rwd_fifo();
  clear_cmp_fifo();
  mark_link_stale();

  for e: entry_t do
    if entries[e].state = SENT then
      entries[e].state := CLOSED;
    endif;
  endfor;

  for s: slot_t do
    if reads[s].state = QUEUED then
      reads[s].state := PUSH;
    elsif reads[s].state = TAKEN then
      if FAULT = 2 then
        reads[s].state := PUSH;
      else
        clear_read(s);
      endif;
    endif;
  endfor;
end;

procedure both_reset_check();
begin
  if rst & lrst then
    for e: entry_t do
      gen[e] := 0;
    endfor;
  endif;
end;

ruleset c: boolean do
startstate "power up"
begin
  for e: entry_t do
    clear_entry(e);
    gen[e] := 0;
  endfor;
  combine := c;
  for s: slot_t do
    clear_read(s);
  endfor;
  clear_rwd_fifo();
  clear_cmp_fifo();
  for i: link_t do
    undefine link[i];
    link[i].valid := false;
  endfor;
  rst := false;
  lrst := false;
  need_clean := false;
  joined := false;
  for l: line_t do
    for b: byte_t do
      device[l][b] := 0;
      latest[l][b] := 0;
      expect[l][b] := 0;
    endfor;
    writes[l] := 0;
  endfor;
  reads_left := READS;
  resets_left := RESETS;
end;
endruleset;

-- host write: merge into the OPEN entry or allocate a FREE one

ruleset l: line_t; last: byte_t do
  rule "host write"
    !rst & (last = 0 | last = BYTES-1) & writes[l] < WRITES &
    ((combine & open_entry(l) != ENTRIES) | free_entry() != ENTRIES)
  ==>
  var
    e: 0..ENTRIES;
    y: 0..ENTRIES;
    v: version_t;
  begin
    writes[l] := writes[l] + 1;
    v := writes[l];
    for b: byte_t do
      if b <= last then
        latest[l][b] := v;
        expect[l][b] := v;
      endif;
    endfor;

    if combine then
      e := open_entry(l);
    else
      e := ENTRIES;
    endif;

    if e = ENTRIES then
      y := youngest(l);
      e := free_entry();
      if y = ENTRIES then
        undefine entries[e].older;
      else
        entries[e].older := y;
      endif;
      entries[e].state := OPEN;
      entries[e].line := l;
      for b: byte_t do
        entries[e].mask[b] := false;
        entries[e].data[b] := 0;
      endfor;
    endif;

    for b: byte_t do
      if b <= last then
        entries[e].mask[b] := true;
        entries[e].data[b] := v;
      endif;
    endfor;

    if is_full(e) | !combine then
      entries[e].state := CLOSED;
    endif;
  endrule;
endruleset;

-- host read: forward a full line, hold on a partial one, else miss

ruleset l: line_t; s: slot_t do
  rule "host read"
    !rst & reads_left > 0 & reads[s].state = IDLE
  ==>
  var
    e: 0..ENTRIES;
  begin
    reads_left := reads_left - 1;
    e := youngest(l);
    if e != ENTRIES & is_full(e) then
      for b: byte_t do
        assert entries[e].data[b] = latest[l][b] "forward misses an accepted write";
      endfor;
    else
      reads[s].line := l;
      reads[s].snap := expect[l];
      reads[s].taken := false;
      if e = ENTRIES then
        reads[s].state := req_push_state();
      else
        reads[s].state := HELD;
        reads[s].entry := e;
        if entries[e].state = OPEN then
          entries[e].state := CLOSED;
        endif;
      endif;
    endif;
  endrule;
endruleset;

-- age limit or flush

ruleset e: entry_t do
  rule "close on age or flush"
    !rst & entries[e].state = OPEN
  ==>
  begin
    entries[e].state := CLOSED;
  endrule;
endruleset;

-- drain grant

ruleset e: entry_t do
  rule "grant"
    !rst & !lrst & (!need_clean | FAULT = 1) &
    entries[e].state = CLOSED & isundefined(entries[e].older) &
    rwd_count < RWD_DEPTH
  ==>
  begin
    entries[e].state := SENT;
    gen[e] := (gen[e] + 1) % GENS;
    rwd_fifo[rwd_count].valid := true;
    rwd_fifo[rwd_count].line := entries[e].line;
    rwd_fifo[rwd_count].entry := e;
    rwd_fifo[rwd_count].gen := gen[e];
    rwd_fifo[rwd_count].mask := entries[e].mask;
    rwd_fifo[rwd_count].data := entries[e].data;
    rwd_fifo[rwd_count].applied := false;
    rwd_fifo[rwd_count].stale := false;
    rwd_count := rwd_count + 1;
  endrule;
endruleset;

-- link layer

ruleset i: link_t do
  rule "link takes RwD"
    !rst & !lrst & rwd_count > 0 & !link[i].valid
  ==>
  begin
    link[i] := rwd_fifo[0];
    pop_rwd();
  endrule;

  rule "device applies RwD"
    link[i].valid & !link[i].applied
  ==>
  begin
    for b: byte_t do
      if link[i].mask[b] then
        assert link[i].data[b] >= device[link[i].line][b] "older RwD lands over newer data";
        device[link[i].line][b] := link[i].data[b];
      endif;
    endfor;
    link[i].applied := true;
  endrule;

  rule "link sends completion"
    !rst & !lrst & link[i].valid & link[i].applied & cmp_count < CMP_DEPTH
  ==>
  begin
    cmp_fifo[cmp_count].entry := link[i].entry;
    cmp_fifo[cmp_count].gen := link[i].gen;
    cmp_fifo[cmp_count].stale := link[i].stale;
    cmp_count := cmp_count + 1;
    undefine link[i];
    link[i].valid := false;
  endrule;

  rule "link discards RwD in its reset"
    lrst & link[i].valid
  ==>
  begin
    undefine link[i];
    link[i].valid := false;
  endrule;
endruleset;

-- completion

rule "completion"
  !rst & cmp_count > 0
==>
var
  e: entry_t;
  match: boolean;
begin
  e := cmp_fifo[0].entry;
  match := entries[e].state = SENT & gen[e] = cmp_fifo[0].gen;
  if match then
    assert !cmp_fifo[0].stale "completion from before a reset frees an entry";
    release_entry(e);
  else
    assert cmp_fifo[0].stale "completion dropped without a reset";
  endif;
  pop_cmp();
endrule;

-- Req path through the hold table

-- The device is taken to answer a Req when the link takes it. The answer can
-- still overtake a RwD of the same line that the link holds.
ruleset s: slot_t do
  rule "link takes Req"
    !rst & !lrst & reads[s].state = QUEUED
  ==>
  begin
    assert !reads[s].taken "Req sent twice";
    for b: byte_t do
      assert device[reads[s].line][b] >= reads[s].snap[b] "Req answer misses an accepted write";
    endfor;
    reads[s].taken := true;
    reads[s].state := TAKEN;
  endrule;

  rule "core retires taken Req"
    !rst & !lrst & reads[s].state = TAKEN
  ==>
  begin
    clear_read(s);
  endrule;
endruleset;

-- A reset episode starts with one domain and the other may join it while the
-- first is still asserted, which gives rst_n alone, lrst_n alone and both.

rule "rst_n asserted"
  !rst & ((!lrst & resets_left > 0) | (lrst & !joined))
==>
begin
  if lrst then
    joined := true;
  else
    resets_left := resets_left - 1;
  endif;
  rst := true;
  core_reset();
  both_reset_check();
endrule;

rule "lrst_n asserted"
  !lrst & ((!rst & resets_left > 0) | (rst & !joined))
==>
begin
  if rst then
    joined := true;
  else
    resets_left := resets_left - 1;
  endif;
  lrst := true;
  link_reset();
  both_reset_check();
endrule;

rule "rst_n released"
  rst
==>
begin
  rst := false;
  need_clean := true;
endrule;

rule "lrst_n released"
  lrst
==>
begin
  lrst := false;
  need_clean := true;
  for s: slot_t do
    if reads[s].state = PUSH then
      reads[s].state := QUEUED;
    endif;
  endfor;
endrule;

-- A completion already in the crossing FIFO when link_clean rises can still
-- reach the bank after the first new grant, so the core also waits for that
-- FIFO to be empty before it counts link_clean as seen.
rule "link_clean seen"
  need_clean & !rst & !lrst & link_empty() & (cmp_count = 0 | FAULT = 3)
==>
begin
  need_clean := false;
endrule;

-- quiescence

function quiet(): boolean;
begin
  return !rst & !lrst & rwd_count = 0 & cmp_count = 0 & link_empty() &
    (forall e: entry_t do entries[e].state = FREE endforall) &
    (forall s: slot_t do reads[s].state = IDLE endforall);
end;

-- Every other state must be able to move on, so a stuck state is a deadlock.
rule "idle"
  quiet()
==>
begin
endrule;

invariant "device holds the last acknowledged write"
  quiet() ->
  forall l: line_t do
    forall b: byte_t do device[l][b] >= expect[l][b] endforall
  endforall;

invariant "two RwDs of one line never in the link at once"
  forall i: link_t do
    forall j: link_t do
      (i != j & link[i].valid & link[j].valid) ->
      link[i].line != link[j].line
    endforall
  endforall;

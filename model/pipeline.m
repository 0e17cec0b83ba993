-- One bank and the top's steering, credits and hold table, one rule per clk cycle

const
  LINES: 2;
  ENTRIES: 2;
  GENS: 2;
  BYTES: 2;
  SLOTS: 2;
  QUEUE: 2;
  THROTTLE: 2;

  -- Fault switch for the failing runs: 0 is the intended design
  -- 1 chooser without its valid bit
  -- 2 a read whose entry is freed in its lookup cycle is looked up as live
  -- 3 the steering lets a read pass a write that waits for a credit
  -- 4 the chooser skips the current choice even while it is invalid
  FAULT: 0;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  gen_t: 0..GENS-1;
  byte_t: 0..BYTES-1;
  slot_t: scalarset(SLOTS);
  -- Only byte 0 carries a value. Byte 1 is tracked in the mask, which decides
  -- full and partial, and every write covers byte 0.
  data_t: boolean;
  mask_t: array [byte_t] of boolean;
  state_t: enum { FREE, OPEN, CLOSED, SENT };
  result_t: enum { RES_FWD, RES_HOLD, RES_MISS };

  entry_r: record
    state: state_t;
    line: line_t;
    mask: mask_t;
    full: boolean;
    older: entry_t;
  end;

  -- host operation in the steering queue, with the data it must see
  op_r: record
    write: boolean;
    line: line_t;
    last: byte_t;
    data: data_t;
  end;

  write_r: record
    valid: boolean;
    line: line_t;
    last: byte_t;
    data: data_t;
  end;

  read_r: record
    valid: boolean;
    line: line_t;
    slot: slot_t;
  end;

  cmp_r: record
    valid: boolean;
    entry: entry_t;
    gen: gen_t;
  end;

  sram_write_r: record
    valid: boolean;
    entry: entry_t;
    last: byte_t;
    data: data_t;
  end;

  port_t: enum { IDLE_PORT, FWD_READ, DRAIN_READ };

  sram_read_r: record
    kind: port_t;
    entry: entry_t;
    slot: slot_t;
  end;

  result_r: record
    valid: boolean;
    kind: result_t;
    slot: slot_t;
    entry: entry_t;
  end;

  release_r: record
    valid: boolean;
    entry: entry_t;
  end;

  fwd_r: record
    valid: boolean;
    slot: slot_t;
    data: data_t;
  end;

  drain_state_t: enum { EMPTY, WAITING, READING, LOADED };

  drain_r: record
    state: drain_state_t;
    entry: entry_t;
    data: data_t;
  end;

  rwd_r: record
    valid: boolean;
    line: line_t;
    entry: entry_t;
    gen: gen_t;
    mask: mask_t;
    data: data_t;
  end;

  hold_state_t: enum { SLOT_FREE, SLOT_ISSUED, SLOT_FWD, SLOT_HELD };

  hold_r: record
    state: hold_state_t;
    line: line_t;
    entry: entry_t;
    snap: data_t;
  end;

var
  -- top
  queue: array [0..QUEUE-1] of op_r;
  queue_count: 0..QUEUE;
  credits: 0..ENTRIES;
  t1_write: write_r;
  t1_read: read_r;
  hold: array [slot_t] of hold_r;
  grant_block: 0..2;

  -- bank
  b0_write: write_r;
  b0_read: read_r;
  b0_cmp: cmp_r;
  b0_grant: boolean;
  entries: array [entry_t] of entry_r;
  gen: array [entry_t] of gen_t;
  sram: array [entry_t] of data_t;
  choice: entry_t;
  choice_valid: boolean;
  b2_write: sram_write_r;
  b2_read: sram_read_r;
  result: result_r;
  release: release_r;
  credit_out: 0..2;
  fwd: fwd_r;
  drain: drain_r;
  drain_wait: 0..THROTTLE;
  rd_throttle: boolean;
  drn_out: rwd_r;

  -- link and device
  link: array [entry_t] of rwd_r;
  device: array [line_t] of data_t;
  latest: array [line_t] of data_t;

-- entry table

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

function drainable(e: entry_t): boolean;
begin
  return entries[e].state = CLOSED & isundefined(entries[e].older);
end;

function live_count(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if live(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function writes_in_flight(): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if t1_write.valid then
    n := n + 1;
  endif;
  if b0_write.valid then
    n := n + 1;
  endif;
  return n;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  undefine sram[e];
end;

procedure clear_write(var w: write_r);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_read(var r: read_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_cmp(var c: cmp_r);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine hold[s];
  hold[s].state := SLOT_FREE;
end;

function slot_room(): boolean;
begin
  return exists t: slot_t do hold[t].state = SLOT_FREE endexists;
end;

-- A Req is answered from the device when its read leaves the hold table.
procedure answer_by_req(s: slot_t);
begin
  assert device[hold[s].line] = hold[s].snap "Req answer differs from the accepted writes";
  clear_slot(s);
end;

procedure pop_queue();
begin
  for i: 0..QUEUE-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
end;

startstate "after reset"
begin
  undefine queue;
  queue_count := 0;
  credits := ENTRIES;
  clear_write(t1_write);
  clear_read(t1_read);
  for s: slot_t do
    clear_slot(s);
  endfor;
  grant_block := 0;

  clear_write(b0_write);
  clear_read(b0_read);
  clear_cmp(b0_cmp);
  b0_grant := false;
  for e: entry_t do
    clear_entry(e);
    gen[e] := 0;
  endfor;
  choice := 0;
  choice_valid := true;
  undefine b2_write;
  b2_write.valid := false;
  undefine b2_read;
  b2_read.kind := IDLE_PORT;
  undefine result;
  result.valid := false;
  undefine release;
  release.valid := false;
  credit_out := 0;
  undefine fwd;
  fwd.valid := false;
  undefine drain;
  drain.state := EMPTY;
  drain_wait := 0;
  rd_throttle := false;
  undefine drn_out;
  drn_out.valid := false;

  for e: entry_t do
    undefine link[e];
    link[e].valid := false;
  endfor;
  for l: line_t do
    device[l] := false;
    latest[l] := false;
  endfor;
end;

-- Inputs each cycle: host offer (0 none, 1 partial write, 2 full write, 3 read,
-- 4 flush) for line l, link completion of one outstanding RwD (ENTRIES for
-- none) and drain grant. Line 1 takes only full writes. It competes for entries,
-- credits and the drain register, and all reads and merges go to line 0.

ruleset host: 0..4; l: line_t; done: 0..ENTRIES; grant: boolean do
  rule "clk"
    (l = 0 | host = 2) &
    (done = ENTRIES | link[done].valid) &
    (!grant | (drain.state = LOADED & grant_block = 0))
  ==>
  var
    e: 0..ENTRIES;
    y: 0..ENTRIES;
    s: slot_t;
    found: boolean;
    freed: 0..ENTRIES;
    allocated: boolean;
    returned: 0..2;
    port_busy: boolean;
    issue_read: boolean;
    issue_write: boolean;
    credit_in: 0..2;
    candidate: 0..ENTRIES;
    was_valid: boolean;
    op: op_r;
    completion: cmp_r;
  begin
    clear_cmp(completion);
    credit_in := credit_out;

    -- next drainable line, from the table at the start of the cycle
    candidate := ENTRIES;
    for f: entry_t do
      if candidate = ENTRIES & drainable(f) & !(drain.state != EMPTY & f = drain.entry) then
        candidate := f;
      endif;
    endfor;

    -- top receives the bank returns
    if release.valid then
      for t: slot_t do
        if hold[t].state = SLOT_HELD & hold[t].entry = release.entry then
          answer_by_req(t);
        endif;
      endfor;
    endif;

    if result.valid then
      assert hold[result.slot].state = SLOT_ISSUED "result for a slot with no read";
      switch result.kind
      case RES_FWD:
        hold[result.slot].state := SLOT_FWD;
      case RES_HOLD:
        hold[result.slot].state := SLOT_HELD;
        hold[result.slot].entry := result.entry;
      case RES_MISS:
        answer_by_req(result.slot);
      endswitch;
    endif;

    if fwd.valid then
      assert hold[fwd.slot].state = SLOT_FWD "forward for a slot that expects none";
      assert fwd.data = hold[fwd.slot].snap "forward differs from the accepted writes";
      clear_slot(fwd.slot);
    endif;

    if drn_out.valid then
      for i: entry_t do
        assert !link[i].valid | link[i].line != drn_out.line "two RwDs of one line outstanding";
      endfor;
      link[drn_out.entry] := drn_out;
    endif;

    -- link completes one RwD and the device takes its data
      if done != ENTRIES then
      device[link[done].line] := link[done].data;
      completion.valid := true;
      completion.entry := link[done].entry;
      completion.gen := link[done].gen;
      undefine link[done];
      link[done].valid := false;
    endif;

    -- B3: SRAM write and read at this edge
    fwd.valid := false;
    undefine fwd.slot;
    undefine fwd.data;
    if b2_read.kind != IDLE_PORT & b2_write.valid then
      assert b2_read.entry != b2_write.entry "row read and written at one edge";
    endif;
    if b2_read.kind = FWD_READ then
      fwd.valid := true;
      fwd.slot := b2_read.slot;
      fwd.data := sram[b2_read.entry];
    elsif b2_read.kind = DRAIN_READ then
      drain.data := sram[b2_read.entry];
      drain.state := LOADED;
    endif;
    if b2_write.valid then
      sram[b2_write.entry] := b2_write.data;
    endif;
    undefine b2_write;
    b2_write.valid := false;
    undefine b2_read;
    b2_read.kind := IDLE_PORT;

    -- B1: grant moves the loaded line to SENT
    undefine drn_out;
    drn_out.valid := false;
    if b0_grant then
      assert drain.state = LOADED "grant without a loaded drain register";
      e := drain.entry;
      entries[e].state := SENT;
      gen[e] := (gen[e] + 1) % GENS;
      drn_out.valid := true;
      drn_out.line := entries[e].line;
      drn_out.entry := e;
      drn_out.gen := gen[e];
      drn_out.mask := entries[e].mask;
      drn_out.data := drain.data;
      undefine drain;
      drain.state := EMPTY;
    endif;

    -- B1: completion
    freed := ENTRIES;
    returned := 0;
    undefine release;
    release.valid := false;
    if b0_cmp.valid then
      e := b0_cmp.entry;
      assert entries[e].state = SENT & gen[e] = b0_cmp.gen "completion dropped";
      freed := e;
    endif;

    -- B1: read lookup, before this cycle's write
    undefine result;
    result.valid := false;
    if b0_read.valid then
      result.valid := true;
      result.slot := b0_read.slot;
      y := youngest(b0_read.line);
      if y = ENTRIES then
        result.kind := RES_MISS;
      elsif y = freed & FAULT != 2 then
        result.kind := RES_MISS;
      elsif entries[y].full then
        result.kind := RES_FWD;
        b2_read.kind := FWD_READ;
        b2_read.entry := y;
        b2_read.slot := b0_read.slot;
      else
        result.kind := RES_HOLD;
        result.entry := y;
        if entries[y].state = OPEN then
          entries[y].state := CLOSED;
        endif;
      endif;
    endif;

    -- B1: free after the lookup has seen the entry
    if freed != ENTRIES then
      clear_entry(freed);
      for f: entry_t do
        if live(f) & !isundefined(entries[f].older) & entries[f].older = freed then
          undefine entries[f].older;
        endif;
      endfor;
      release.valid := true;
      release.entry := freed;
      returned := returned + 1;
    endif;

    -- B1: merge or allocate
    allocated := false;
    if b0_write.valid then
      e := open_entry(b0_write.line);
      if e != ENTRIES then
        returned := returned + 1;
      else
        assert choice_valid "write with a credit finds no chosen entry";
        e := choice;
        assert entries[e].state = FREE "allocated entry was not FREE";
        y := youngest(b0_write.line);
        entries[e].line := b0_write.line;
        if y = ENTRIES then
          undefine entries[e].older;
        else
          entries[e].older := y;
        endif;
        entries[e].state := OPEN;
        for b: byte_t do
          entries[e].mask[b] := false;
        endfor;
        allocated := true;
      endif;
      for b: byte_t do
        if b <= b0_write.last then
          entries[e].mask[b] := true;
        endif;
      endfor;
      entries[e].full := forall b: byte_t do entries[e].mask[b] endforall;
      if entries[e].full then
        entries[e].state := CLOSED;
      endif;
      b2_write.valid := true;
      b2_write.entry := e;
      b2_write.last := b0_write.last;
      b2_write.data := b0_write.data;
    endif;

    if host = 4 then
      for f: entry_t do
        if entries[f].state = OPEN then
          entries[f].state := CLOSED;
        endif;
      endfor;
    endif;

    -- B1: chooser, over the entry states at the start of the cycle
    -- The current choice is skipped only while it is valid. An invalid choice
    -- still names the entry last allocated, which may be FREE again by now.
    if allocated | (!choice_valid & FAULT != 1) then
      was_valid := choice_valid;
      choice_valid := false;
      for f: entry_t do
        if !choice_valid & !((was_valid | FAULT = 4) & f = choice) & entries[f].state = FREE & f != freed then
          choice := f;
          choice_valid := true;
        endif;
      endfor;
    endif;
    if FAULT = 1 then
      choice_valid := true;
    endif;

    credit_out := returned;

    -- B2: the drain register takes the read port when the forward leaves it free
    port_busy := b2_read.kind != IDLE_PORT;
    if drain.state = WAITING then
      if port_busy then
        if drain_wait < THROTTLE then
          drain_wait := drain_wait + 1;
        endif;
      else
        b2_read.kind := DRAIN_READ;
        b2_read.entry := drain.entry;
        drain.state := READING;
        drain_wait := 0;
      endif;
    elsif drain.state = EMPTY & candidate != ENTRIES then
      drain.state := WAITING;
      drain.entry := candidate;
    endif;
    rd_throttle := drain_wait >= THROTTLE;

    -- T1: steering issues in arrival order across both channels
    b0_write := t1_write;
    b0_read := t1_read;
    b0_cmp := completion;
    b0_grant := grant;
    if grant then
      grant_block := 2;
    elsif grant_block > 0 then
      grant_block := grant_block - 1;
    endif;

    clear_write(t1_write);
    clear_read(t1_read);
    issue_read := false;
    issue_write := false;
    if queue_count > 0 then
      if queue[0].write then
        if credits > 0 then
          issue_write := true;
        elsif FAULT = 3 & queue_count > 1 then
          if !queue[1].write & !rd_throttle & slot_room() then
            op := queue[1];
            queue[1] := queue[0];
            queue[0] := op;
            issue_read := true;
          endif;
        endif;
      elsif !rd_throttle & slot_room() then
        issue_read := true;
      endif;
    endif;

    if issue_read then
      found := false;
      for t: slot_t do
        if !found & hold[t].state = SLOT_FREE then
          s := t;
          found := true;
        endif;
      endfor;
      t1_read.valid := true;
      t1_read.line := queue[0].line;
      t1_read.slot := s;
      hold[s].state := SLOT_ISSUED;
      hold[s].line := queue[0].line;
      hold[s].snap := queue[0].data;
      pop_queue();
      if queue_count > 0 & FAULT != 3 then
        if queue[0].write & credits > 0 then
          issue_write := true;
        endif;
      endif;
    endif;

    if issue_write then
      t1_write.valid := true;
      t1_write.line := queue[0].line;
      t1_write.last := queue[0].last;
      t1_write.data := queue[0].data;
      credits := credits - 1;
      pop_queue();
    endif;
    credits := credits + credit_in;

    -- T0: host offer, accepted when the queue has room
    if host >= 1 & host <= 3 & queue_count < QUEUE then
      op.line := l;
      if host <= 2 then
        op.write := true;
        op.last := host - 1;
        op.data := !latest[l];
        latest[l] := op.data;
      else
        op.write := false;
        undefine op.last;
        op.data := latest[l];
      endif;
      queue[queue_count] := op;
      queue_count := queue_count + 1;
    endif;
  endrule;
endruleset;

invariant "credits plus live entries equal ENTRIES"
  credits + credit_out + writes_in_flight() + live_count() = ENTRIES;

invariant "device holds the accepted writes when the bank is empty"
  (live_count() = 0 & queue_count = 0 & writes_in_flight() = 0 &
   forall e: entry_t do !link[e].valid endforall) ->
  forall l: line_t do device[l] = latest[l] endforall;

liveness "every hold is released"
  forall s: slot_t do hold[s].state != SLOT_HELD endforall;

const
  -- one set of a 1-way cache and a 2-way snoop filter
  LINES: 2;
  SF_WAYS: 2;
  OUT_DEPTH: 2;

  -- the home may snoop, use SnpShared, and grant E on ReadShared or M on ReadUnique
  SNOOPS: true;
  SHARED_SNOOPS: true;
  GRANT_CHOICE: true;

  -- 0 checks the plan, and 1 to 4 each restore a rule that was found wrong
  FAULT: 0;

type
  line_t: scalarset(LINES);
  way_t: 0..SF_WAYS-1;

  lc_state_t: enum { LC_I, LC_FILL, LC_S, LC_E, LC_M };
  dir_t: enum { DIR_I, DIR_S, DIR_U };

  lc_t: record
    state: lc_state_t;
    line: line_t;
  end;

  sf_entry_t: record
    valid: boolean;
    line: line_t;
    cached: boolean;
    copy: boolean;
  end;

  tags_t: record
    lc: lc_t;
    sf: array [way_t] of sf_entry_t;
  end;

  lookup_kind_t: enum { NO_LOOKUP, SNOOP, FABRIC, REPLAY };
  op_t: enum { SNP_SHARED, SNP_UNIQUE, READ_SHARED, STORE, NO_OP };

  lookup_t: record
    kind: lookup_kind_t;
    line: line_t;
    op: op_t;
    writes_tags: boolean;
  end;

  entry_kind_t: enum { FREE, FILL, STORE_ENTRY, WRITE_BACK, EVICTING };
  phase_t: enum { REQUESTED, ARRIVED, OWNED, CLEAN_UNIQUE_SENT, GRANTED, READ_UNIQUE_SENT, REPLAY_WAIT };

  entry_t: record
    kind: entry_kind_t;
    phase: phase_t;
    holds_lc: boolean;
    sf_way: way_t;
    grant: lc_state_t;
    data_here: boolean;
    marked: boolean;
    wstate: lc_state_t;
    clean: boolean;
    held: boolean;
  end;

  home_t: record
    dir: dir_t;
    ack_pending: boolean;
    snoop_out: boolean;
  end;

  held_rsp_t: record
    valid: boolean;
    dir: dir_t;
  end;

  word_kind_t: enum { READ_DATA, WRITE_DONE, INVALIDATE };

  word_t: record
    kind: word_kind_t;
    line: line_t;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    op: op_t;
    issued: boolean;
    blocked: boolean;
  end;

  event_t: enum { EV_NONE, EV_SNP_SHARED, EV_SNP_UNIQUE, EV_READ, EV_STORE, EV_GRANT, EV_GRANT_UNIQUE,
                  EV_WRITE_DATA };

var
  tags: tags_t;
  sf_next: way_t;

  c1: lookup_t;
  c2: lookup_t;
  c3: lookup_t;
  c3_tags: tags_t;

  tracker: array [line_t] of entry_t;
  snp_q: request_t;
  fab_q: request_t;

  out_q: array [0..OUT_DEPTH-1] of word_t;
  out_n: 0..OUT_DEPTH;
  override: boolean;

  home: array [line_t] of home_t;
  held_rsp: array [line_t] of held_rsp_t;
  dirty: array [line_t] of boolean;
  fab_copy: array [line_t] of boolean;

  -- no new snoop or fabric request once set
  drain: boolean;

  -- scratch for one cycle, never part of a state between cycles
  pick: line_t;

-- tags

function cache_holds(t: tags_t; l: line_t): boolean;
begin
  return (t.lc.state = LC_S | t.lc.state = LC_E | t.lc.state = LC_M) & t.lc.line = l;
end;

function sf_has(t: tags_t; l: line_t): boolean;
begin
  return exists w: way_t do t.sf[w].valid & t.sf[w].line = l end;
end;

function sf_way_of(t: tags_t; l: line_t): way_t;
begin
  for w: way_t do
    if t.sf[w].valid & t.sf[w].line = l then
      return w;
    end;
  end;
  error "line not in the filter";
end;

function lc_locked(): boolean;
begin
  if FAULT = 2 then
    return false;
  end;
  return exists l: line_t do
    (tracker[l].kind = FILL | tracker[l].kind = STORE_ENTRY) & tracker[l].holds_lc
  end;
end;

function sf_locked(w: way_t): boolean;
begin
  if FAULT = 2 then
    return false;
  end;
  return exists l: line_t do
    (tracker[l].kind = FILL | tracker[l].kind = STORE_ENTRY | tracker[l].kind = WRITE_BACK)
    & !isundefined(tracker[l].sf_way) & tracker[l].sf_way = w
  end;
end;

-- a filter entry with neither bit set is free without a tag write
function sf_in_use(t: tags_t; w: way_t): boolean;
begin
  return t.sf[w].valid & (t.sf[w].cached | t.sf[w].copy | sf_locked(w));
end;

procedure free_sf_if_unused(l: line_t);
var w: way_t;
begin
  if sf_has(tags, l) then
    w := sf_way_of(tags, l);
    if !tags.sf[w].cached & !tags.sf[w].copy & !sf_locked(w) then
      undefine tags.sf[w];
      tags.sf[w].valid := false;
    end;
  end;
end;

-- tracker and home

-- a fabric request that found its set full waits for an entry to end
procedure free_entry(l: line_t);
begin
  undefine tracker[l];
  tracker[l].kind := FREE;
  if fab_q.valid then
    fab_q.blocked := false;
  end;
end;

procedure set_full();
begin
  fab_q.issued := false;
  fab_q.blocked := true;
end;

function wants_lookup(l: line_t): boolean;
begin
  switch tracker[l].kind
  case FILL:
    return tracker[l].phase = ARRIVED;
  case STORE_ENTRY:
    return tracker[l].phase = ARRIVED | tracker[l].phase = GRANTED
      | ((tracker[l].phase = OWNED | tracker[l].phase = REPLAY_WAIT) & tracker[l].data_here);
  else
    return false;
  end;
end;

procedure take_dirty(l: line_t);
begin
  assert !dirty[l] "line made dirty twice";
  dirty[l] := true;
end;

procedure give_dirty(l: line_t);
begin
  assert dirty[l] "dirty data leaves twice";
  dirty[l] := false;
end;

procedure comp_ack(l: line_t);
begin
  if FAULT != 4 then
    assert home[l].ack_pending "CompAck without a grant";
    home[l].ack_pending := false;
  end;
end;

procedure snoop_answered(l: line_t; d: dir_t);
begin
  home[l].dir := d;
  home[l].snoop_out := false;
end;

-- words toward the fabric

procedure append_word(k: word_kind_t; l: line_t);
begin
  assert out_n < OUT_DEPTH "word queue overflow";
  out_q[out_n].kind := k;
  out_q[out_n].line := l;
  out_n := out_n + 1;
end;

procedure release_for(l: line_t);
begin
  if held_rsp[l].valid then
    snoop_answered(l, held_rsp[l].dir);
    undefine held_rsp[l];
    held_rsp[l].valid := false;
  end;
  if tracker[l].kind = EVICTING then
    tracker[l].held := false;
  end;
end;

-- the fabric keeps fab_rsp_ready high, so a word in the bridge is as good as delivered
procedure push_bridge(w: word_t);
begin
  if w.kind = READ_DATA then
    fab_copy[w.line] := true;
  elsif w.kind = INVALIDATE then
    fab_copy[w.line] := false;
    release_for(w.line);
  end;
end;

-- an invalidation, whose snoop response or Evict waits for it
procedure send_invalidate(l: line_t);
var w: word_t;
begin
  if FAULT = 3 then
    -- pace override pushes the invalidation at once, ahead of older words
    w.kind := INVALIDATE;
    w.line := l;
    push_bridge(w);
  else
    append_word(INVALIDATE, l);
  end;
end;

-- words the lookups in C1 to C3 may still add
function words_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if c1.kind != NO_LOOKUP then n := n + 1; end;
  if c2.kind != NO_LOOKUP then n := n + 1; end;
  if c3.kind != NO_LOOKUP then n := n + 1; end;
  return n;
end;

-- C3: snoop

procedure decide_snoop(l: line_t; op: op_t);
var
  before: lc_state_t;
  after: lc_state_t;
  from_entry: boolean;
  copy: boolean;
  inval: boolean;
  answer: dir_t;
  w: way_t;
begin
  from_entry := tracker[l].kind = WRITE_BACK;
  if from_entry then
    before := tracker[l].wstate;
  elsif cache_holds(c3_tags, l) then
    before := c3_tags.lc.state;
  else
    before := LC_I;
  end;
  copy := false;
  if sf_has(c3_tags, l) then
    copy := c3_tags.sf[sf_way_of(c3_tags, l)].copy;
  end;

  if op = SNP_SHARED then
    if before = LC_I then after := LC_I; else after := LC_S; end;
  else
    after := LC_I;
  end;
  inval := op = SNP_UNIQUE & copy;

  if before = LC_M then
    give_dirty(l);
  end;
  if after = LC_S | (op = SNP_SHARED & copy) then
    answer := DIR_S;
  else
    answer := DIR_I;
  end;

  -- tag and entry updates
  if from_entry then
    tracker[l].wstate := after;
  elsif after != before then
    if after = LC_I then
      tags.lc.state := LC_I;
      undefine tags.lc.line;
    else
      tags.lc.state := after;
      tags.lc.line := l;
    end;
    c3.writes_tags := true;
  end;
  if sf_has(tags, l) then
    w := sf_way_of(tags, l);
    if inval then
      tags.sf[w].copy := false;
      c3.writes_tags := true;
    end;
    if !from_entry & before != LC_I & after = LC_I then
      tags.sf[w].cached := false;
      c3.writes_tags := true;
    end;
    free_sf_if_unused(l);
  end;

  -- race rule
  if tracker[l].kind = STORE_ENTRY & !from_entry & after != before then
    switch tracker[l].phase
    case OWNED:
      tracker[l].phase := REPLAY_WAIT;
    case CLEAN_UNIQUE_SENT:
      tracker[l].marked := true;
    case REPLAY_WAIT:
    else
      error "snoop takes a line whose grant is not yet acknowledged";
    end;
  end;

  if inval then
    held_rsp[l].valid := true;
    held_rsp[l].dir := answer;
    send_invalidate(l);
  else
    snoop_answered(l, answer);
  end;
end;

-- C3: fabric request

procedure decide_fabric(l: line_t; op: op_t);
var
  victim: boolean;
  v: line_t;
  frees_sf: boolean;
  have_way: boolean;
  way: way_t;
  filter_victim: boolean;
  fv: way_t;
  w: way_t;
  copy: boolean;
begin
  assert tracker[l].kind = FREE "fabric lookup of a line with an open transaction";

  if cache_holds(c3_tags, l) then
    if op = READ_SHARED then
      w := sf_way_of(c3_tags, l);
      if !tags.sf[w].copy then
        tags.sf[w].copy := true;
        c3.writes_tags := true;
      end;
      append_word(READ_DATA, l);
    else
      tracker[l].kind := STORE_ENTRY;
      tracker[l].holds_lc := true;
      tracker[l].sf_way := sf_way_of(c3_tags, l);
      tracker[l].data_here := false;
      tracker[l].marked := false;
      if c3_tags.lc.state = LC_S then
        tracker[l].phase := CLEAN_UNIQUE_SENT;
      else
        tracker[l].phase := OWNED;
      end;
    end;
    undefine fab_q;
    fab_q.valid := false;
    return;
  end;

  -- cache way
  victim := false;
  if c3_tags.lc.state = LC_I then
    if lc_locked() then
      set_full();
      return;
    end;
  elsif c3_tags.lc.state = LC_FILL | lc_locked() then
    set_full();
    return;
  else
    victim := true;
    v := c3_tags.lc.line;
    if tracker[v].kind != FREE & FAULT != 2 then
      set_full();
      return;
    end;
  end;

  -- filter way
  frees_sf := false;
  if victim then
    frees_sf := !c3_tags.sf[sf_way_of(c3_tags, v)].copy;
  end;
  have_way := false;
  filter_victim := false;
  if sf_has(c3_tags, l) then
    way := sf_way_of(c3_tags, l);
    have_way := true;
  else
    for k := 0 to SF_WAYS-1 do
      w := (sf_next + k) % SF_WAYS;
      if !have_way & !sf_in_use(c3_tags, w) then
        way := w;
        have_way := true;
      end;
    end;
    if !have_way & frees_sf then
      way := sf_way_of(c3_tags, v);
      have_way := true;
    end;
    if !have_way then
      for k := 0 to SF_WAYS-1 do
        w := (sf_next + k) % SF_WAYS;
        if !have_way & c3_tags.sf[w].valid & !c3_tags.sf[w].cached & !sf_locked(w)
           & (tracker[c3_tags.sf[w].line].kind = FREE | FAULT = 2) then
          fv := w;
          way := w;
          have_way := true;
          filter_victim := true;
        end;
      end;
      if filter_victim then
        sf_next := (fv + 1) % SF_WAYS;
      end;
    end;
  end;
  if !have_way then
    set_full();
    return;
  end;

  -- cache victim leaves
  if victim then
    w := sf_way_of(tags, v);
    copy := tags.sf[w].copy;
    if tracker[v].kind != FREE then
      -- reached only when locked ways are ignored, and the line's transaction loses its way
    elsif c3_tags.lc.state = LC_M then
      tracker[v].kind := WRITE_BACK;
      tracker[v].phase := REQUESTED;
      tracker[v].wstate := LC_M;
      tracker[v].clean := copy;
      tracker[v].held := false;
      if copy then
        tracker[v].sf_way := w;
      end;
    elsif !copy then
      tracker[v].kind := EVICTING;
      tracker[v].phase := REQUESTED;
      tracker[v].held := false;
    end;
    tags.sf[w].cached := false;
    tags.lc.state := LC_I;
    undefine tags.lc.line;
    free_sf_if_unused(v);
  end;

  -- filter victim leaves after its invalidation
  if filter_victim then
    v := tags.sf[fv].line;
    assert !tags.sf[fv].cached "filter victim is cached";
    if tracker[v].kind = FREE then
      tracker[v].kind := EVICTING;
      tracker[v].phase := REQUESTED;
      tracker[v].held := true;
    end;
    undefine tags.sf[fv];
    tags.sf[fv].valid := false;
    send_invalidate(v);
  end;

  -- the line takes the ways
  copy := false;
  if tags.sf[way].valid then
    if tags.sf[way].line = l then
      copy := tags.sf[way].copy;
    else
      assert !sf_in_use(tags, way) "filter way taken from another line";
    end;
  end;
  tags.sf[way].valid := true;
  tags.sf[way].line := l;
  tags.sf[way].cached := true;
  tags.sf[way].copy := copy;
  tags.lc.state := LC_FILL;
  tags.lc.line := l;
  c3.writes_tags := true;

  tracker[l].holds_lc := true;
  tracker[l].sf_way := way;
  tracker[l].phase := REQUESTED;
  if op = READ_SHARED then
    tracker[l].kind := FILL;
  else
    tracker[l].kind := STORE_ENTRY;
    tracker[l].phase := READ_UNIQUE_SENT;
    tracker[l].data_here := false;
    tracker[l].marked := false;
  end;

  undefine fab_q;
  fab_q.valid := false;
end;

-- C3: tracker lookup

procedure install_fill(l: line_t);
begin
  assert c3_tags.lc.state = LC_FILL & c3_tags.lc.line = l "fill lands under another tag";
  tags.lc.state := tracker[l].grant;
  if tracker[l].grant = LC_M then
    take_dirty(l);
  end;
  c3.writes_tags := true;
  comp_ack(l);
end;

procedure decide_replay(l: line_t);
var w: way_t;
begin
  if tracker[l].kind = FILL & tracker[l].phase = ARRIVED then
    install_fill(l);
    w := tracker[l].sf_way;
    tags.sf[w].copy := true;
    append_word(READ_DATA, l);
    free_entry(l);
  elsif tracker[l].kind = STORE_ENTRY then
    switch tracker[l].phase
    case ARRIVED:
      install_fill(l);
      tracker[l].phase := OWNED;
    case GRANTED:
      assert cache_holds(c3_tags, l) & c3_tags.lc.state = LC_S "CleanUnique grant finds no shared line";
      tags.lc.state := LC_E;
      c3.writes_tags := true;
      comp_ack(l);
      tracker[l].phase := OWNED;
    case OWNED:
      if tracker[l].data_here then
        assert cache_holds(c3_tags, l) & (c3_tags.lc.state = LC_E | c3_tags.lc.state = LC_M)
          "store lands in another line's way";
        assert home[l].dir = DIR_U "store completes before it is globally visible";
        if c3_tags.lc.state = LC_E then
          take_dirty(l);
          tags.lc.state := LC_M;
          c3.writes_tags := true;
        end;
        append_word(WRITE_DONE, l);
        free_entry(l);
      end;
    case REPLAY_WAIT:
      if tracker[l].data_here then
        tracker[l].marked := false;
        if cache_holds(c3_tags, l) then
          assert c3_tags.lc.state = LC_S "store replays while it owns the line";
          tracker[l].phase := CLEAN_UNIQUE_SENT;
        else
          assert c3_tags.lc.state = LC_I "held way taken by another line";
          tags.lc.state := LC_FILL;
          tags.lc.line := l;
          tags.sf[tracker[l].sf_way].cached := true;
          c3.writes_tags := true;
          tracker[l].phase := READ_UNIQUE_SENT;
        end;
      end;
    else
    end;
  end;
end;

-- requests the home can answer this cycle

function request_open(l: line_t): boolean;
begin
  switch tracker[l].kind
  case FILL:
    return tracker[l].phase = REQUESTED;
  case STORE_ENTRY:
    return tracker[l].phase = READ_UNIQUE_SENT | tracker[l].phase = CLEAN_UNIQUE_SENT;
  case WRITE_BACK:
    return true;
  case EVICTING:
    return !tracker[l].held;
  else
    return false;
  end;
end;

procedure home_answers(l: line_t; unique: boolean);
begin
  switch tracker[l].kind
  case FILL:
    tracker[l].phase := ARRIVED;
    if unique then
      tracker[l].grant := LC_E;
      home[l].dir := DIR_U;
    else
      tracker[l].grant := LC_S;
      home[l].dir := DIR_S;
    end;
    home[l].ack_pending := FAULT != 4;
  case STORE_ENTRY:
    home[l].dir := DIR_U;
    if tracker[l].phase = READ_UNIQUE_SENT then
      tracker[l].phase := ARRIVED;
      if unique then tracker[l].grant := LC_M; else tracker[l].grant := LC_E; end;
      home[l].ack_pending := FAULT != 4;
    elsif tracker[l].marked then
      -- the line was taken before the grant, so CompAck goes at once
      tracker[l].phase := REPLAY_WAIT;
      tracker[l].marked := false;
    else
      tracker[l].phase := GRANTED;
      home[l].ack_pending := FAULT != 4;
    end;
  case WRITE_BACK:
    if tracker[l].wstate = LC_M then
      give_dirty(l);
    end;
    if tracker[l].clean & tracker[l].wstate != LC_I then
      home[l].dir := DIR_S;
    else
      home[l].dir := DIR_I;
    end;
    free_entry(l);
  case EVICTING:
    home[l].dir := DIR_I;
    free_entry(l);
  end;
end;

-- one rule firing is one core_clk cycle

function can_issue(l: line_t): boolean;
begin
  -- set interlock, with every line in the one set
  if FAULT = 1 then
    return !(c1.kind != NO_LOOKUP & c1.line = l)
         & !(c2.kind != NO_LOOKUP & c2.line = l)
         & !(c3.kind != NO_LOOKUP & c3.line = l)
         & !(c3.kind != NO_LOOKUP & c3.writes_tags);
  end;
  return c1.kind = NO_LOOKUP & c2.kind = NO_LOOKUP & !(c3.kind != NO_LOOKUP & c3.writes_tags);
end;

function tracker_lookup_ready(l: line_t): boolean;
begin
  return wants_lookup(l) & can_issue(l) & out_n + words_in_flight() < OUT_DEPTH;
end;

function snoop_issues(): boolean;
begin
  return snp_q.valid & can_issue(snp_q.line) & out_n + words_in_flight() < OUT_DEPTH;
end;

function event_allowed(ev: event_t; l: line_t): boolean;
begin
  switch ev
  case EV_NONE:
    return true;
  case EV_SNP_SHARED, EV_SNP_UNIQUE:
    return SNOOPS & (ev = EV_SNP_UNIQUE | SHARED_SNOOPS) & !snp_q.valid & !home[l].ack_pending & !home[l].snoop_out & home[l].dir != DIR_I;
  case EV_READ, EV_STORE:
    return !fab_q.valid;
  case EV_GRANT:
    return request_open(l) & !home[l].snoop_out & !home[l].ack_pending;
  case EV_GRANT_UNIQUE:
    return GRANT_CHOICE & request_open(l) & !home[l].snoop_out & !home[l].ack_pending
      & (tracker[l].kind = FILL | tracker[l].kind = STORE_ENTRY & tracker[l].phase = READ_UNIQUE_SENT);
  case EV_WRITE_DATA:
    return tracker[l].kind = STORE_ENTRY & !tracker[l].data_here;
  end;
end;

function quiet(): boolean;
begin
  return c1.kind = NO_LOOKUP & c2.kind = NO_LOOKUP & c3.kind = NO_LOOKUP
    & (forall l: line_t do tracker[l].kind = FREE & !held_rsp[l].valid end)
    & out_n = 0 & !snp_q.valid & !fab_q.valid;
end;

procedure clock(pace: boolean; replay: boolean);
var
  next: lookup_t;
  w: word_t;
  read_tags: tags_t;
begin
  -- C2 reads the tags as they stand before this cycle's write
  read_tags := tags;

  -- pace override is registered from C2
  if c2.kind = SNOOP & c2.op = SNP_UNIQUE then
    if sf_has(tags, c2.line) then
      if tags.sf[sf_way_of(tags, c2.line)].copy then
        override := true;
      end;
    end;
  end;

  -- C3 decides and writes tags, tracker and words
  switch c3.kind
  case SNOOP:
    decide_snoop(c3.line, c3.op);
  case FABRIC:
    decide_fabric(c3.line, c3.op);
  case REPLAY:
    decide_replay(c3.line);
  else
  end;

  -- arbitration for C1: snoops, then tracker lookups, then the fabric queue
  undefine next;
  next.kind := NO_LOOKUP;
  if snoop_issues() then
    assume !replay;
    next.kind := SNOOP;
    next.line := snp_q.line;
    next.op := snp_q.op;
    undefine snp_q;
    snp_q.valid := false;
  elsif replay then
    assume tracker_lookup_ready(pick);
    next.kind := REPLAY;
    next.line := pick;
    next.op := NO_OP;
  else
    assume !exists r: line_t do tracker_lookup_ready(r) end;
    if fab_q.valid & !fab_q.issued & !fab_q.blocked & can_issue(fab_q.line)
       & tracker[fab_q.line].kind = FREE & out_n + words_in_flight() < OUT_DEPTH then
      next.kind := FABRIC;
      next.line := fab_q.line;
      next.op := fab_q.op;
      fab_q.issued := true;
    end;
  end;
  if next.kind != NO_LOOKUP then
    next.writes_tags := false;
  end;

  -- shift
  c3 := c2;
  if c2.kind = NO_LOOKUP then
    undefine c3_tags;
  else
    c3_tags := read_tags;
  end;
  c2 := c1;
  c1 := next;

  -- words enter the bridge in lookup order, on paced cycles or under the override
  if out_n > 0 & (pace | override & FAULT != 3) then
    w := out_q[0];
    for k := 0 to OUT_DEPTH-1 do
      if k + 1 < out_n then
        out_q[k] := out_q[k+1];
      end;
    end;
    out_n := out_n - 1;
    undefine out_q[out_n];
    push_bridge(w);
  end;
  if override then
    override := exists k: 0..OUT_DEPTH-1 do k < out_n & out_q[k].kind = INVALIDATE end;
  end;

  undefine pick;
end;

procedure apply_event(ev: event_t; l: line_t);
begin
  switch ev
  case EV_SNP_SHARED, EV_SNP_UNIQUE:
    snp_q.valid := true;
    snp_q.line := l;
    if ev = EV_SNP_SHARED then snp_q.op := SNP_SHARED; else snp_q.op := SNP_UNIQUE; end;
    home[l].snoop_out := true;
  case EV_READ, EV_STORE:
    fab_q.valid := true;
    fab_q.line := l;
    if ev = EV_READ then fab_q.op := READ_SHARED; else fab_q.op := STORE; end;
    fab_q.issued := false;
    fab_q.blocked := false;
  case EV_GRANT:
    home_answers(l, false);
  case EV_GRANT_UNIQUE:
    home_answers(l, true);
  case EV_WRITE_DATA:
    tracker[l].data_here := true;
  else
  end;
end;

-- while draining, nothing new is asked and the home and fabric answer at once
function drain_event(ev: event_t): boolean;
begin
  if !drain then
    return true;
  end;
  switch ev
  case EV_NONE:
    return !exists m: line_t do event_allowed(EV_GRANT, m) | event_allowed(EV_WRITE_DATA, m) end;
  case EV_GRANT, EV_WRITE_DATA:
    return true;
  else
    return false;
  end;
end;

function replay_candidate(r: line_t): boolean;
begin
  return wants_lookup(r) | c3.kind != NO_LOOKUP & (tracker[r].kind = FILL | tracker[r].kind = STORE_ENTRY);
end;

ruleset pace: boolean do
  rule "idle cycle"
    (pace -> out_n > 0) & (!drain | pace | out_n = 0) & drain_event(EV_NONE)
  ==>
  begin
    clock(pace, false);
  end;
end;

ruleset ev: event_t; l: line_t; pace: boolean do
  rule "cycle with an outside event"
    ev != EV_NONE & event_allowed(ev, l) & drain_event(ev)
    & (pace -> out_n > 0) & (!drain | pace | out_n = 0)
  ==>
  begin
    clock(pace, false);
    apply_event(ev, l);
  end;
end;

ruleset pace: boolean; r: line_t do
  rule "idle cycle with a tracker lookup"
    replay_candidate(r) & (pace -> out_n > 0) & (!drain | pace | out_n = 0) & drain_event(EV_NONE)
  ==>
  begin
    pick := r;
    clock(pace, true);
  end;
end;

ruleset ev: event_t; l: line_t; pace: boolean; r: line_t do
  rule "cycle with an outside event and a tracker lookup"
    ev != EV_NONE & replay_candidate(r) & event_allowed(ev, l) & drain_event(ev)
    & (pace -> out_n > 0) & (!drain | pace | out_n = 0)
  ==>
  begin
    pick := r;
    clock(pace, true);
    apply_event(ev, l);
  end;
end;

rule "stop sending requests"
  !drain
==>
begin
  drain := true;
end;

rule "drained"
  drain & quiet()
==>
begin
  drain := false;
end;

startstate
begin
  undefine tags;
  tags.lc.state := LC_I;
  for w: way_t do
    tags.sf[w].valid := false;
  end;
  sf_next := 0;
  undefine c1;
  c1.kind := NO_LOOKUP;
  undefine c2;
  c2.kind := NO_LOOKUP;
  undefine c3;
  c3.kind := NO_LOOKUP;
  undefine c3_tags;
  for l: line_t do
    undefine tracker[l];
    tracker[l].kind := FREE;
    home[l].dir := DIR_I;
    home[l].ack_pending := false;
    home[l].snoop_out := false;
    undefine held_rsp[l];
    held_rsp[l].valid := false;
    dirty[l] := false;
    fab_copy[l] := false;
  end;
  undefine snp_q;
  snp_q.valid := false;
  undefine fab_q;
  fab_q.valid := false;
  undefine out_q;
  out_n := 0;
  override := false;
  drain := false;
  undefine pick;
end;

-- properties

invariant "cache and filter tags agree"
  ((tags.lc.state != LC_I)
     -> (sf_has(tags, tags.lc.line) & tags.sf[sf_way_of(tags, tags.lc.line)].cached))
  & (forall w: way_t do
       (tags.sf[w].valid & tags.sf[w].cached)
         -> (tags.lc.state != LC_I & tags.lc.line = tags.sf[w].line)
     end)
  & (forall w: way_t do forall u: way_t do
       (w != u & tags.sf[w].valid & tags.sf[u].valid) -> tags.sf[w].line != tags.sf[u].line
     end end);

invariant "a held way keeps its line"
  forall l: line_t do
    ((tracker[l].kind = FILL | tracker[l].kind = STORE_ENTRY)
      -> (tracker[l].holds_lc
          & (tags.lc.state = LC_I | tags.lc.line = l)
          & tags.sf[tracker[l].sf_way].valid & tags.sf[tracker[l].sf_way].line = l))
    & ((tracker[l].kind = WRITE_BACK & tracker[l].clean)
      -> (tags.sf[tracker[l].sf_way].valid & tags.sf[tracker[l].sf_way].line = l))
  end;

invariant "a pending fill belongs to its transaction"
  tags.lc.state = LC_FILL
    -> (tracker[tags.lc.line].kind = FILL
        | tracker[tags.lc.line].kind = STORE_ENTRY
          & (tracker[tags.lc.line].phase = READ_UNIQUE_SENT | tracker[tags.lc.line].phase = ARRIVED));

invariant "the home knows what the port holds"
  forall l: line_t do
    (cache_holds(tags, l) & (tags.lc.state = LC_E | tags.lc.state = LC_M) -> home[l].dir = DIR_U)
    & (cache_holds(tags, l) -> home[l].dir != DIR_I)
    & ((sf_has(tags, l) & !held_rsp[l].valid) -> (!tags.sf[sf_way_of(tags, l)].copy | home[l].dir != DIR_I))
    & ((tracker[l].kind = WRITE_BACK & tracker[l].wstate != LC_I) -> home[l].dir != DIR_I)
  end;

invariant "one copy of dirty data"
  forall l: line_t do
    dirty[l] = ((cache_holds(tags, l) & tags.lc.state = LC_M)
                | (tracker[l].kind = WRITE_BACK & tracker[l].wstate = LC_M))
  end;

function invalidate_behind(l: line_t; p: 0..OUT_DEPTH): boolean;
begin
  for k := 0 to OUT_DEPTH-1 do
    if k >= p & k < out_n then
      if out_q[k].kind = INVALIDATE & out_q[k].line = l then return true; end;
    end;
  end;
  return false;
end;

function recorded(l: line_t): boolean;
begin
  if sf_has(tags, l) then
    return tags.sf[sf_way_of(tags, l)].copy;
  end;
  return false;
end;

invariant "every fabric copy is recorded or being invalidated"
  (forall l: line_t do fab_copy[l] -> (recorded(l) | invalidate_behind(l, 0)) end)
  & (forall k: 0..OUT_DEPTH-1 do
       (k < out_n & out_q[k].kind = READ_DATA)
         -> (recorded(out_q[k].line) | invalidate_behind(out_q[k].line, k + 1))
     end);

function tags_equal(a: tags_t; b: tags_t): boolean;
begin
  if a.lc.state != b.lc.state then return false; end;
  if a.lc.state != LC_I then
    if a.lc.line != b.lc.line then return false; end;
  end;
  for w: way_t do
    if a.sf[w].valid != b.sf[w].valid then return false; end;
    if a.sf[w].valid then
      if a.sf[w].line != b.sf[w].line | a.sf[w].cached != b.sf[w].cached | a.sf[w].copy != b.sf[w].copy then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "C3 decides on current tags"
  FAULT = 1 | c3.kind = NO_LOOKUP | tags_equal(c3_tags, tags);

-- collisions the run must reach

cover "snoop waits behind a miss of its set"
  !SNOOPS | snp_q.valid & c3.kind = FABRIC;

cover "snoop meets a waiting write-back"
  !SNOOPS | c3.kind = SNOOP & tracker[c3.line].kind = WRITE_BACK;

cover "store replays after a snoop took its line"
  !SNOOPS | exists l: line_t do tracker[l].kind = STORE_ENTRY & tracker[l].phase = REPLAY_WAIT end;

cover "CleanUnique waits while a snoop takes its line"
  !SNOOPS | exists l: line_t do
    tracker[l].kind = STORE_ENTRY & tracker[l].phase = CLEAN_UNIQUE_SENT & tracker[l].marked
  end;

cover "fabric request waits for a held way"
  fab_q.valid & fab_q.blocked;

cover "write-back keeps its filter way"
  exists l: line_t do tracker[l].kind = WRITE_BACK & tracker[l].clean end;

cover "filter victim waits for its invalidation"
  LINES < 3 | exists l: line_t do tracker[l].kind = EVICTING & tracker[l].held end;

cover "invalidating snoop in C2 while read data of its line waits for pace"
  !SNOOPS
  | c2.kind = SNOOP & c2.op = SNP_UNIQUE & out_n > 0 & out_q[0].kind = READ_DATA & out_q[0].line = c2.line;

const
  -- one set of a 1-way cache and a 2-way snoop filter
  LINES: 2;
  LC_WAYS: 1;
  SF_WAYS: 2;
  FAB_IDS: 2;
  OUT_DEPTH: 2;
  STREAM_DEPTH: 1;

  -- behaviour switched off in the larger configuration
  FAB_RESET: true;
  FAB_STORES: true;
  READ_ONCE: true;
  FULL_WRITES: true;
  DIRTY_PASS: true;

  -- 0 checks the specification, and 1 to 6 each restore a rule that was found wrong
  FAULT: 0;

type
  line_t: scalarset(LINES);
  fid_t: scalarset(FAB_IDS);

  -- each lane is true while it holds the latest value written to it
  -- lo is written by fabric stores, hi by the cpu
  data_t: record
    lo: boolean;
    hi: boolean;
  end;

  -- a store's own bytes: not yet merged, merged and latest, or overwritten since
  value_t: enum { UNWRITTEN, LATEST, OVERWRITTEN };

  chi_t: enum { CI, CSC, CUC, CUD };
  mesi_t: enum { MI, MS, ME, MM };

  -- mesh channels
  req_op_t: enum { REQ_NONE, READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE, WRITE_BACK_FULL, WRITE_CLEAN_FULL, EVICT };
  snp_op_t: enum { SNP_NONE, SNP_SHARED, SNP_UNIQUE, SNP_MAKE_INVALID };
  rsp_op_t: enum { RSP_NONE, COMP, COMP_DBID_RESP };
  txrsp_op_t: enum { TXRSP_NONE, SNP_RESP, COMP_ACK };
  txdat_op_t: enum { TXDAT_NONE, SNP_RESP_DATA, COPY_BACK_WR_DATA };

  txreq_t: record
    op: req_op_t;
    held: boolean;
  end;

  rxrsp_t: record
    op: rsp_op_t;
    state: chi_t;
  end;

  rxdat_t: record
    valid: boolean;
    state: chi_t;
    data: data_t;
  end;

  txrsp_t: record
    op: txrsp_op_t;
    state: chi_t;
    held: boolean;
  end;

  txdat_t: record
    op: txdat_op_t;
    state: chi_t;
    pass_dirty: boolean;
    data: data_t;
    held: boolean;
  end;

  -- home and the other cpu
  home_phase_t: enum { HOME_IDLE, HOME_SNOOP, HOME_ACK, HOME_DATA };
  cpu_op_t: enum { CPU_READ, CPU_WRITE, CPU_FULL_WRITE };

  home_t: record
    mem: data_t;
    cpu: chi_t;
    cpu_data: data_t;
    dir: chi_t;
    phase: home_phase_t;
    cpu_op: cpu_op_t;
    clean: boolean;
  end;

  -- port
  line_state_t: record
    mesi: mesi_t;
    data: data_t;
    copy: boolean;
  end;

  entry_kind_t: enum { FREE, READ, STORE, WRITE_BACK, WRITE_CLEAN, EVICTING };
  store_phase_t: enum { OWNED, CLEAN_UNIQUE_SENT, READ_UNIQUE_SENT, REPLAY };

  entry_t: record
    kind: entry_kind_t;
    id: fid_t;
    keep_copy: boolean;
    phase: store_phase_t;
    value: value_t;
    data_here: boolean;
    marked: boolean;
    orphan: boolean;
    wstate: mesi_t;
    buffer: data_t;
  end;

  -- fabric
  fop_t: enum { FAB_READ_SHARED, FAB_READ_ONCE, FAB_WRITE_PARTIAL };

  fid_rec_t: record
    busy: boolean;
    op: fop_t;
    line: line_t;
    value: value_t;
  end;

  copy_t: record
    valid: boolean;
    data: data_t;
  end;

  word_kind_t: enum { READ_DATA, WRITE_DONE, INVALIDATE };

  word_t: record
    kind: word_kind_t;
    line: line_t;
    id: fid_t;
    keep: boolean;
    data: data_t;
  end;

var
  -- the other cpu works on one line, the others only collide in the set
  cpu_line: line_t;
  home: array [line_t] of home_t;

  txreq: array [line_t] of txreq_t;
  txrsp: array [line_t] of txrsp_t;
  txdat: array [line_t] of txdat_t;
  rxsnp: array [line_t] of snp_op_t;
  rxrsp: array [line_t] of rxrsp_t;
  rxdat: array [line_t] of rxdat_t;

  cache: array [line_t] of line_state_t;
  tracker: array [line_t] of entry_t;

  -- words in lookup order before the bridge, then the bridge stream
  out_q: array [0..OUT_DEPTH-1] of word_t;
  out_n: 0..OUT_DEPTH;
  stream: array [0..STREAM_DEPTH-1] of word_t;
  stream_n: 0..STREAM_DEPTH;

  req_q: array [0..FAB_IDS-1] of fid_t;
  req_n: 0..FAB_IDS;
  fab_ids: array [fid_t] of fid_rec_t;
  fab_copy: array [line_t] of copy_t;
  fab_reset: boolean;

-- common functions

function is_unique(s: chi_t): boolean;
begin
  return s = CUC | s = CUD;
end;

function to_mesi(s: chi_t): mesi_t;
begin
  switch s
  case CSC: return MS;
  case CUC: return ME;
  case CUD: return MM;
  else return MI;
  end;
end;

function holds_ways(l: line_t): boolean;
begin
  return tracker[l].kind = READ | tracker[l].kind = STORE;
end;

function cache_used(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if cache[l].mesi != MI | holds_ways(l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function filter_entry(l: line_t): boolean;
begin
  return cache[l].mesi != MI | cache[l].copy | holds_ways(l) | tracker[l].kind = WRITE_CLEAN;
end;

function filter_used(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if filter_entry(l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function out_room(): boolean;
begin
  if FAULT = 4 then
    return out_n < OUT_DEPTH & stream_n < STREAM_DEPTH;
  end;
  return out_n < OUT_DEPTH;
end;

function orphans_left(): boolean;
begin
  return exists l: line_t do holds_ways(l) & tracker[l].orphan end;
end;

function head_line(): line_t;
begin
  return fab_ids[req_q[0]].line;
end;

function head_op(): fop_t;
begin
  return fab_ids[req_q[0]].op;
end;

-- a word toward the fabric enters the lookup-order queue
procedure append_word(w: word_t);
begin
  assert out_n < OUT_DEPTH "word queue overflow";
  out_q[out_n] := w;
  out_n := out_n + 1;
end;

procedure release_held(l: line_t);
begin
  txreq[l].held := false;
  txrsp[l].held := false;
  txdat[l].held := false;
end;

procedure push_read_data(l: line_t; id: fid_t; keep: boolean; d: data_t);
var w: word_t;
begin
  undefine w;
  w.kind := READ_DATA;
  w.line := l;
  w.id := id;
  w.keep := keep;
  w.data := d;
  append_word(w);
end;

procedure push_write_done(l: line_t; id: fid_t);
var w: word_t;
begin
  undefine w;
  w.kind := WRITE_DONE;
  w.line := l;
  w.id := id;
  append_word(w);
end;

-- the caller holds the response or Evict that must follow the invalidation
procedure push_invalidate(l: line_t);
var w: word_t;
begin
  undefine w;
  w.kind := INVALIDATE;
  w.line := l;
  if FAULT = 4 then
    -- pace override pushes the invalidation ahead of older paced words
    if !fab_reset then
      assert stream_n < STREAM_DEPTH "stream overflow";
      stream[stream_n] := w;
      stream_n := stream_n + 1;
    end;
  else
    append_word(w);
  end;
end;

procedure free_entry(l: line_t);
begin
  undefine tracker[l];
  tracker[l].kind := FREE;
end;

procedure send_req(l: line_t; op: req_op_t; held: boolean);
begin
  assert txreq[l].op = REQ_NONE "txreq slot busy";
  txreq[l].op := op;
  txreq[l].held := held;
end;

procedure send_comp_ack(l: line_t);
begin
  assert txrsp[l].op = TXRSP_NONE "txrsp slot busy";
  txrsp[l].op := COMP_ACK;
  txrsp[l].held := false;
end;

procedure free_fid(id: fid_t);
begin
  undefine fab_ids[id];
  fab_ids[id].busy := false;
end;

function fresh(d: data_t): boolean;
begin
  return d.lo & d.hi;
end;

-- the fabric's view of l may lag its own store until the completion arrives
function current(l: line_t; d: data_t): boolean;
begin
  return d.hi
    & (d.lo
       | exists i: fid_t do
           fab_ids[i].busy & fab_ids[i].op = FAB_WRITE_PARTIAL & fab_ids[i].line = l
           & fab_ids[i].value = LATEST
         end);
end;

procedure age(var d: data_t; lo: boolean; hi: boolean);
begin
  if lo then d.lo := false; end;
  if hi then d.hi := false; end;
end;

-- a write leaves every other copy of the written lanes old
procedure overwrite(l: line_t; lo: boolean; hi: boolean);
begin
  age(home[l].mem, lo, hi);
  if !isundefined(home[l].cpu_data.lo) then age(home[l].cpu_data, lo, hi); end;
  if !isundefined(rxdat[l].data.lo) then age(rxdat[l].data, lo, hi); end;
  if !isundefined(txdat[l].data.lo) then age(txdat[l].data, lo, hi); end;
  if !isundefined(cache[l].data.lo) then age(cache[l].data, lo, hi); end;
  if !isundefined(tracker[l].buffer.lo) then age(tracker[l].buffer, lo, hi); end;
  if !isundefined(fab_copy[l].data.lo) then age(fab_copy[l].data, lo, hi); end;
  for k := 0 to STREAM_DEPTH-1 do
    if k < stream_n then
      if stream[k].line = l & stream[k].kind = READ_DATA then age(stream[k].data, lo, hi); end;
    end;
  end;
  for k := 0 to OUT_DEPTH-1 do
    if k < out_n then
      if out_q[k].line = l & out_q[k].kind = READ_DATA then age(out_q[k].data, lo, hi); end;
    end;
  end;
  if lo then
    for i: fid_t do
      if fab_ids[i].busy then
        if fab_ids[i].line = l & fab_ids[i].op = FAB_WRITE_PARTIAL & fab_ids[i].value = LATEST then
          fab_ids[i].value := OVERWRITTEN;
        end;
      end;
    end;
  end;
end;

-- an invalidation of l sits behind position p of the path to the fabric (stream, then queue)
function invalidate_after(l: line_t; p: 0..STREAM_DEPTH+OUT_DEPTH): boolean;
begin
  for k := 0 to STREAM_DEPTH-1 do
    if k >= p & k < stream_n then
      if stream[k].kind = INVALIDATE & stream[k].line = l then
        return true;
      end;
    end;
  end;
  for k := 0 to OUT_DEPTH-1 do
    if k + STREAM_DEPTH >= p & k < out_n then
      if out_q[k].kind = INVALIDATE & out_q[k].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function dirty_count(l: line_t): 0..6;
var n: 0..6;
begin
  n := 0;
  if home[l].cpu = CUD then n := n + 1; end;
  if cache[l].mesi = MM then n := n + 1; end;
  if (tracker[l].kind = WRITE_BACK | tracker[l].kind = WRITE_CLEAN) & tracker[l].wstate = MM then
    n := n + 1;
  end;
  if txdat[l].op != TXDAT_NONE then
    if txdat[l].pass_dirty then n := n + 1; end;
  end;
  if rxdat[l].valid then
    if rxdat[l].state = CUD then n := n + 1; end;
  end;
  return n;
end;

-- port: snoops

function snoop_invalidates_copy(l: line_t; op: snp_op_t): boolean;
begin
  return op != SNP_SHARED & cache[l].copy;
end;

function sees_write_back(l: line_t): boolean;
begin
  return FAULT != 3 & (tracker[l].kind = WRITE_BACK | tracker[l].kind = WRITE_CLEAN);
end;

ruleset l: line_t do
  rule "port looks up a snoop"
    rxsnp[l] != SNP_NONE
    & (!snoop_invalidates_copy(l, rxsnp[l]) | out_room())
  ==>
  var
    op: snp_op_t;
    before: mesi_t;
    after: mesi_t;
    d: data_t;
    inval: boolean;
    took: boolean;
  begin
    op := rxsnp[l];
    rxsnp[l] := SNP_NONE;
    assert txrsp[l].op = TXRSP_NONE & txdat[l].op = TXDAT_NONE "snoop response slot busy";

    -- a waiting write-back answers as the line it took out
    undefine d;
    if sees_write_back(l) then
      before := tracker[l].wstate;
      if before != MI then
        d := tracker[l].buffer;
      end;
    else
      before := cache[l].mesi;
      if before != MI then
        d := cache[l].data;
      end;
    end;

    inval := snoop_invalidates_copy(l, op);
    if op = SNP_SHARED then
      if before = MI then after := MI; else after := MS; end;
    else
      after := MI;
    end;

    if before = MM & op != SNP_MAKE_INVALID then
      txdat[l].op := SNP_RESP_DATA;
      txdat[l].pass_dirty := true;
      txdat[l].data := d;
      txdat[l].held := inval;
      if op = SNP_SHARED then txdat[l].state := CSC; else txdat[l].state := CI; end;
    else
      txrsp[l].op := SNP_RESP;
      txrsp[l].held := inval;
      if after = MS | (after = MI & op = SNP_SHARED & cache[l].copy) then
        txrsp[l].state := CSC;
      else
        txrsp[l].state := CI;
      end;
    end;

    if inval then
      cache[l].copy := false;
      push_invalidate(l);
      if FAULT = 4 then
        release_held(l);
      end;
    end;

    if sees_write_back(l) then
      tracker[l].wstate := after;
      if after = MI then undefine tracker[l].buffer; end;
    else
      cache[l].mesi := after;
      if after = MI then undefine cache[l].data; end;
    end;

    -- race rule: a snoop that takes the line from an open store
    took := tracker[l].kind = STORE & after != before;
    cover "snoop takes a line whose store data is in the crossing"
      !FAB_STORES | took & tracker[l].phase = OWNED & !tracker[l].data_here;
    cover "snoop takes a line whose store data has arrived"
      !FAB_STORES | took & tracker[l].phase = OWNED & tracker[l].data_here;
    cover "snoop takes a line whose store waits for CleanUnique"
      !FAB_STORES | took & tracker[l].phase = CLEAN_UNIQUE_SENT;
    if took then
      if FAULT != 2 | !tracker[l].data_here then
        if tracker[l].phase = OWNED then
          tracker[l].phase := REPLAY;
        elsif tracker[l].phase = CLEAN_UNIQUE_SENT then
          tracker[l].marked := true;
        end;
      end;
    end;
  end;
end;

-- port: fabric requests

-- cv is the cache victim, or the requested line when a way is free
-- fv is the filter victim, or the requested line when no filter victim is needed
function cache_choice(x: line_t; cv: line_t): boolean;
begin
  if cache_used() < LC_WAYS then
    return cv = x;
  end;
  return cv != x & cache[cv].mesi != MI & tracker[cv].kind = FREE;
end;

function filter_frees(cv: line_t; x: line_t): boolean;
begin
  if cv = x then
    return false;
  end;
  return !cache[cv].copy;
end;

function filter_choice(x: line_t; cv: line_t; fv: line_t): boolean;
var used: 0..LINES;
begin
  if cache[x].copy then
    return fv = x;
  end;
  used := filter_used();
  if filter_frees(cv, x) then
    used := used - 1;
  end;
  if used < SF_WAYS then
    return fv = x;
  end;
  return fv != x & fv != cv & cache[fv].mesi = MI & cache[fv].copy & tracker[fv].kind = FREE;
end;

function fabric_lookup_ready(): boolean;
begin
  return req_n > 0 & !fab_reset & tracker[head_line()].kind = FREE;
end;

procedure pop_request();
begin
  for k := 0 to FAB_IDS-1 do
    if k + 1 < req_n then
      req_q[k] := req_q[k+1];
    end;
  end;
  req_n := req_n - 1;
  undefine req_q[req_n];
end;

procedure evict_cache_line(v: line_t);
begin
  assert tracker[v].kind = FREE "victim held by a transaction";
  if cache[v].mesi = MM then
    tracker[v].kind := WRITE_BACK;
    tracker[v].wstate := MM;
    tracker[v].buffer := cache[v].data;
    if cache[v].copy & FAULT != 1 then
      tracker[v].kind := WRITE_CLEAN;
      send_req(v, WRITE_CLEAN_FULL, false);
    else
      send_req(v, WRITE_BACK_FULL, false);
    end;
  elsif !cache[v].copy | FAULT = 1 then
    tracker[v].kind := EVICTING;
    send_req(v, EVICT, false);
  end;
  cache[v].mesi := MI;
  undefine cache[v].data;
end;

procedure evict_filter_entry(v: line_t);
begin
  assert tracker[v].kind = FREE "filter victim held by a transaction";
  cache[v].copy := false;
  tracker[v].kind := EVICTING;
  push_invalidate(v);
  send_req(v, EVICT, FAULT != 4);
end;

rule "port looks up a fabric read that hits"
  fabric_lookup_ready()
  & head_op() != FAB_WRITE_PARTIAL
  & cache[head_line()].mesi != MI
  & out_room()
==>
var
  id: fid_t;
  l: line_t;
begin
  id := req_q[0];
  l := head_line();
  push_read_data(l, id, head_op() = FAB_READ_SHARED, cache[l].data);
  if head_op() = FAB_READ_SHARED then
    cache[l].copy := true;
  end;
  pop_request();
end;

rule "port looks up a fabric store that hits"
  fabric_lookup_ready()
  & head_op() = FAB_WRITE_PARTIAL
  & cache[head_line()].mesi != MI
==>
var
  id: fid_t;
  l: line_t;
begin
  id := req_q[0];
  l := head_line();
  undefine tracker[l];
  tracker[l].kind := STORE;
  tracker[l].id := id;
  tracker[l].value := fab_ids[id].value;
  tracker[l].data_here := false;
  tracker[l].marked := false;
  tracker[l].orphan := false;
  if FAULT = 2 then
    tracker[l].buffer := cache[l].data;
  end;
  if cache[l].mesi = MS then
    tracker[l].phase := CLEAN_UNIQUE_SENT;
    send_req(l, CLEAN_UNIQUE, false);
  else
    tracker[l].phase := OWNED;
  end;
  pop_request();
end;

ruleset cv: line_t; fv: line_t do
  rule "port looks up a fabric request that misses"
    fabric_lookup_ready()
    & cache[head_line()].mesi = MI
    & cache_choice(head_line(), cv)
    & filter_choice(head_line(), cv, fv)
    & (fv = head_line() | out_room())
  ==>
  var
    id: fid_t;
    l: line_t;
  begin
    id := req_q[0];
    l := head_line();
    if cv != l then
      evict_cache_line(cv);
    end;
    if fv != l then
      evict_filter_entry(fv);
    end;

    undefine tracker[l];
    tracker[l].id := id;
    tracker[l].orphan := false;
    if head_op() = FAB_WRITE_PARTIAL then
      tracker[l].kind := STORE;
      tracker[l].phase := READ_UNIQUE_SENT;
      tracker[l].value := fab_ids[id].value;
      tracker[l].data_here := false;
      tracker[l].marked := false;
      send_req(l, READ_UNIQUE, false);
    else
      tracker[l].kind := READ;
      tracker[l].keep_copy := head_op() = FAB_READ_SHARED;
      send_req(l, READ_SHARED, false);
    end;
    pop_request();
  end;
end;

-- port: stores

ruleset l: line_t do
  rule "store data leaves the crossing"
    tracker[l].kind = STORE & !tracker[l].data_here & !tracker[l].orphan & !fab_reset
  ==>
  begin
    tracker[l].data_here := true;
  end;

  rule "store merges its bytes"
    tracker[l].kind = STORE & tracker[l].phase = OWNED & tracker[l].data_here
    & (tracker[l].orphan | out_room())
  ==>
  var base: data_t;
  begin
    if cache[l].mesi = ME | cache[l].mesi = MM then
      base := cache[l].data;
    else
      assert FAULT = 2 "store merges without ownership";
      base := tracker[l].buffer;
    end;
    assert fresh(base) "store merges into a stale line";
    assert home[l].cpu = CI & is_unique(home[l].dir) "store completes before it is globally visible";

    overwrite(l, true, false);
    cache[l].mesi := MM;
    cache[l].data := base;
    cache[l].data.lo := true;
    if !tracker[l].orphan then
      fab_ids[tracker[l].id].value := LATEST;
      push_write_done(l, tracker[l].id);
    end;
    free_entry(l);
  end;

  rule "store is looked up again"
    tracker[l].kind = STORE & tracker[l].phase = REPLAY & tracker[l].data_here
  ==>
  begin
    switch cache[l].mesi
    case MS:
      tracker[l].phase := CLEAN_UNIQUE_SENT;
      tracker[l].marked := false;
      send_req(l, CLEAN_UNIQUE, false);
    case MI:
      tracker[l].phase := READ_UNIQUE_SENT;
      send_req(l, READ_UNIQUE, false);
    else
      error "store replays while it owns the line";
    end;
  end;

  rule "orphaned store ends without writing"
    tracker[l].kind = STORE & tracker[l].orphan & !tracker[l].data_here
    & (tracker[l].phase = OWNED | tracker[l].phase = REPLAY)
  ==>
  begin
    free_entry(l);
  end;
end;

-- port: responses from the home

ruleset l: line_t do
  rule "port takes rxrsp"
    rxrsp[l].op != RSP_NONE
  ==>
  var
    op: rsp_op_t;
    state: chi_t;
  begin
    op := rxrsp[l].op;
    undefine state;
    if op = COMP then
      state := rxrsp[l].state;
    end;
    undefine rxrsp[l];
    rxrsp[l].op := RSP_NONE;

    if op = COMP then
      if tracker[l].kind = STORE & tracker[l].phase = CLEAN_UNIQUE_SENT then
        assert state = CUC "CleanUnique completed without UC";
        send_comp_ack(l);
        if tracker[l].marked then
          tracker[l].phase := REPLAY;
          tracker[l].marked := false;
        elsif cache[l].mesi = MS then
          cache[l].mesi := ME;
          tracker[l].phase := OWNED;
        else
          assert FAULT = 2 "CleanUnique completes on a line that was taken";
          tracker[l].phase := OWNED;
        end;
      elsif tracker[l].kind = EVICTING & txreq[l].op = REQ_NONE then
        free_entry(l);
      else
        error "Comp unexpected";
      end;
    else
      if (tracker[l].kind = WRITE_BACK | tracker[l].kind = WRITE_CLEAN) & txreq[l].op = REQ_NONE then
        assert txdat[l].op = TXDAT_NONE "txdat slot busy";
        txdat[l].op := COPY_BACK_WR_DATA;
        txdat[l].held := false;
        switch tracker[l].wstate
        case MM:
          txdat[l].state := CUD;
          txdat[l].pass_dirty := true;
          txdat[l].data := tracker[l].buffer;
        case MS:
          txdat[l].state := CSC;
          txdat[l].pass_dirty := false;
          txdat[l].data := tracker[l].buffer;
        else
          txdat[l].state := CI;
          txdat[l].pass_dirty := false;
        end;
        free_entry(l);
      else
        error "CompDBIDResp unexpected";
      end;
    end;
  end;

  rule "port takes CompData"
    rxdat[l].valid
    & (tracker[l].kind != READ | tracker[l].orphan | out_room())
  ==>
  var
    state: chi_t;
    d: data_t;
  begin
    state := rxdat[l].state;
    d := rxdat[l].data;
    undefine rxdat[l];
    rxdat[l].valid := false;

    if tracker[l].kind = READ then
      assert state != CI "CompData with state I";
      cache[l].mesi := to_mesi(state);
      cache[l].data := d;
      if !tracker[l].orphan then
        if tracker[l].keep_copy then
          cache[l].copy := true;
        end;
        push_read_data(l, tracker[l].id, tracker[l].keep_copy, d);
      end;
      send_comp_ack(l);
      free_entry(l);
    elsif tracker[l].kind = STORE & tracker[l].phase = READ_UNIQUE_SENT then
      assert is_unique(state) "ReadUnique filled without ownership";
      cache[l].mesi := to_mesi(state);
      cache[l].data := d;
      if FAULT = 2 then
        tracker[l].buffer := d;
      end;
      send_comp_ack(l);
      tracker[l].phase := OWNED;
    else
      error "CompData unexpected";
    end;
  end;
end;

-- port: words toward the fabric

rule "word enters the bridge"
  out_n > 0 & (stream_n < STREAM_DEPTH | fab_reset)
==>
var w: word_t;
begin
  w := out_q[0];
  for k := 0 to OUT_DEPTH-1 do
    if k + 1 < out_n then
      out_q[k] := out_q[k+1];
    end;
  end;
  out_n := out_n - 1;
  undefine out_q[out_n];

  if w.kind = INVALIDATE then
    release_held(w.line);
  end;
  if !fab_reset then
    stream[stream_n] := w;
    stream_n := stream_n + 1;
  end;
end;

-- home

procedure send_snoop(l: line_t; op: snp_op_t; why: cpu_op_t);
begin
  assert rxsnp[l] = SNP_NONE "rxsnp slot busy";
  rxsnp[l] := op;
  home[l].phase := HOME_SNOOP;
  home[l].cpu_op := why;
end;

procedure cpu_full_write(l: line_t);
begin
  overwrite(l, true, true);
  home[l].cpu := CUD;
  home[l].cpu_data.lo := true;
  home[l].cpu_data.hi := true;
end;

procedure finish_cpu_op(l: line_t);
begin
  switch home[l].cpu_op
  case CPU_READ:
    assert !is_unique(home[l].dir) "SnpShared left the port unique";
    if home[l].dir = CI then home[l].cpu := CUC; else home[l].cpu := CSC; end;
    home[l].cpu_data := home[l].mem;
  case CPU_WRITE:
    assert home[l].dir = CI "SnpUnique left the port a copy";
    home[l].cpu := CUC;
    home[l].cpu_data := home[l].mem;
  case CPU_FULL_WRITE:
    assert home[l].dir = CI "SnpMakeInvalid left the port a copy";
    cpu_full_write(l);
  end;
  home[l].phase := HOME_IDLE;
  undefine home[l].cpu_op;
end;

procedure cpu_gives_up_line(l: line_t);
begin
  if home[l].cpu = CUD then
    home[l].mem := home[l].cpu_data;
  end;
  home[l].cpu := CI;
  undefine home[l].cpu_data;
end;

ruleset l: line_t do
  rule "cpu reads"
    l = cpu_line & home[l].phase = HOME_IDLE & home[l].cpu = CI
  ==>
  begin
    if is_unique(home[l].dir) then
      send_snoop(l, SNP_SHARED, CPU_READ);
    else
      if home[l].dir = CI then home[l].cpu := CUC; else home[l].cpu := CSC; end;
      home[l].cpu_data := home[l].mem;
    end;
  end;

  rule "cpu asks for ownership"
    l = cpu_line & home[l].phase = HOME_IDLE & (home[l].cpu = CI | home[l].cpu = CSC)
  ==>
  begin
    if home[l].dir != CI then
      send_snoop(l, SNP_UNIQUE, CPU_WRITE);
    else
      home[l].cpu := CUC;
      home[l].cpu_data := home[l].mem;
    end;
  end;

  rule "cpu writes a whole line"
    FULL_WRITES & l = cpu_line & home[l].phase = HOME_IDLE & (home[l].cpu = CI | home[l].cpu = CSC)
  ==>
  begin
    if home[l].dir != CI then
      send_snoop(l, SNP_MAKE_INVALID, CPU_FULL_WRITE);
    else
      cpu_full_write(l);
    end;
  end;

  rule "cpu writes"
    l = cpu_line & is_unique(home[l].cpu)
  ==>
  begin
    overwrite(l, false, true);
    home[l].cpu := CUD;
    home[l].cpu_data.hi := true;
  end;

  rule "cpu evicts"
    l = cpu_line & home[l].phase = HOME_IDLE & home[l].cpu != CI
  ==>
  begin
    cpu_gives_up_line(l);
  end;
end;

ruleset l: line_t; choice: boolean do
  rule "home takes a port request"
    home[l].phase = HOME_IDLE & txreq[l].op != REQ_NONE & !txreq[l].held
    & (!choice | txreq[l].op = READ_SHARED & home[l].cpu = CI
               | DIRTY_PASS & txreq[l].op = READ_UNIQUE & home[l].cpu = CUD)
  ==>
  var
    op: req_op_t;
    state: chi_t;
  begin
    op := txreq[l].op;
    undefine txreq[l];
    txreq[l].op := REQ_NONE;

    switch op
    case READ_SHARED:
      if home[l].cpu != CI then
        if home[l].cpu = CUD then home[l].mem := home[l].cpu_data; end;
        home[l].cpu := CSC;
        state := CSC;
      elsif choice then
        state := CUC;
      else
        state := CSC;
      end;
      rxdat[l].data := home[l].mem;
    case READ_UNIQUE:
      if choice then
        -- dirty data passed on without a memory update
        rxdat[l].data := home[l].cpu_data;
        home[l].cpu := CI;
        undefine home[l].cpu_data;
        state := CUD;
      else
        cpu_gives_up_line(l);
        rxdat[l].data := home[l].mem;
        state := CUC;
      end;
    case CLEAN_UNIQUE:
      cpu_gives_up_line(l);
      state := CUC;
    case WRITE_BACK_FULL, WRITE_CLEAN_FULL:
      assert rxrsp[l].op = RSP_NONE "rxrsp slot busy";
      rxrsp[l].op := COMP_DBID_RESP;
      home[l].phase := HOME_DATA;
      home[l].clean := op = WRITE_CLEAN_FULL;
    case EVICT:
      assert rxrsp[l].op = RSP_NONE "rxrsp slot busy";
      rxrsp[l].op := COMP;
      rxrsp[l].state := CI;
      home[l].dir := CI;
    end;

    if op = READ_SHARED | op = READ_UNIQUE then
      assert !rxdat[l].valid "rxdat slot busy";
      rxdat[l].valid := true;
      rxdat[l].state := state;
      home[l].dir := state;
      home[l].phase := HOME_ACK;
    elsif op = CLEAN_UNIQUE then
      assert rxrsp[l].op = RSP_NONE "rxrsp slot busy";
      rxrsp[l].op := COMP;
      rxrsp[l].state := state;
      home[l].dir := state;
      home[l].phase := HOME_ACK;
    end;
  end;
end;

ruleset l: line_t do
  rule "home takes txrsp"
    txrsp[l].op != TXRSP_NONE & !txrsp[l].held
  ==>
  var
    op: txrsp_op_t;
    state: chi_t;
  begin
    op := txrsp[l].op;
    undefine state;
    if op = SNP_RESP then
      state := txrsp[l].state;
    end;
    undefine txrsp[l];
    txrsp[l].op := TXRSP_NONE;

    if op = SNP_RESP then
      if home[l].phase != HOME_SNOOP then error "SnpResp unexpected"; end;
      home[l].dir := state;
      finish_cpu_op(l);
    else
      if home[l].phase != HOME_ACK then error "CompAck unexpected"; end;
      home[l].phase := HOME_IDLE;
    end;
  end;

  rule "home takes txdat"
    txdat[l].op != TXDAT_NONE & !txdat[l].held
  ==>
  var
    op: txdat_op_t;
    state: chi_t;
    dirty: boolean;
    d: data_t;
  begin
    op := txdat[l].op;
    state := txdat[l].state;
    dirty := txdat[l].pass_dirty;
    undefine d;
    if state != CI | dirty then
      d := txdat[l].data;
    end;
    undefine txdat[l];
    txdat[l].op := TXDAT_NONE;

    if dirty then
      home[l].mem := d;
    elsif state = CSC then
      assert fresh(d) "clean copy-back holds old data";
    end;

    if op = SNP_RESP_DATA then
      if home[l].phase != HOME_SNOOP then error "SnpRespData unexpected"; end;
      home[l].dir := state;
      finish_cpu_op(l);
    else
      if home[l].phase != HOME_DATA then error "CopyBackWrData unexpected"; end;
      if home[l].clean & state != CI then
        home[l].dir := CSC;
      else
        home[l].dir := CI;
      end;
      home[l].phase := HOME_IDLE;
      undefine home[l].clean;
    end;
  end;
end;

-- fabric

ruleset id: fid_t; l: line_t; op: fop_t do
  rule "fabric sends a request"
    !fab_reset & !orphans_left() & !fab_ids[id].busy
    & (op != FAB_READ_SHARED | !fab_copy[l].valid)
    & (op != FAB_READ_ONCE | READ_ONCE)
    & (op != FAB_WRITE_PARTIAL | FAB_STORES)
  ==>
  begin
    fab_ids[id].busy := true;
    fab_ids[id].op := op;
    fab_ids[id].line := l;
    if op = FAB_WRITE_PARTIAL then
      fab_ids[id].value := UNWRITTEN;
    end;
    req_q[req_n] := id;
    req_n := req_n + 1;
  end;
end;

rule "fabric takes a word"
  stream_n > 0 & !fab_reset
==>
var w: word_t;
begin
  w := stream[0];
  for k := 0 to STREAM_DEPTH-1 do
    if k + 1 < stream_n then
      stream[k] := stream[k+1];
    end;
  end;
  stream_n := stream_n - 1;
  undefine stream[stream_n];

  switch w.kind
  case READ_DATA:
    if !fab_ids[w.id].busy then error "read data for an id not in use"; end;
    if fab_ids[w.id].op = FAB_WRITE_PARTIAL | fab_ids[w.id].line != w.line then
      error "read data for another request";
    end;
    if fab_ids[w.id].op = FAB_READ_SHARED then
      fab_copy[w.line].valid := true;
      fab_copy[w.line].data := w.data;
    end;
    free_fid(w.id);
  case WRITE_DONE:
    if !fab_ids[w.id].busy then error "write completion for an id not in use"; end;
    if fab_ids[w.id].op != FAB_WRITE_PARTIAL | fab_ids[w.id].line != w.line then
      error "write completion for another request";
    end;
    assert fab_ids[w.id].value != UNWRITTEN "write completion before the store was merged";
    if fab_copy[w.line].valid then
      fab_copy[w.line].data.lo := fab_ids[w.id].value = LATEST;
    end;
    free_fid(w.id);
  case INVALIDATE:
    fab_copy[w.line].valid := false;
    undefine fab_copy[w.line].data;
  end;
end;

ruleset l: line_t do
  rule "fabric drops its copy"
    fab_copy[l].valid
  ==>
  begin
    fab_copy[l].valid := false;
    undefine fab_copy[l].data;
  end;
end;

rule "fab_rst_n asserted"
  FAB_RESET & !fab_reset
==>
begin
  fab_reset := true;
  if FAULT != 5 then
    for l: line_t do
      fab_copy[l].valid := false;
      undefine fab_copy[l].data;
    end;
  end;
  undefine stream;
  stream_n := 0;
  undefine req_q;
  req_n := 0;
  for i: fid_t do
    free_fid(i);
  end;
  for l: line_t do
    if holds_ways(l) then
      tracker[l].orphan := true;
    end;
  end;
  -- words made by lookups before the reset never reach the fabric
  if FAULT != 6 then
    for k := 0 to OUT_DEPTH-1 do
      if k < out_n then
        if out_q[k].kind = INVALIDATE then
          release_held(out_q[k].line);
        end;
      end;
    end;
    undefine out_q;
    out_n := 0;
  end;
end;

rule "fab_rst_n released"
  fab_reset
==>
begin
  fab_reset := false;
end;

ruleset c: line_t do
startstate
begin
  cpu_line := c;
  for l: line_t do
    undefine home[l];
    home[l].mem.lo := true;
    home[l].mem.hi := true;
    home[l].cpu := CI;
    home[l].dir := CI;
    home[l].phase := HOME_IDLE;

    undefine txreq[l];
    txreq[l].op := REQ_NONE;
    undefine txrsp[l];
    txrsp[l].op := TXRSP_NONE;
    undefine txdat[l];
    txdat[l].op := TXDAT_NONE;
    rxsnp[l] := SNP_NONE;
    undefine rxrsp[l];
    rxrsp[l].op := RSP_NONE;
    undefine rxdat[l];
    rxdat[l].valid := false;

    undefine cache[l];
    cache[l].mesi := MI;
    cache[l].copy := false;
    undefine tracker[l];
    tracker[l].kind := FREE;

    undefine fab_copy[l];
    fab_copy[l].valid := false;
  end;
  undefine out_q;
  out_n := 0;
  undefine stream;
  stream_n := 0;
  undefine req_q;
  req_n := 0;
  for i: fid_t do
    undefine fab_ids[i];
    fab_ids[i].busy := false;
  end;
  fab_reset := false;
end;
end;

-- properties

invariant "one writer"
  forall l: line_t do
    (is_unique(home[l].cpu) -> cache[l].mesi = MI)
    & ((cache[l].mesi = ME | cache[l].mesi = MM) -> home[l].cpu = CI)
    & ((is_unique(home[l].cpu) & fab_copy[l].valid) -> invalidate_after(l, 0))
  end;

invariant "one dirty copy"
  forall l: line_t do dirty_count(l) <= 1 end;

invariant "memory holds the latest data of a clean line"
  forall l: line_t do
    (dirty_count(l) = 0 & !(home[l].phase = HOME_SNOOP & home[l].cpu_op = CPU_FULL_WRITE))
    -> fresh(home[l].mem)
  end;

invariant "every cached copy holds the latest data"
  forall l: line_t do
    (home[l].cpu != CI -> fresh(home[l].cpu_data))
    & (cache[l].mesi != MI -> fresh(cache[l].data))
    & (rxdat[l].valid -> fresh(rxdat[l].data))
    & (isundefined(txdat[l].data.lo) | fresh(txdat[l].data))
  end;

invariant "a waiting write-back holds the latest data"
  forall l: line_t do
    ((tracker[l].kind = WRITE_BACK | tracker[l].kind = WRITE_CLEAN) & FAULT != 3)
    -> (tracker[l].wstate = MI
        | fresh(tracker[l].buffer))
  end;

invariant "no stale fabric copy without an invalidation behind it"
  forall l: line_t do
    (fab_copy[l].valid & !invalidate_after(l, 0)) -> current(l, fab_copy[l].data)
  end;

invariant "no stale shared read data without an invalidation behind it"
  (forall k: 0..STREAM_DEPTH-1 do
    (k < stream_n) ->
      (stream[k].kind != READ_DATA | !stream[k].keep
       | invalidate_after(stream[k].line, k + 1) | current(stream[k].line, stream[k].data))
  end)
  & (forall k: 0..OUT_DEPTH-1 do
    (k < out_n) ->
      (out_q[k].kind != READ_DATA | !out_q[k].keep
       | invalidate_after(out_q[k].line, k + STREAM_DEPTH + 1) | current(out_q[k].line, out_q[k].data))
  end);

invariant "ways in use fit the set"
  cache_used() <= LC_WAYS & filter_used() <= SF_WAYS;

liveness "every transaction can finish"
  forall l: line_t do
    home[l].phase = HOME_IDLE & tracker[l].kind = FREE & txreq[l].op = REQ_NONE
  end
  & out_n = 0 & stream_n = 0 & req_n = 0;

-- collisions the run must reach

function read_data_then_invalidate(): boolean;
var
  seen: array [line_t] of boolean;
begin
  for l: line_t do seen[l] := false; end;
  for k := 0 to STREAM_DEPTH-1 do
    if k < stream_n then
      if stream[k].kind = INVALIDATE & seen[stream[k].line] then return true; end;
      if stream[k].kind = READ_DATA then seen[stream[k].line] := true; end;
    end;
  end;
  for k := 0 to OUT_DEPTH-1 do
    if k < out_n then
      if out_q[k].kind = INVALIDATE & seen[out_q[k].line] then return true; end;
      if out_q[k].kind = READ_DATA then seen[out_q[k].line] := true; end;
    end;
  end;
  return false;
end;

cover "snoop meets WriteBackFull"
  !FAB_STORES | exists l: line_t do tracker[l].kind = WRITE_BACK & tracker[l].wstate != MM end;

cover "snoop meets WriteCleanFull"
  !FAB_STORES | exists l: line_t do tracker[l].kind = WRITE_CLEAN & tracker[l].wstate != MM end;

cover "CleanUnique completes after its line was taken"
  !FAB_STORES
  | exists l: line_t do
      tracker[l].kind = STORE & tracker[l].phase = REPLAY & tracker[l].data_here & cache[l].mesi = MI
      & home[l].dir = CUC
    end;

cover "fabric copy outlives its cache line"
  exists l: line_t do cache[l].mesi = MI & cache[l].copy & fab_copy[l].valid & home[l].cpu != CI end;

cover "filter victim waits for its invalidation"
  LINES < 3 | exists l: line_t do tracker[l].kind = EVICTING & txreq[l].op = EVICT & txreq[l].held end;

cover "snoop meets a waiting Evict"
  exists l: line_t do tracker[l].kind = EVICTING & rxsnp[l] != SNP_NONE end;

cover "invalidation follows read data of its line"
  read_data_then_invalidate();

cover "fabric reset with a transaction open"
  !FAB_RESET | fab_reset & orphans_left();

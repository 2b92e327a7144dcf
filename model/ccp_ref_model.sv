package ccp_ref_model;

  import ccp_pkg::*;

  typedef logic [ADDR_W-1:0] line_addr_t;
  typedef logic [LINE_W-1:0] line_t;
  typedef logic [63:0] byte_mask_t;

  // what the port is known to have done to a line since its last grant
  typedef enum int {
    SNOOP_NONE,
    SNOOP_SHARED_DATA,
    SNOOP_SHARED_CLEAN,
    SNOOP_INVALID_DATA,
    SNOOP_INVALID_CLEAN
  } snoop_history_e;

  // one fabric store, in the order the port accepted it
  typedef struct {
    line_t data;
    byte_mask_t mask;
    realtime accepted;
    bit completed;
    realtime completed_at;
    bit settled;
    bit optional;
  } store_t;

  // a value of the line that the home knows, and the stores it already holds
  typedef struct {
    line_t value;
    int first_pending;
    realtime from_time;
    realtime until_time;
    bit current;
  } base_t;

  class line_record;
    line_addr_t addr;
    store_t stores[$];
    base_t bases[$];
    logic [1:0] home_state;
    logic [3:0] seen;
    bit granted_dirty;
    bit stale_unique;
    snoop_history_e history;
    line_t snooped_value;
    int reads;
    int fills;
    bit fill_requested;
    realtime fill_times[$];
  endclass

  line_record lines[line_addr_t];
  int max_optional = 6;

  // deterministic memory contents earlier any write
  function automatic line_t initial_value(line_addr_t addr);
    line_t value;
    logic [31:0] word;
    for (int i = 0; i < 16; i++) begin
      word = addr[31:0] * 32'h9E3779B1 + {26'd0, addr[37:32]} * 32'h85EBCA6B + i * 32'hC2B2AE35;
      word = word ^ (word >> 15);
      word = word * 32'h2C1B3C6D;
      value[i*32 +: 32] = word ^ (word >> 12);
    end
    return value;
  endfunction

  function automatic line_t merge(line_t base, line_t data, byte_mask_t mask);
    line_t result = base;
    for (int b = 0; b < 64; b++) begin
      if (mask[b]) result[b*8 +: 8] = data[b*8 +: 8];
    end
    return result;
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      ST_I: return "I";
      ST_SC: return "SC";
      ST_UC: return "UC";
      default: return "UD";
    endcase
  endfunction

  function automatic line_record line_of(line_addr_t addr);
    line_record rec;
    base_t first;
    if (lines.exists(addr)) return lines[addr];
    rec = new;
    rec.addr = addr;
    rec.home_state = ST_I;
    rec.seen = 4'b0001;
    rec.granted_dirty = 0;
    rec.stale_unique = 0;
    rec.history = SNOOP_NONE;
    rec.snooped_value = '0;
    rec.reads = 0;
    rec.fills = 0;
    rec.fill_requested = 0;
    first.value = initial_value(addr);
    first.first_pending = 0;
    first.from_time = 0.0;
    first.until_time = 0.0;
    first.current = 1;
    rec.bases.push_back(first);
    lines[addr] = rec;
    return rec;
  endfunction

  function automatic line_t latest_value(line_addr_t addr);
    line_record rec = line_of(addr);
    return rec.bases[rec.bases.size()-1].value;
  endfunction

  function automatic logic [1:0] home_state(line_addr_t addr);
    if (!lines.exists(addr)) return ST_I;
    return lines[addr].home_state;
  endfunction

  function automatic void set_state(line_record rec, logic [1:0] state);
    rec.home_state = state;
    rec.seen[state] = 1'b1;
  endfunction

  function automatic void new_base(line_record rec, line_t value, int first_pending, realtime now);
    base_t next;
    rec.bases[rec.bases.size()-1].current = 0;
    rec.bases[rec.bases.size()-1].until_time = now;
    next.value = value;
    next.first_pending = first_pending;
    next.from_time = now;
    next.until_time = now;
    next.current = 1;
    rec.bases.push_back(next);
  endfunction

  // stores accepted but not yet in the latest base
  function automatic void pending_stores(line_record rec, ref int list[$]);
    int first = rec.bases[rec.bases.size()-1].first_pending;
    list.delete();
    for (int k = first; k < rec.stores.size(); k++) begin
      if (!rec.stores[k].settled) list.push_back(k);
    end
  endfunction

  function automatic bit completed_unsettled(line_record rec, realtime earlier);
    int list[$];
    pending_stores(rec, list);
    foreach (list[i]) begin
      if (rec.stores[list[i]].completed && rec.stores[list[i]].completed_at < earlier && !rec.stores[list[i]].optional)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit any_unsettled(line_record rec, realtime earlier);
    int list[$];
    pending_stores(rec, list);
    foreach (list[i]) begin
      if (rec.stores[list[i]].accepted < earlier) return 1;
    end
    return 0;
  endfunction

  // value of base b with stores[first .. limit-1] applied, optional ones chosen by choice
  function automatic line_t apply_stores(line_record rec, line_t value, int first, int limit, int unsigned choice,
                                         ref int optional_seen);
    line_t result = value;
    optional_seen = 0;
    for (int k = first; k < limit; k++) begin
      if (rec.stores[k].optional) begin
        if (choice[optional_seen]) result = merge(result, rec.stores[k].data, rec.stores[k].mask);
        optional_seen++;
      end else begin
        result = merge(result, rec.stores[k].data, rec.stores[k].mask);
      end
    end
    return result;
  endfunction

  function automatic int count_optional(line_record rec, int first, int limit);
    int n = 0;
    for (int k = first; k < limit; k++) if (rec.stores[k].optional) n++;
    return n;
  endfunction

  // data leaving the port: it must be the latest base with a prefix of the pending stores merged
  function automatic string settle_epoch(line_record rec, line_t value, realtime now);
    int list[$];
    int must;
    int optional_seen;
    line_t base;
    line_t candidate;
    int first;
    pending_stores(rec, list);
    base = rec.bases[rec.bases.size()-1].value;
    first = rec.bases[rec.bases.size()-1].first_pending;
    must = 0;
    foreach (list[i]) begin
      if (rec.stores[list[i]].completed && rec.stores[list[i]].completed_at < now && !rec.stores[list[i]].optional)
        must = i + 1;
    end
    for (int m = must; m <= list.size(); m++) begin
      int limit = (m == 0) ? first : list[m-1] + 1;
      int options = count_optional(rec, first, limit);
      if (options > max_optional) options = max_optional;
      for (int unsigned choice = 0; choice < (32'd1 << options); choice++) begin
        candidate = apply_stores(rec, base, first, limit, choice, optional_seen);
        if (candidate == value) begin
          for (int k = first; k < limit; k++) rec.stores[k].settled = 1;
          new_base(rec, value, limit, now);
          return "";
        end
      end
    end
    return $sformatf("line %h: data from the port is not the granted value with any prefix of its %0d pending stores",
                     rec.addr, list.size());
  endfunction

  function automatic bit dirty_allowed(line_record rec, realtime now);
    if (!(rec.home_state inside {ST_UC, ST_UD}) && !(rec.seen[ST_UC] || rec.seen[ST_UD])) return 0;
    if (rec.granted_dirty) return 1;
    return any_unsettled(rec, now);
  endfunction

  // requests on txreq, checked against every state the port held since its previous request
  // a request may have been decided after a snoop whose response is still on its way
  function automatic string port_request(line_addr_t addr, logic [3:0] opcode, logic [3:0] snoop_open, realtime now);
    line_record rec = line_of(addr);
    logic [3:0] seen = rec.seen | (4'b0001 << rec.home_state);
    string problem = "";
    if (snoop_open == SNP_SHARED) seen = seen | 4'b0011;
    else if (snoop_open != 4'd0) seen = seen | 4'b0001;
    case (opcode)
      REQ_READ_SHARED, REQ_READ_UNIQUE: begin
        // a clean unique line with a fabric copy can leave the cache silently, so UC may stand for a filter entry alone
        if (!(seen[ST_I] || seen[ST_SC] || seen[ST_UC]))
          problem = "fill request for a line the port holds dirty";
      end
      REQ_CLEAN_UNIQUE: begin
        if (!seen[ST_SC]) problem = "CleanUnique for a line the port did not hold shared";
      end
      REQ_WRITE_BACK_FULL, REQ_WRITE_CLEAN_FULL: begin
        if (!(seen[ST_UC] || seen[ST_UD])) problem = "write-back of a line the port never held unique";
      end
      REQ_EVICT: begin
        if (!(seen[ST_SC] || seen[ST_UC])) problem = "Evict of a line the port did not hold clean";
        else if (snoop_open == 4'd0 && completed_unsettled(rec, now))
          problem = "Evict of a line holding completed fabric stores";
      end
      default: problem = $sformatf("unknown request opcode %0d", opcode);
    endcase
    rec.seen = 4'b0001 << rec.home_state;
    if (opcode inside {REQ_READ_SHARED, REQ_READ_UNIQUE}) rec.fill_requested = 1;
    if (problem != "") return $sformatf("line %h (home state %s): %s", addr, state_name(rec.home_state), problem);
    return "";
  endfunction

  // CompData sent: returns the data to send
  function automatic line_t grant_fill(line_addr_t addr, logic [1:0] state, realtime now);
    line_record rec = line_of(addr);
    set_state(rec, state);
    rec.granted_dirty = (state == ST_UD);
    rec.stale_unique = 0;
    rec.history = SNOOP_NONE;
    rec.fills++;
    rec.fill_requested = 0;
    rec.fill_times.push_back(now);
    return latest_value(addr);
  endfunction

  // Comp for CleanUnique; a port that lost the line meanwhile holds nothing
  function automatic void grant_clean_unique(line_addr_t addr, realtime now);
    line_record rec = line_of(addr);
    rec.stale_unique = (rec.home_state == ST_I);
    set_state(rec, ST_UC);
    rec.granted_dirty = 0;
    rec.history = SNOOP_NONE;
  endfunction

  function automatic void evict_done(line_addr_t addr, realtime now);
    line_record rec = line_of(addr);
    set_state(rec, ST_I);
    rec.stale_unique = 0;
  endfunction

  function automatic string snoop_response(line_addr_t addr, logic [3:0] snoop, bit with_data, logic [1:0] state,
                                           bit pass_dirty, line_t data, realtime now);
    line_record rec = line_of(addr);
    logic [1:0] earlier = rec.home_state;
    bit invalidating = (snoop != SNP_SHARED);
    string problem = "";
    string settle;

    if (with_data) begin
      if (!(earlier inside {ST_UC, ST_UD}))
        problem = "SnpRespData for a line the port did not hold unique";
      else if (snoop == SNP_MAKE_INVALID)
        problem = "SnpRespData for SnpMakeInvalid";
      else if (!pass_dirty)
        problem = "SnpRespData without pass_dirty";
      else if (state != (invalidating ? ST_I : ST_SC))
        problem = $sformatf("SnpRespData with state %s", state_name(state));
      else if (!dirty_allowed(rec, now))
        problem = "dirty data for a line the port never held dirty";
      else begin
        settle = settle_epoch(rec, data, now);
        if (settle != "") problem = settle;
      end
    end else begin
      if (pass_dirty) problem = "SnpResp with pass_dirty";
      else if (!(state == ST_I || (!invalidating && state == ST_SC)))
        problem = $sformatf("SnpResp with state %s", state_name(state));
      else if (earlier == ST_I && state != ST_I)
        problem = "SnpResp SC for a line the port does not hold";
      else if (snoop != SNP_MAKE_INVALID && earlier == ST_UD)
        problem = "dataless response for a line granted dirty";
      else if (snoop != SNP_MAKE_INVALID && earlier inside {ST_UC, ST_UD} && completed_unsettled(rec, now))
        problem = "dataless response for a line holding completed fabric stores";
    end

    // a dataless invalidation of a unique line drops whatever was merged into it
    if (problem == "" && !with_data && snoop == SNP_MAKE_INVALID && earlier inside {ST_UC, ST_UD}) begin
      int list[$];
      int last_gone = -1;
      pending_stores(rec, list);
      foreach (list[i]) begin
        if (rec.stores[list[i]].completed && rec.stores[list[i]].completed_at < now) last_gone = list[i];
      end
      foreach (list[i]) begin
        if (list[i] <= last_gone) rec.stores[list[i]].settled = 1;
        else rec.stores[list[i]].optional = 1;
      end
      new_base(rec, latest_value(addr), last_gone + 1 > rec.bases[rec.bases.size()-1].first_pending ?
               last_gone + 1 : rec.bases[rec.bases.size()-1].first_pending, now);
    end

    if (with_data) begin
      rec.history = invalidating ? SNOOP_INVALID_DATA : SNOOP_SHARED_DATA;
      rec.snooped_value = data;
    end else if (invalidating || state == ST_I) begin
      rec.history = SNOOP_INVALID_CLEAN;
    end else if (rec.history == SNOOP_NONE) begin
      rec.history = SNOOP_SHARED_CLEAN;
    end

    if (invalidating || state == ST_I) begin
      set_state(rec, ST_I);
      rec.stale_unique = 0;
    end else begin
      set_state(rec, ST_SC);
    end
    rec.granted_dirty = 0;

    if (problem != "")
      return $sformatf("line %h (home state %s), snoop %0d: %s", addr, state_name(earlier), snoop, problem);
    return "";
  endfunction

  // CopyBackWrData of a WriteBackFull or WriteCleanFull
  function automatic string copy_back(line_addr_t addr, logic [3:0] request, logic [1:0] state, bit pass_dirty,
                                      logic [63:0] enables, line_t data, realtime now);
    line_record rec = line_of(addr);
    logic [1:0] earlier = rec.home_state;
    string problem = "";
    bit keeps_copy = (request == REQ_WRITE_CLEAN_FULL);
    case (rec.history)
      SNOOP_NONE: begin
        if (state != ST_UD || !pass_dirty)
          problem = $sformatf("copy-back state %s pass_dirty %0d, dirty data expected", state_name(state), pass_dirty);
        else if (enables != '1) problem = "dirty copy-back without every byte enabled";
        else if (!dirty_allowed(rec, now)) problem = "dirty copy-back for a line the port never held dirty";
        else problem = settle_epoch(rec, data, now);
        if (problem == "") set_state(rec, keeps_copy ? ST_SC : ST_I);
      end
      SNOOP_SHARED_DATA: begin
        if (state != ST_SC || pass_dirty)
          problem = $sformatf("copy-back after SnpShared took the data has state %s pass_dirty %0d",
                              state_name(state), pass_dirty);
        else if (enables != '1) problem = "clean copy-back without every byte enabled";
        else if (data != rec.snooped_value) problem = "clean copy-back differs from the data the snoop took";
        set_state(rec, keeps_copy ? ST_SC : ST_I);
      end
      SNOOP_INVALID_DATA, SNOOP_INVALID_CLEAN: begin
        if (state != ST_I || pass_dirty)
          problem = $sformatf("copy-back after an invalidating snoop has state %s pass_dirty %0d",
                              state_name(state), pass_dirty);
        else if (enables != '0) problem = "copy-back after an invalidating snoop has bytes enabled";
        set_state(rec, ST_I);
      end
      default: begin
        problem = "write-back of a line whose snoop response was clean";
        set_state(rec, ST_I);
      end
    endcase
    rec.granted_dirty = 0;
    if (rec.home_state == ST_I) rec.stale_unique = 0;
    if (problem != "") return $sformatf("line %h (home state %s): %s", addr, state_name(earlier), problem);
    return "";
  endfunction

  // another core stored to the line while the port held nothing
  function automatic string home_write(line_addr_t addr, line_t value, realtime now);
    line_record rec = line_of(addr);
    if (rec.home_state != ST_I)
      return $sformatf("line %h: home write while the port holds %s", addr, state_name(rec.home_state));
    new_base(rec, value, rec.bases[rec.bases.size()-1].first_pending, now);
    return "";
  endfunction

  // core reset: the port loses every line and every store it had not written back
  function automatic void core_reset(realtime now);
    foreach (lines[addr]) begin
      line_record rec = lines[addr];
      for (int k = 0; k < rec.stores.size(); k++) rec.stores[k].settled = 1;
      new_base(rec, latest_value(addr), rec.stores.size(), now);
      set_state(rec, ST_I);
      rec.seen = 4'b0001;
      rec.granted_dirty = 0;
      rec.stale_unique = 0;
      rec.history = SNOOP_NONE;
      rec.fill_requested = 0;
    end
  endfunction

  // status word after a core reset: stores accepted since are cancelled too
  function automatic void fabric_cancel_all(realtime now);
    foreach (lines[addr]) begin
      line_record rec = lines[addr];
      bit any = 0;
      for (int k = 0; k < rec.stores.size(); k++) begin
        if (!rec.stores[k].settled) begin
          rec.stores[k].settled = 1;
          any = 1;
        end
      end
      if (any) new_base(rec, latest_value(addr), rec.stores.size(), now);
    end
  endfunction

  // fabric reset: an open store may or may not reach the line
  function automatic void fabric_orphan_all(realtime now);
    foreach (lines[addr]) begin
      line_record rec = lines[addr];
      for (int k = 0; k < rec.stores.size(); k++) begin
        if (!rec.stores[k].settled && !rec.stores[k].completed) rec.stores[k].optional = 1;
      end
    end
  endfunction

  function automatic int store_accept(line_addr_t addr, line_t data, byte_mask_t mask, realtime now);
    line_record rec = line_of(addr);
    store_t store;
    store.data = data;
    store.mask = mask;
    store.accepted = now;
    store.completed = 0;
    store.completed_at = 0.0;
    store.settled = 0;
    store.optional = 0;
    rec.stores.push_back(store);
    return rec.stores.size() - 1;
  endfunction

  // A store completes once its bytes are in a line held unique, so until its bytes leave the port in dirty data the
  // home must still record the port as UC or UD.
  function automatic string store_complete(line_addr_t addr, int index, realtime now);
    line_record rec = line_of(addr);
    rec.stores[index].completed = 1;
    rec.stores[index].completed_at = now;
    if (!rec.stores[index].settled && !rec.stores[index].optional && !(rec.home_state inside {ST_UC, ST_UD}))
      return $sformatf("line %h: store completed while the home records the port as %s, so its bytes were merged without ownership",
                       addr, state_name(rec.home_state));
    return "";
  endfunction

  // a fill requested from the home and not yet served
  function automatic bit fill_waiting(line_addr_t addr);
    if (!lines.exists(addr)) return 0;
    return lines[addr].fill_requested;
  endfunction

  function automatic realtime fill_served_after(line_addr_t addr, realtime earliest);
    line_record rec = line_of(addr);
    foreach (rec.fill_times[i]) if (rec.fill_times[i] >= earliest) return rec.fill_times[i];
    return 0.0;
  endfunction

  function automatic int read_position(line_addr_t addr);
    return line_of(addr).stores.size();
  endfunction

  // read data must be a value of the line between the request and its response, with the stores accepted earlier it
  function automatic string read_check(line_addr_t addr, line_t value, int position, realtime accepted, realtime answered);
    line_record rec = line_of(addr);
    int optional_seen;
    int tried = 0;
    rec.reads++;
    for (int b = rec.bases.size() - 1; b >= 0; b--) begin
      base_t base = rec.bases[b];
      if (base.from_time > answered) continue;
      if (!base.current && base.until_time < accepted) break;
      if (base.first_pending > position) continue;
      begin
        int options = count_optional(rec, base.first_pending, position);
        if (options > max_optional) options = max_optional;
        for (int unsigned choice = 0; choice < (32'd1 << options); choice++) begin
          tried++;
          if (apply_stores(rec, base.value, base.first_pending, position, choice, optional_seen) == value) return "";
        end
      end
    end
    return $sformatf("line %h: read data is no value the line held between request and response (%0d candidates)",
                     addr, tried);
  endfunction

  // the value the line must hold once every store has completed, or 0 if it is not decided
  function automatic bit settled_value(line_addr_t addr, ref line_t value);
    line_record rec = line_of(addr);
    int list[$];
    int optional_seen;
    pending_stores(rec, list);
    foreach (list[i]) if (rec.stores[list[i]].optional || !rec.stores[list[i]].completed) return 0;
    value = apply_stores(rec, latest_value(addr), rec.bases[rec.bases.size()-1].first_pending, rec.stores.size(), 0,
                         optional_seen);
    return 1;
  endfunction

  function automatic void line_addresses(ref line_addr_t list [$]);
    list.delete();
    foreach (lines[addr]) list.push_back(addr);
  endfunction

  // stores to a line accepted at or after a position, for the fabric's own copy
  function automatic line_t apply_later_stores(line_addr_t addr, line_t value, int position);
    line_record rec = line_of(addr);
    line_t result = value;
    for (int k = position; k < rec.stores.size(); k++) result = merge(result, rec.stores[k].data, rec.stores[k].mask);
    return result;
  endfunction

endpackage

module ccp_fabric_model
  import ccp_pkg::*;
  import ccp_bench_pkg::*;
(
  input  logic fab_clk,
  input  logic fab_strobe,
  input  logic fab_rst_n,
  input  logic core_rst_n,

  output logic fab_req_valid,
  input  logic fab_req_ready,
  output logic [1:0] fab_req_opcode,
  output logic [FID_W-1:0] fab_req_id,
  output logic [ADDR_W-1:0] fab_req_addr,
  output logic fab_wdat_valid,
  input  logic fab_wdat_ready,
  output logic [BEAT_W-1:0] fab_wdat_data,
  output logic [STRB_W-1:0] fab_wdat_strb,
  output logic fab_wdat_last,
  input  logic fab_rsp_valid,
  output logic fab_rsp_ready,
  input  logic [1:0] fab_rsp_kind,
  input  logic [FID_W-1:0] fab_rsp_id,
  input  logic [ADDR_W-1:0] fab_rsp_addr,
  input  logic [BEAT_W-1:0] fab_rsp_data,
  input  logic fab_rsp_last
);

  typedef ccp_ref_model::line_addr_t line_addr_t;
  typedef ccp_ref_model::line_t line_t;

  localparam int QUEUED = 0;
  localparam int PRESENTED = 1;
  localparam int ACCEPTED = 2;
  localparam int DONE = 3;
  localparam int CANCELLED = 4;

  // knobs
  int unsigned request_stall_pm /* verilator public_flat_rw */ = 0;
  int unsigned data_stall_pm /* verilator public_flat_rw */ = 0;
  int unsigned ready_pm /* verilator public_flat_rw */ = 1000;
  bit ready_block /* verilator public_flat_rw */ = 0;
  bit data_early /* verilator public_flat_rw */ = 1;
  int unsigned copy_drop_pm /* verilator public_flat_rw */ = 0;
  int unsigned random_pm /* verilator public_flat_rw */ = 0;
  int unsigned random_outstanding /* verilator public_flat_rw */ = 12;
  int unsigned random_store_pm /* verilator public_flat_rw */ = 400;
  line_addr_t pool [$];
  int unsigned old_words_allowed = 4;
  real orphan_margin_ns = 4.0;
  bit present_in_reset /* verilator public_flat_rw */ = 0;

  // tickets, one per request the test or the generator makes
  logic [1:0] ticket_op [$];
  line_addr_t ticket_addr [$];
  line_t ticket_data [$];
  logic [63:0] ticket_mask [$];
  logic [63:0] ticket_strobes [$];
  int ticket_state [$];
  int ticket_id [$];
  realtime ticket_accepted [$];
  realtime ticket_done [$];
  line_t ticket_result [$];
  int ticket_position [$];
  int ticket_store [$];
  bit ticket_hold_data [$];
  int ticket_beats_sent [$];
  bit ticket_copy_before [$];

  int issue_queue [$];
  int data_ticket [$];
  int data_beat [$];

  bit id_open [32];
  int id_ticket [32];
  int id_beats [32];
  logic [BEAT_W-1:0] id_beat0 [32];
  int next_id = 0;

  line_t copies [line_addr_t];

  // reset bookkeeping
  bit in_reset = 0;
  bit core_reset_pending = 0;
  bit fab_status_pending = 0;
  int edges_since_core_reset = 0;
  bit old_word_held = 0;
  bit fab_rsp_valid_seen = 0;
  bit fab_rsp_ready_seen = 0;
  bit core_reset_fell = 1;
  bit core_status_repeat = 0;
  int status_core = 0;
  int status_fabric = 0;
  int status_repeats = 0;

  // lines whose only ReadShared was orphaned before its fill, and sets that orphans may still use
  realtime orphaned_fill [line_addr_t];
  bit orphan_set [256];
  int invalidations_of [line_addr_t];
  realtime invalidated_at [line_addr_t];

  // statistics
  longint edge_now = 0;
  int words_received = 0;
  int invalidations = 0;
  int read_words = 0;
  int reads_done = 0;
  int stores_done = 0;
  int cancelled = 0;
  bit measure_on /* verilator public_flat_rw */ = 0;
  bit armed /* verilator public_flat_rw */ = 0;
  int measure_words /* verilator public_flat_rw */ = 0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint last_word_edge = 0;
  int stores_accepted = 0;
  int beats_taken = 0;
  int beats_owed = 0;
  int accepted_total = 0;

  logic next_req_valid = 0;
  logic [1:0] next_req_opcode = '0;
  logic [FID_W-1:0] next_req_id = '0;
  logic [ADDR_W-1:0] next_req_addr = '0;
  logic next_wdat_valid = 0;
  logic [BEAT_W-1:0] next_wdat_data = '0;
  logic [STRB_W-1:0] next_wdat_strb = '0;
  logic next_wdat_last = 0;
  logic next_rsp_ready = 0;

  initial begin
    fab_req_valid = 0;
    fab_req_opcode = '0;
    fab_req_id = '0;
    fab_req_addr = '0;
    fab_wdat_valid = 0;
    fab_wdat_data = '0;
    fab_wdat_strb = '0;
    fab_wdat_last = 0;
    fab_rsp_ready = 0;
    for (int i = 0; i < 32; i++) begin
      id_open[i] = 0;
      id_beats[i] = 0;
    end
  end

  function automatic int submit(logic [1:0] opcode, line_addr_t addr, line_t data, logic [63:0] mask, bit hold_data);
    int ticket = ticket_op.size();
    ticket_op.push_back(opcode);
    ticket_addr.push_back(addr);
    ticket_data.push_back(data);
    ticket_mask.push_back(opcode == FOP_WRITE_LINE ? '1 : mask);
    // strobes of a WriteLine are ignored by the port, so they are left random
    ticket_strobes.push_back(opcode == FOP_WRITE_LINE ? {random32(), random32()} : mask);
    ticket_state.push_back(QUEUED);
    ticket_id.push_back(-1);
    ticket_accepted.push_back(0.0);
    ticket_done.push_back(0.0);
    ticket_result.push_back('0);
    ticket_position.push_back(0);
    ticket_store.push_back(-1);
    ticket_hold_data.push_back(hold_data);
    ticket_beats_sent.push_back(0);
    ticket_copy_before.push_back(0);
    issue_queue.push_back(ticket);
    return ticket;
  endfunction

  function automatic bit finished(int ticket);
    return ticket_state[ticket] == DONE || ticket_state[ticket] == CANCELLED;
  endfunction

  function automatic void release_data(int ticket);
    ticket_hold_data[ticket] = 0;
  endfunction

  function automatic int open_count();
    int n = 0;
    for (int i = 0; i < 32; i++) if (id_open[i]) n++;
    return n;
  endfunction

  function automatic bit idle();
    return issue_queue.size() == 0 && data_ticket.size() == 0 && open_count() == 0 && !fab_req_valid && !fab_wdat_valid;
  endfunction

  function automatic void copy_addresses(ref line_addr_t list [$]);
    list.delete();
    foreach (copies[addr]) list.push_back(addr);
  endfunction

  function automatic bit is_store(logic [1:0] opcode);
    return opcode == FOP_WRITE_LINE || opcode == FOP_WRITE_PARTIAL;
  endfunction

  function automatic void close_id(int id);
    id_open[id] = 0;
    id_beats[id] = 0;
  endfunction

  function automatic void drop_all_copies();
    copies.delete();
  endfunction

  function automatic void forget_records();
    fabric_copy_possible.delete();
    orphaned_fill.delete();
  endfunction

  function automatic void mark_busy_sets();
    for (int s = 0; s < 256; s++) fabric_set_busy[s] = orphan_set[s];
    for (int i = 0; i < 32; i++) if (id_open[i]) fabric_set_busy[ticket_addr[id_ticket[i]][7:0]] = 1;
  endfunction

  function automatic void cancel_accepted();
    for (int i = 0; i < 32; i++) begin
      if (id_open[i] && ticket_state[id_ticket[i]] == ACCEPTED) begin
        ticket_state[id_ticket[i]] = CANCELLED;
        cancelled++;
        close_id(i);
      end
    end
  endfunction

  function automatic void enter_fabric_reset();
    in_reset = 1;
    fab_status_pending = 1;
    for (int i = 0; i < 32; i++) begin
      if (id_open[i]) begin
        int ticket = id_ticket[i];
        orphan_set[ticket_addr[ticket][7:0]] = 1;
        // a ReadShared whose fill the home has not yet served is orphaned before the fill is installed
        if (ticket_state[ticket] == ACCEPTED && ticket_op[ticket] == FOP_READ_SHARED && !ticket_copy_before[ticket] &&
            ccp_ref_model::fill_waiting(ticket_addr[ticket]))
          orphaned_fill[ticket_addr[ticket]] = $realtime;
        if (ticket_state[id_ticket[i]] != DONE) begin
          ticket_state[id_ticket[i]] = CANCELLED;
          cancelled++;
        end
        close_id(i);
      end
    end
    foreach (issue_queue[i]) begin
      ticket_state[issue_queue[i]] = CANCELLED;
      cancelled++;
    end
    issue_queue.delete();
    data_ticket.delete();
    data_beat.delete();
    beats_owed = 0;
    drop_all_copies();
    ccp_ref_model::fabric_orphan_all($realtime);
    next_req_valid = 0;
    next_wdat_valid = 0;
    next_rsp_ready = 0;
  endfunction

  function automatic void accept_request();
    int ticket = id_ticket[fab_req_id];
    line_addr_t addr = ticket_addr[ticket];
    if (core_reset_pending && edges_since_core_reset > 3)
      fail($sformatf("fabric request accepted %0d fab_clk edges after a core reset, before its status word",
                     edges_since_core_reset));
    if (fab_status_pending) fail("fabric request accepted after a fabric reset before its status word");
    ticket_state[ticket] = ACCEPTED;
    ticket_accepted[ticket] = $realtime;
    trace(addr, $sformatf("fabric opcode %0d id %0d accepted", ticket_op[ticket], fab_req_id));
    accepted_total++;
    if (is_store(ticket_op[ticket])) begin
      ticket_store[ticket] = ccp_ref_model::store_accept(addr, ticket_data[ticket], ticket_mask[ticket], $realtime);
      stores_accepted++;
      beats_owed += 2;
      if (copies.exists(addr)) copies[addr] = ccp_ref_model::merge(copies[addr], ticket_data[ticket], ticket_mask[ticket]);
      if (!data_early) begin
        data_ticket.push_back(ticket);
        data_beat.push_back(0);
        data_ticket.push_back(ticket);
        data_beat.push_back(1);
      end
    end else begin
      ticket_position[ticket] = ccp_ref_model::read_position(addr);
      reads_accepted.push_back(addr);
      if (reads_accepted.size() > 8) void'(reads_accepted.pop_front());
    end
    if (ticket_op[ticket] == FOP_READ_SHARED) begin
      ticket_copy_before[ticket] = fabric_copy_possible.exists(addr);
      fabric_copy_possible[addr] = 1;
      if (orphaned_fill.exists(addr)) orphaned_fill.delete(addr);
    end
  endfunction

  function automatic void take_beat();
    int ticket = data_ticket.pop_front();
    void'(data_beat.pop_front());
    beats_taken++;
    if (!(ticket_state[ticket] inside {ACCEPTED, DONE, CANCELLED}) || beats_owed <= 0)
      fail($sformatf("store data beat taken for a store request not yet accepted (line %h)", ticket_addr[ticket]));
    else
      beats_owed--;
    ticket_beats_sent[ticket]++;
  endfunction

  function automatic void receive_word();
    int id = fab_rsp_id;
    words_received++;
    last_word_edge = edge_now;
    if (measure_on) begin
      if (measure_words == 0) measure_first = edge_now;
      measure_last = edge_now;
      measure_words++;
    end
    if (core_reset_pending && edges_since_core_reset > int'(old_words_allowed) && !old_word_held &&
        fab_rsp_kind != FRSP_STATUS)
      fail($sformatf("word of kind %0d id %0d %0d fab_clk edges after a core reset, ahead of its status word", fab_rsp_kind,
                     fab_rsp_id, edges_since_core_reset));
    if (fab_status_pending && !in_reset && fab_rsp_kind != FRSP_STATUS)
      fail($sformatf("word of kind %0d after a fabric reset ahead of its status word", fab_rsp_kind));
    case (fab_rsp_kind)
      FRSP_READ_DATA: begin
        int ticket;
        if (fab_rsp_addr != '0) fail("read data word with a nonzero address field");
        if (!id_open[id] || is_store(ticket_op[id_ticket[id]])) begin
          fail($sformatf("read data for id %0d that has no open read", id));
          return;
        end
        ticket = id_ticket[id];
        read_words++;
        if (id_beats[id] == 0) begin
          if (fab_rsp_last) begin
            line_t expected = ccp_ref_model::latest_value(ticket_addr[ticket]);
            fail($sformatf("read data for id %0d line %h ends after one word (%s)", id, ticket_addr[ticket],
                           fab_rsp_data == expected[255:0] ? "beat 0 data" : fab_rsp_data == expected[511:256] ?
                           "beat 1 data" : "other data"));
          end
          id_beat0[id] = fab_rsp_data;
          id_beats[id] = 1;
        end else begin
          line_t value = {fab_rsp_data, id_beat0[id]};
          string problem;
          if (!fab_rsp_last) fail($sformatf("second read data word for id %0d without last", id));
          problem = ccp_ref_model::read_check(ticket_addr[ticket], value, ticket_position[ticket], ticket_accepted[ticket],
                                              $realtime);
          if (problem != "") fail($sformatf("id %0d opcode %0d: %s", id, ticket_op[ticket], problem));
          trace(ticket_addr[ticket], $sformatf("read data id %0d", id));
          ticket_result[ticket] = value;
          ticket_done[ticket] = $realtime;
          ticket_state[ticket] = DONE;
          reads_done++;
          if (ticket_op[ticket] == FOP_READ_SHARED)
            copies[ticket_addr[ticket]] = ccp_ref_model::apply_later_stores(ticket_addr[ticket], value,
                                                                              ticket_position[ticket]);
          close_id(id);
        end
      end
      FRSP_WRITE_DONE: begin
        int ticket;
        if (!fab_rsp_last || fab_rsp_addr != '0 || fab_rsp_data != '0) fail("write completion with unused fields set");
        if (!id_open[id] || !is_store(ticket_op[id_ticket[id]])) begin
          fail($sformatf("write completion for id %0d that has no open store", id));
          return;
        end
        ticket = id_ticket[id];
        if (ticket_beats_sent[ticket] != 2)
          fail($sformatf("write completion for id %0d before its two data beats were taken", id));
        trace(ticket_addr[ticket], $sformatf("write completion id %0d", id));
        begin
          string problem = ccp_ref_model::store_complete(ticket_addr[ticket], ticket_store[ticket], $realtime);
          if (problem != "") fail($sformatf("write completion for id %0d: %s", id, problem));
        end
        ticket_done[ticket] = $realtime;
        ticket_state[ticket] = DONE;
        stores_done++;
        close_id(id);
      end
      FRSP_INVALIDATE: begin
        if (!fab_rsp_last || fab_rsp_id != '0 || fab_rsp_data != '0) fail("invalidation with unused fields set");
        invalidations++;
        trace(fab_rsp_addr, "invalidation");
        if (invalidations_of.exists(fab_rsp_addr)) invalidations_of[fab_rsp_addr]++;
        else invalidations_of[fab_rsp_addr] = 1;
        invalidated_at[fab_rsp_addr] = $realtime;
        if (orphaned_fill.exists(fab_rsp_addr)) begin
          realtime served = ccp_ref_model::fill_served_after(fab_rsp_addr, orphaned_fill[fab_rsp_addr]);
          if (served > orphaned_fill[fab_rsp_addr] + orphan_margin_ns)
            fail($sformatf("invalidation of line %h, whose only ReadShared was orphaned by a fabric reset %0.1f ns before the home served its fill: an orphaned ReadShared records no fabric copy",
                           fab_rsp_addr, served - orphaned_fill[fab_rsp_addr]));
        end
        if (copies.exists(fab_rsp_addr)) copies.delete(fab_rsp_addr);
      end
      default: begin
        logic [7:0] code = fab_rsp_data[7:0];
        if (!fab_rsp_last || fab_rsp_id != '0 || fab_rsp_addr != '0 || fab_rsp_data[255:8] != '0)
          fail("status word with unused fields set");
        if (core_reset_pending && code == STATUS_COPIES_DROPPED && fab_status_pending &&
            (edges_since_core_reset <= int'(old_words_allowed) || old_word_held)) begin
          // a fabric reset's word presented before the core reset reached the fabric side; code 1 follows it
          status_fabric++;
          fab_status_pending = 0;
        end else if (core_reset_pending) begin
          if (code != STATUS_CORE_RESET) fail($sformatf("status code %0d after a core reset", code));
          status_core++;
          core_reset_pending = 0;
          fab_status_pending = 0;
          cancel_accepted();
          drop_all_copies();
          forget_records();
          ccp_ref_model::fabric_cancel_all($realtime);
        end else if (core_status_repeat && code == STATUS_CORE_RESET) begin
          // a core reset that began before the previous code 1 word was taken may give a second one
          status_repeats++;
          core_status_repeat = 0;
          fab_status_pending = 0;
          cancel_accepted();
          drop_all_copies();
          forget_records();
        end else if (fab_status_pending) begin
          if (code != STATUS_COPIES_DROPPED) fail($sformatf("status code %0d after a fabric reset", code));
          status_fabric++;
          fab_status_pending = 0;
        end else begin
          fail($sformatf("status code %0d with no reset", code));
        end
      end
    endcase
  endfunction

  function automatic int free_id();
    for (int n = 0; n < 32; n++) begin
      int candidate = (next_id + n) % 32;
      if (!id_open[candidate]) begin
        next_id = (candidate + 1 + random_range(0, 3)) % 32;
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic void random_requests();
    line_addr_t addr;
    int pick;
    if (random_pm == 0 || pool.size() == 0 || in_reset) return;
    if (issue_queue.size() + open_count() >= int'(random_outstanding) || !chance(random_pm)) return;
    addr = pool[random_range(0, pool.size() - 1)];
    pick = random_range(0, 999);
    if (pick < int'(random_store_pm) / 2)
      void'(submit(FOP_WRITE_LINE, addr, random_line(), '1, 0));
    else if (pick < int'(random_store_pm))
      void'(submit(FOP_WRITE_PARTIAL, addr, random_line(), random_mask(), 0));
    else if (pick < int'(random_store_pm) + (1000 - int'(random_store_pm)) / 2)
      void'(submit(FOP_READ_SHARED, addr, '0, '0, 0));
    else
      void'(submit(FOP_READ_ONCE, addr, '0, '0, 0));
  endfunction

  function automatic void present_request();
    if (fab_req_valid && !fab_req_ready && !in_reset) return;
    if (in_reset && next_req_valid) return;
    next_req_valid = 0;
    if (issue_queue.size() != 0 && !chance(request_stall_pm)) begin
      int id = free_id();
      if (id >= 0) begin
        int ticket = issue_queue.pop_front();
        id_open[id] = 1;
        id_ticket[id] = ticket;
        id_beats[id] = 0;
        ticket_id[ticket] = id;
        ticket_state[ticket] = PRESENTED;
        next_req_valid = 1;
        next_req_opcode = ticket_op[ticket];
        next_req_id = FID_W'(id);
        next_req_addr = ticket_addr[ticket];
        if (data_early && is_store(ticket_op[ticket])) begin
          data_ticket.push_back(ticket);
          data_beat.push_back(0);
          data_ticket.push_back(ticket);
          data_beat.push_back(1);
        end
      end
    end
  endfunction

  // sampled just before each fab_clk edge
  always @(posedge fab_strobe) begin
    if (armed) begin
      edge_now++;

      if (core_reset_fell) begin
        if (core_reset_pending) core_status_repeat = 1;
        core_reset_pending = 1;
        edges_since_core_reset = 0;
        core_reset_fell = 0;
      end
      if (core_reset_pending) edges_since_core_reset++;
      if (fab_req_ready && !core_reset_pending) core_status_repeat = 0;
      if (fab_req_ready) begin
        for (int s = 0; s < 256; s++) orphan_set[s] = 0;
      end

      // a word presented before the core reset reached the fabric side may still wait for ready
      old_word_held = core_reset_pending && fab_rsp_valid_seen && !fab_rsp_ready_seen &&
                      (edges_since_core_reset <= int'(old_words_allowed) + 1 || old_word_held);
      fab_rsp_valid_seen = fab_rsp_valid;
      fab_rsp_ready_seen = fab_rsp_ready;

      if (!fab_rst_n) begin
        if (!in_reset) enter_fabric_reset();
        else if (present_in_reset) present_request();
      end else begin
        if (in_reset) in_reset = 0;

        // transfers at this edge
        if (fab_req_valid && fab_req_ready) accept_request();
        if (fab_wdat_valid && fab_wdat_ready) take_beat();
        if (fab_rsp_valid && fab_rsp_ready) receive_word();

        // silent drop of a shared copy
        if (copy_drop_pm != 0 && copies.size() != 0 && chance(copy_drop_pm)) begin
          line_addr_t first;
          void'(copies.first(first));
          copies.delete(first);
        end

        random_requests();

        present_request();

        // store data channel
        if (!(fab_wdat_valid && !fab_wdat_ready)) begin
          next_wdat_valid = 0;
          if (data_ticket.size() != 0 && !ticket_hold_data[data_ticket[0]] && !chance(data_stall_pm)) begin
            int ticket;
            int beat;
            ticket = data_ticket[0];
            beat = data_beat[0];
            next_wdat_valid = 1;
            next_wdat_data = ticket_data[ticket][beat*256 +: 256];
            next_wdat_strb = ticket_strobes[ticket][beat*32 +: 32];
            next_wdat_last = beat[0];
          end
        end

        next_rsp_ready = !ready_block && chance(ready_pm);
      end
      mark_busy_sets();
    end
  end

  // a core reset pulse may be shorter than a slow fab_clk cycle
  always @(negedge core_rst_n) core_reset_fell = 1;

  always @(negedge fab_clk) begin
    fab_req_valid <= next_req_valid;
    fab_req_opcode <= next_req_opcode;
    fab_req_id <= next_req_id;
    fab_req_addr <= next_req_addr;
    fab_wdat_valid <= next_wdat_valid;
    fab_wdat_data <= next_wdat_data;
    fab_wdat_strb <= next_wdat_strb;
    fab_wdat_last <= next_wdat_last;
    fab_rsp_ready <= next_rsp_ready;
  end

endmodule

`define CCP_WAIT(condition, limit, what) \
  begin \
    int waited_cycles = 0; \
    while (!(condition)) begin \
      @(negedge core_clk); \
      waited_cycles++; \
      if (waited_cycles > (limit)) begin \
        fail($sformatf("timed out waiting for %s", what)); \
        break; \
      end \
    end \
  end

module ccp_tb;

  import ccp_pkg::*;
  import ccp_bench_pkg::*;

  typedef ccp_ref_model::line_addr_t line_addr_t;
  typedef ccp_ref_model::line_t line_t;

  localparam int TICKET_ACCEPTED = 2;
  localparam int TICKET_DONE = 3;
  localparam int TICKET_CANCELLED = 4;
  localparam int INTENT_NONE = 0;
  localparam int INTENT_PARTIAL = 1;
  localparam int INTENT_FULL = 2;
  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 2;

  // line states that the directed snoop cases set up
  localparam int HOLD_M = 0;
  localparam int HOLD_E = 1;
  localparam int HOLD_S = 2;
  localparam int HOLD_M_COPY = 3;
  localparam int HOLD_E_COPY = 4;
  localparam int HOLD_S_COPY = 5;
  localparam int HOLD_COPY = 6;
  localparam int HOLD_NONE = 7;

  // clocks and resets
  real core_period = 1.176;
  real fab_period = 2.5;
  real fab_period_next = 2.5;
  real fab_phase = 0.7071;
  realtime fab_rise = 0.0;
  real guard = 0.010;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_strobe = 1'b0;
  logic fab_strobe = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_ns = 60000.0;
  bit cancel_allowed = 0;
  int minimum_requests = 0;
  int minimum_snoops = 0;
  int next_tag = 16;
  int next_set = 0;
  int rest_points = 0;

  // mesh port
  logic mesh_txreq_flitv;
  logic [REQ_W-1:0] mesh_txreq_flit;
  logic mesh_txreq_lcrdv;
  logic mesh_rxsnp_flitv;
  logic [SNP_W-1:0] mesh_rxsnp_flit;
  logic mesh_rxsnp_lcrdv;
  logic mesh_rxrsp_flitv;
  logic [RSP_W-1:0] mesh_rxrsp_flit;
  logic mesh_rxrsp_lcrdv;
  logic mesh_txrsp_flitv;
  logic [RSP_W-1:0] mesh_txrsp_flit;
  logic mesh_txrsp_lcrdv;
  logic mesh_rxdat_flitv;
  logic [DAT_W-1:0] mesh_rxdat_flit;
  logic mesh_rxdat_lcrdv;
  logic mesh_txdat_flitv;
  logic [DAT_W-1:0] mesh_txdat_flit;
  logic mesh_txdat_lcrdv;
  logic mesh_txlinkactivereq;
  logic mesh_txlinkactiveack;
  logic mesh_rxlinkactivereq;
  logic mesh_rxlinkactiveack;

  // fabric port
  logic fab_req_valid;
  logic fab_req_ready;
  logic [1:0] fab_req_opcode;
  logic [FID_W-1:0] fab_req_id;
  logic [ADDR_W-1:0] fab_req_addr;
  logic fab_wdat_valid;
  logic fab_wdat_ready;
  logic [BEAT_W-1:0] fab_wdat_data;
  logic [STRB_W-1:0] fab_wdat_strb;
  logic fab_wdat_last;
  logic fab_rsp_valid;
  logic fab_rsp_ready;
  logic [1:0] fab_rsp_kind;
  logic [FID_W-1:0] fab_rsp_id;
  logic [ADDR_W-1:0] fab_rsp_addr;
  logic [BEAT_W-1:0] fab_rsp_data;
  logic fab_rsp_last;

  ccp dut (.*);

  ccp_mesh_home home (
    .core_clk        (core_clk),
    .core_strobe     (core_strobe),
    .txreq_flitv     (mesh_txreq_flitv),
    .txreq_flit      (mesh_txreq_flit),
    .txreq_lcrdv     (mesh_txreq_lcrdv),
    .rxsnp_flitv     (mesh_rxsnp_flitv),
    .rxsnp_flit      (mesh_rxsnp_flit),
    .rxsnp_lcrdv     (mesh_rxsnp_lcrdv),
    .rxrsp_flitv     (mesh_rxrsp_flitv),
    .rxrsp_flit      (mesh_rxrsp_flit),
    .rxrsp_lcrdv     (mesh_rxrsp_lcrdv),
    .txrsp_flitv     (mesh_txrsp_flitv),
    .txrsp_flit      (mesh_txrsp_flit),
    .txrsp_lcrdv     (mesh_txrsp_lcrdv),
    .rxdat_flitv     (mesh_rxdat_flitv),
    .rxdat_flit      (mesh_rxdat_flit),
    .rxdat_lcrdv     (mesh_rxdat_lcrdv),
    .txdat_flitv     (mesh_txdat_flitv),
    .txdat_flit      (mesh_txdat_flit),
    .txdat_lcrdv     (mesh_txdat_lcrdv),
    .txlinkactivereq (mesh_txlinkactivereq),
    .txlinkactiveack (mesh_txlinkactiveack),
    .rxlinkactivereq (mesh_rxlinkactivereq),
    .rxlinkactiveack (mesh_rxlinkactiveack)
  );

  ccp_fabric_model fabric (
    .fab_clk        (fab_clk),
    .fab_strobe     (fab_strobe),
    .fab_rst_n      (fab_rst_n),
    .core_rst_n     (core_rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_opcode (fab_req_opcode),
    .fab_req_id     (fab_req_id),
    .fab_req_addr   (fab_req_addr),
    .fab_wdat_valid (fab_wdat_valid),
    .fab_wdat_ready (fab_wdat_ready),
    .fab_wdat_data  (fab_wdat_data),
    .fab_wdat_strb  (fab_wdat_strb),
    .fab_wdat_last  (fab_wdat_last),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_kind   (fab_rsp_kind),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_addr   (fab_rsp_addr),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_last   (fab_rsp_last)
  );

  ccp_port_checks checks (.*);

  // each strobe falls on its rising clock edge, and the models sample the port on the strobe
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0 - guard);
      core_strobe = 1'b1;
      #(guard);
      core_strobe = 1'b0;
    end
  end

  // a test may slow the fabric clock, and the new period starts at a rising edge
  initial begin : fab_clock
    #(fab_phase);
    forever begin
      fab_period = fab_period_next;
      fab_rise = $realtime;
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
      #(fab_period / 2.0 - guard);
      fab_strobe = 1'b1;
      #(guard);
      fab_strobe = 1'b0;
    end
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
    $display("BENCH FAIL");
    $finish;
  end

  class test_program;

    // common tasks
    task cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    task fab_cycles(int count);
      repeat (count) @(negedge fab_clk);
    endtask

    function line_addr_t line_at(int tag, int set);
      return {30'(tag) + 30'h0002_5000, 8'(set)};
    endfunction

    function int fresh_tag();
      next_tag++;
      return next_tag;
    endfunction

    function int fresh_sets(int count);
      int first;
      if (next_set + count > 256) next_set = 0;
      first = next_set;
      next_set += count;
      return first;
    endfunction

    function int fresh_set();
      return fresh_sets(1);
    endfunction

    function line_t value_now(line_addr_t addr);
      return ccp_ref_model::latest_value(addr);
    endfunction

    task submit(logic [1:0] opcode, line_addr_t addr, line_t data, logic [63:0] mask, output int ticket);
      ticket = fabric.submit(opcode, addr, data, mask, 0);
    endtask

    task finish_ticket(int ticket, string what);
      `CCP_WAIT(fabric.finished(ticket), 30000, what)
      if (fabric.ticket_state[ticket] == TICKET_CANCELLED && !cancel_allowed) fail($sformatf("%s was cancelled", what));
    endtask

    task read_line(logic [1:0] opcode, line_addr_t addr, output line_t value);
      int ticket;
      submit(opcode, addr, '0, '0, ticket);
      finish_ticket(ticket, $sformatf("read of line %h", addr));
      value = fabric.ticket_result[ticket];
    endtask

    task read_expect(logic [1:0] opcode, line_addr_t addr, line_t expected, string what);
      line_t value;
      read_line(opcode, addr, value);
      check(value == expected, $sformatf("%s: read of line %h returned unexpected data", what, addr));
    endtask

    task store_line(logic [1:0] opcode, line_addr_t addr, line_t data, logic [63:0] mask);
      int ticket;
      submit(opcode, addr, data, mask, ticket);
      finish_ticket(ticket, $sformatf("store to line %h", addr));
    endtask

    task snoop_start(logic [3:0] opcode, line_addr_t addr, int intent, output int id);
      id = -1;
      for (int tries = 0; tries < 20000 && id < 0; tries++) begin
        id = home.snoop_issue(opcode, addr, intent);
        if (id < 0) @(negedge core_clk);
      end
      if (id < 0) fail($sformatf("could not issue a snoop to line %h", addr));
    endtask

    task snoop_finish(int id);
      if (id < 0) return;
      `CCP_WAIT(home.snoop_done[id], 30000, $sformatf("response to snoop %0d", id))
    endtask

    task snoop_line(logic [3:0] opcode, line_addr_t addr, int intent, output int id);
      snoop_start(opcode, addr, intent, id);
      snoop_finish(id);
    endtask

    task snoop_expect(logic [3:0] opcode, line_addr_t addr, int intent, bit with_data, logic [1:0] state, string what);
      int id;
      snoop_line(opcode, addr, intent, id);
      if (id >= 0 && !home.snoop_cancelled[id]) begin
        check(home.snoop_data[id] == with_data && home.snoop_state[id] == state,
              $sformatf("%s: snoop %0d of line %h answered %s state %0d, expected %s state %0d", what, opcode, addr,
                        home.snoop_data[id] ? "SnpRespData" : "SnpResp", home.snoop_state[id],
                        with_data ? "SnpRespData" : "SnpResp", state));
      end
    endtask

    task cfg_write(logic [7:0] register, logic [31:0] value);
      int id = home.cfg_write(register, value);
      `CCP_WAIT(home.cfg_acked[id], 5000, $sformatf("CfgAck of register %h", register))
    endtask

    task wait_port_up(string what);
      `CCP_WAIT(home.rx_run() && home.tx_run() && fab_req_ready, 20000, what)
      cycles(20);
    endtask

    task wait_request(line_addr_t addr, logic [3:0] opcode, string what);
      `CCP_WAIT(home.find_open_request(addr, opcode) >= 0, 20000, what)
    endtask

    task traffic_off();
      fabric.random_pm = 0;
      home.random_snoop_pm = 0;
    endtask

    // quiet port, then copies and credits checked
    task quiesce(string where);
      line_t value;
      line_addr_t held [$];
      `CCP_WAIT(home.idle() && fabric.idle(), 60000, $sformatf("quiet port (%s)", where))
      `CCP_WAIT(fabric.edge_now - fabric.last_word_edge > 64 && home.edge_now - home.last_activity > 64, 60000,
                $sformatf("quiet fabric stream (%s)", where))
      fabric.copy_addresses(held);
      foreach (held[i]) begin
        check(ccp_ref_model::home_state(held[i]) != ST_I,
              $sformatf("%s: the fabric holds a copy of line %h that the home does not count the port as holding", where,
                        held[i]));
        if (ccp_ref_model::settled_value(held[i], value))
          check(fabric.copies[held[i]] == value, $sformatf("%s: the fabric holds a stale copy of line %h", where, held[i]));
      end
      if (home.rx_run()) begin
        check(home.hold[0] == 8 && home.hold[1] == 4 && home.hold[2] == 4,
              $sformatf("%s: the port granted %0d/%0d/%0d receive credits at rest, not 8/4/4", where, home.hold[0],
                        home.hold[1],
                        home.hold[2]));
      end
      check(fabric.beats_owed == 0, $sformatf("%s: %0d store data beats were never taken", where, fabric.beats_owed));
      rest_points++;
    endtask

    // every line snooped out
    task flush(string where);
      int ids [$];
      int id;
      int absent = 0;
      line_addr_t known [$];
      traffic_off();
      quiesce($sformatf("%s, before flush", where));
      ccp_ref_model::line_addresses(known);
      foreach (known[i]) begin
        if (ccp_ref_model::home_state(known[i]) == ST_I) begin
          if (absent >= 600) continue;
          absent++;
        end
        snoop_start(SNP_CLEAN_INVALID, known[i], INTENT_NONE, id);
        ids.push_back(id);
      end
      foreach (ids[i]) snoop_finish(ids[i]);
      quiesce($sformatf("%s, after flush", where));
      check(fabric.copies.size() == 0, $sformatf("%s: %0d fabric copies left after every line was invalidated", where,
                                                 fabric.copies.size()));
    endtask

    task start_port();
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      cycles(5);
      home.armed = 1;
      fabric.armed = 1;
      checks.armed = 1;
      cycles(25);
      safe_moment();
      fab_rst_n = 1'b1;
      fab_cycles(3);
      safe_moment();
      core_rst_n = 1'b1;
      wait_port_up("port start after reset");
      `CCP_WAIT(fabric.status_core == 1, 5000, "status word after the first reset")
      check(fabric.status_core == 1 && fabric.status_fabric == 0, "first status word is not the core reset code");
      cycles(20);
    endtask

    // line state set-up
    task make_state(line_addr_t addr, int state);
      line_t value;
      int set = addr[7:0];
      case (state)
        HOLD_M: store_line(FOP_WRITE_LINE, addr, random_line(), '1);
        HOLD_E: begin
          home.grant_override[addr] = ST_UC;
          read_line(FOP_READ_ONCE, addr, value);
        end
        HOLD_S: begin
          home.grant_override[addr] = ST_SC;
          read_line(FOP_READ_ONCE, addr, value);
        end
        HOLD_M_COPY: begin
          home.grant_override[addr] = ST_UC;
          read_line(FOP_READ_SHARED, addr, value);
          store_line(FOP_WRITE_LINE, addr, random_line(), '1);
        end
        HOLD_E_COPY: begin
          home.grant_override[addr] = ST_UC;
          read_line(FOP_READ_SHARED, addr, value);
        end
        HOLD_S_COPY: begin
          home.grant_override[addr] = ST_SC;
          read_line(FOP_READ_SHARED, addr, value);
        end
        HOLD_COPY: begin
          home.grant_override[addr] = ST_SC;
          read_line(FOP_READ_SHARED, addr, value);
          read_line(FOP_READ_ONCE, line_at(fresh_tag(), set), value);
          read_line(FOP_READ_ONCE, line_at(fresh_tag(), set), value);
        end
        default: ;
      endcase
      if (home.grant_override.exists(addr)) home.grant_override.delete(addr);
    endtask

    function bit state_dirty(int state);
      return state == HOLD_M || state == HOLD_M_COPY;
    endfunction

    function bit state_cached(int state);
      return state inside {HOLD_M, HOLD_E, HOLD_S, HOLD_M_COPY, HOLD_E_COPY, HOLD_S_COPY};
    endfunction

    function bit state_copy(int state);
      return state inside {HOLD_M_COPY, HOLD_E_COPY, HOLD_S_COPY, HOLD_COPY};
    endfunction

    function int intent_of(logic [3:0] opcode);
      if (opcode == SNP_UNIQUE) return INTENT_PARTIAL;
      if (opcode == SNP_MAKE_INVALID) return INTENT_FULL;
      return INTENT_NONE;
    endfunction

    // response from the snoop table
    task expected_response(int state, logic [3:0] opcode, output bit with_data, output logic [1:0] response);
      bit held = state != HOLD_NONE;
      with_data = state_dirty(state) && opcode != SNP_MAKE_INVALID;
      response = (opcode == SNP_SHARED && held) ? ST_SC : ST_I;
    endtask

    // one snoop against one state, then probes
    task snoop_case(int state, logic [3:0] opcode, bit idle_before, string what);
      line_addr_t addr = line_at(fresh_tag(), fresh_set());
      bit with_data;
      logic [1:0] response;
      int earlier;
      line_t value;
      make_state(addr, state);
      quiesce(what);
      if (idle_before) cycles(150);
      expected_response(state, opcode, with_data, response);
      snoop_expect(opcode, addr, intent_of(opcode), with_data, response, what);
      quiesce(what);
      if (state_copy(state))
        check(fabric.copies.exists(addr) == (opcode == SNP_SHARED),
              $sformatf("%s: fabric copy of line %h %s after the snoop", what, addr,
                        fabric.copies.exists(addr) ? "kept" : "dropped"));
      earlier = home.count_line_requests(addr);
      read_line(FOP_READ_ONCE, addr, value);
      if (state_cached(state) && opcode == SNP_SHARED) begin
        check(home.count_line_requests(addr) == earlier,
              $sformatf("%s: line %h left the cache after SnpShared", what, addr));
        store_line(FOP_WRITE_PARTIAL, addr, random_line(), random_mask());
        check(home.count_requests(addr, REQ_CLEAN_UNIQUE) == 1,
              $sformatf("%s: a store to line %h after SnpShared did not send one CleanUnique", what, addr));
      end else begin
        check(home.count_line_requests(addr) == earlier + 1 && home.count_requests(addr, REQ_READ_SHARED) >= 1,
              $sformatf("%s: line %h was still held after the snoop", what, addr));
      end
    endtask

    // snoop stream, responses per 100 cycles
    task snoop_stream(logic [3:0] opcode, line_addr_t lines [$], output real rate);
      int issued = 0;
      int id;
      home.measure_on = 1;
      home.measure_count = 0;
      while (issued < lines.size()) begin
        while (issued < lines.size() && home.snoop_queue.size() < 6) begin
          id = home.snoop_issue(opcode, lines[issued], INTENT_NONE);
          if (id < 0) break;
          issued++;
        end
        @(negedge core_clk);
      end
      `CCP_WAIT(home.snoops_outstanding == 0, 20000, "end of snoop stream")
      home.measure_on = 0;
      if (home.measure_count > 1 && home.measure_last > home.measure_first)
        rate = 100.0 * real'(home.measure_count - 1) / real'(home.measure_last - home.measure_first);
      else
        rate = 0.0;
    endtask

    // fab_rsp words per fab_clk cycle
    task read_burst_rate(line_addr_t lines [$], output real rate);
      int tickets [$];
      int ticket;
      fabric.measure_on = 1;
      fabric.measure_words = 0;
      foreach (lines[i]) begin
        submit(FOP_READ_ONCE, lines[i], '0, '0, ticket);
        tickets.push_back(ticket);
      end
      foreach (tickets[i]) finish_ticket(tickets[i], "read in a burst");
      fabric.measure_on = 0;
      if (fabric.measure_words > 1 && fabric.measure_last > fabric.measure_first)
        rate = real'(fabric.measure_words - 1) / real'(fabric.measure_last - fabric.measure_first);
      else
        rate = 0.0;
    endtask

    // cached lines, one per set
    task warm_lines(int count, int first_set, logic [1:0] grant, output line_addr_t lines [$]);
      int tickets [$];
      int ticket;
      int tag = fresh_tag();
      lines.delete();
      for (int i = 0; i < count; i++) begin
        line_addr_t addr = line_at(tag, (first_set + i) % 256);
        home.grant_override[addr] = grant;
        lines.push_back(addr);
        submit(FOP_READ_ONCE, addr, '0, '0, ticket);
        tickets.push_back(ticket);
      end
      foreach (tickets[i]) finish_ticket(tickets[i], "warming read");
      foreach (lines[i]) home.grant_override.delete(lines[i]);
    endtask

    task random_traffic_pool(int sets, int tags_per_set, output line_addr_t pool [$]);
      int tag = fresh_tag();
      pool.delete();
      next_tag += tags_per_set;
      for (int s = 0; s < sets; s++) begin
        int set = fresh_set();
        for (int t = 0; t < tags_per_set; t++) pool.push_back(line_at(tag + t, set));
      end
    endtask

    task run_random(int duration, int fabric_pm, int snoop_pm);
      fabric.random_pm = fabric_pm;
      home.random_snoop_pm = snoop_pm;
      cycles(duration);
      traffic_off();
    endtask

    // a reset pin changes only outside the bench's sampling window just before each clock edge
    task safe_moment();
      for (int tries = 0; tries < 1000; tries++) begin
        real now = $realtime;
        real core_offset = now - core_period * $floor(now / core_period);
        real fab_offset = now - fab_rise;
        if (core_offset > 0.002 && core_offset < core_period - 0.016 && fab_offset > 0.002 &&
            fab_offset < fab_period - 0.016) break;
        #(0.007);
      end
    endtask

    // core reset asserted at an offset from a fab_clk edge
    task pulse_core_reset(real offset, int low_cycles);
      @(posedge fab_clk);
      #(fab_period + offset);
      safe_moment();
      core_rst_n = 1'b0;
      cycles(low_cycles);
      #(core_period * 0.37);
      safe_moment();
      core_rst_n = 1'b1;
    endtask

    task pulse_fab_reset(real offset, int low_cycles);
      @(posedge core_clk);
      #(core_period + offset);
      safe_moment();
      fab_rst_n = 1'b0;
      fab_cycles(low_cycles);
      #(fab_period * 0.41);
      safe_moment();
      fab_rst_n = 1'b1;
    endtask

    // filter replacement in every set at once, checked against a model of the set's ways
    task filter_round_robin();
      line_addr_t way_line [256][4];
      bit way_valid [256][4];
      bit way_cached [256][4];
      line_addr_t cache_line [256][2];
      bit cache_valid [256][2];
      int lru [256];
      int pointer [256];
      int newest_way [256];
      line_addr_t target [256];
      bit evicted [line_addr_t];
      bit requested [line_addr_t];
      int tickets [$];
      int ticket, log_start, step_kind;
      int tag = fresh_tag();
      next_tag += 16;
      // the starting way of each set's round robin is not specified, so its first eviction sets it
      foreach (lru[s]) begin
        for (int w = 0; w < 4; w++) way_valid[s][w] = 0;
        cache_valid[s][0] = 0;
        cache_valid[s][1] = 0;
        lru[s] = 0;
        pointer[s] = -1;
      end

      // four fills, then rounds of: new line, hit on the older cached line, read again of an uncached fabric copy
      for (int step = 0; step < 13; step++) begin
        step_kind = step < 4 ? 0 : (step - 4) % 3;
        tickets.delete();
        log_start = home.log_addr.size();
        for (int s = 0; s < 256; s++) begin
          case (step_kind)
            0: target[s] = line_at(tag + step, s);
            1: target[s] = cache_line[s][cache_line[s][0] == way_line[s][newest_way[s]] ? 1 : 0];
            default: begin
              for (int k = 1; k < 4; k++) begin
                int w = (newest_way[s] + k) % 4;
                if (way_valid[s][w] && !way_cached[s][w]) begin
                  target[s] = way_line[s][w];
                  break;
                end
              end
            end
          endcase
          submit(step_kind == 1 ? FOP_READ_ONCE : FOP_READ_SHARED, target[s], '0, '0, ticket);
          tickets.push_back(ticket);
        end
        foreach (tickets[i]) finish_ticket(tickets[i], "read in the filter replacement sweep");
        quiesce("filter replacement sweep");
        evicted.delete();
        requested.delete();
        for (int i = log_start; i < home.log_addr.size(); i++) begin
          requested[home.log_addr[i]] = 1;
          if (home.log_op[i] == REQ_EVICT) evicted[home.log_addr[i]] = 1;
        end

        for (int s = 0; s < 256; s++) begin
          int cache_way = !cache_valid[s][0] ? 0 : !cache_valid[s][1] ? 1 : lru[s];
          int filter_way = -1;
          int expected = -1;
          int seen = -1;
          int seen_count = 0;
          for (int w = 0; w < 4; w++) begin
            if (way_valid[s][w] && evicted.exists(way_line[s][w])) begin
              seen = w;
              seen_count++;
            end
          end
          if (step_kind == 1) begin
            check(!requested.exists(target[s]),
                  $sformatf("set %0d: read hit on line %h went to the home", s, target[s]));
            check(seen_count == 0, $sformatf("set %0d: read hit evicted a filter entry", s));
            lru[s] = cache_line[s][0] == target[s] ? 1 : 0;
            continue;
          end
          if (step_kind == 2) begin
            for (int w = 0; w < 4; w++) if (way_valid[s][w] && way_line[s][w] == target[s]) filter_way = w;
            check(requested.exists(target[s]), $sformatf("set %0d: uncached line %h was read without a fill", s,
                                                         target[s]));
            check(seen_count == 0, $sformatf("set %0d: read of a line with its own filter entry evicted another", s));
          end else begin
            for (int w = 3; w >= 0; w--) if (!way_valid[s][w]) filter_way = w;
            if (filter_way >= 0) begin
              check(seen_count == 0,
                    $sformatf("set %0d: filter entry evicted while way %0d was invalid", s, filter_way));
            end else begin
              if (pointer[s] >= 0) begin
                for (int k = 3; k >= 0; k--) if (!way_cached[s][(pointer[s] + k) % 4]) expected = (pointer[s] + k) % 4;
              end
              if (seen_count != 1 || way_cached[s][seen]) begin
                fail($sformatf("set %0d: %0d filter entries evicted for one fill, not one uncached entry", s,
                               seen_count));
                seen = expected;
              end else if (expected >= 0 && seen != expected) begin
                fail($sformatf("set %0d: filter evicted way %0d (line %h), round robin from way %0d gives way %0d", s,
                               seen, way_line[s][seen], pointer[s], expected));
              end
              filter_way = seen < 0 ? 0 : seen;
              check(!fabric.copies.exists(way_line[s][filter_way]),
                    $sformatf("set %0d: evicted line %h left its fabric copy", s, way_line[s][filter_way]));
              pointer[s] = (filter_way + 1) % 4;
            end
          end

          // install in the cache and the filter
          if (cache_valid[s][cache_way]) begin
            for (int w = 0; w < 4; w++) begin
              if (way_valid[s][w] && way_line[s][w] == cache_line[s][cache_way]) way_cached[s][w] = 0;
            end
          end
          cache_line[s][cache_way] = target[s];
          cache_valid[s][cache_way] = 1;
          lru[s] = 1 - cache_way;
          way_line[s][filter_way] = target[s];
          way_valid[s][filter_way] = 1;
          way_cached[s][filter_way] = 1;
          if (step_kind == 0) newest_way[s] = filter_way;
        end
      end
    endtask

    // tests

    task test_fabric();
      line_addr_t a, b, c, d, e1, e2, e3, e4, e5, f1, f2, f3, f4, p, q, p2, x;
      line_addr_t g [6];
      line_t value, data;
      logic [63:0] mask;
      int tickets [$];
      int ticket, held, held2, evicts;

      // read miss, then hits with and without a copy
      a = line_at(fresh_tag(), 10);
      home.grant_override[a] = ST_SC;
      read_expect(FOP_READ_ONCE, a, value_now(a), "read miss");
      check(home.count_requests(a, REQ_READ_SHARED) == 1, "read miss did not send one ReadShared");
      read_expect(FOP_READ_ONCE, a, value_now(a), "read hit");
      read_expect(FOP_READ_SHARED, a, value_now(a), "shared read hit");
      check(home.count_line_requests(a) == 1, "read hits went to the home");
      check(fabric.copies.exists(a), "shared read left no fabric copy");

      // stores that hit E and M
      b = line_at(fresh_tag(), 11);
      home.grant_override[b] = ST_UC;
      read_line(FOP_READ_ONCE, b, value);
      data = random_line();
      store_line(FOP_WRITE_LINE, b, data, '1);
      read_expect(FOP_READ_ONCE, b, data, "store hit on E");
      mask = random_mask();
      store_line(FOP_WRITE_PARTIAL, b, ~data, mask);
      read_expect(FOP_READ_ONCE, b, ccp_ref_model::merge(data, ~data, mask), "partial store hit on M");
      check(home.count_line_requests(b) == 1, "stores that hit E or M went to the home");

      // partial store miss
      c = line_at(fresh_tag(), 12);
      value = value_now(c);
      data = random_line();
      mask = random_mask();
      store_line(FOP_WRITE_PARTIAL, c, data, mask);
      check(home.count_requests(c, REQ_READ_UNIQUE) == 1, "partial store miss did not send one ReadUnique");
      read_expect(FOP_READ_ONCE, c, ccp_ref_model::merge(value, data, mask), "partial store miss");

      // store to a shared line
      d = line_at(fresh_tag(), 13);
      home.grant_override[d] = ST_SC;
      read_line(FOP_READ_SHARED, d, value);
      data = random_line();
      mask = random_mask();
      store_line(FOP_WRITE_PARTIAL, d, data, mask);
      check(home.count_requests(d, REQ_CLEAN_UNIQUE) == 1, "store to a shared line did not send one CleanUnique");
      read_expect(FOP_READ_ONCE, d, ccp_ref_model::merge(value, data, mask), "store to a shared line");
      quiesce("fabric hits and misses");

      // victims without fabric copies
      e1 = line_at(fresh_tag(), 20);
      e2 = line_at(fresh_tag(), 20);
      e3 = line_at(fresh_tag(), 20);
      e4 = line_at(fresh_tag(), 20);
      store_line(FOP_WRITE_LINE, e1, random_line(), '1);
      home.grant_override[e2] = ST_UC;
      read_line(FOP_READ_ONCE, e2, value);
      read_line(FOP_READ_ONCE, e2, value);
      read_line(FOP_READ_ONCE, e3, value);
      quiesce("dirty victim");
      check(home.count_requests(e1, REQ_WRITE_BACK_FULL) == 1, "dirty victim without a copy did not send WriteBackFull");
      read_line(FOP_READ_ONCE, e3, value);
      read_line(FOP_READ_ONCE, e4, value);
      quiesce("clean victim");
      check(home.count_requests(e2, REQ_EVICT) == 1, "clean victim without a copy did not send Evict");
      e5 = line_at(fresh_tag(), 21);
      home.grant_override[e5] = ST_UD;
      read_line(FOP_READ_ONCE, e5, value);
      read_line(FOP_READ_ONCE, line_at(fresh_tag(), 21), value);
      read_line(FOP_READ_ONCE, line_at(fresh_tag(), 21), value);
      quiesce("victim granted dirty");
      check(home.count_requests(e5, REQ_WRITE_BACK_FULL) == 1, "line filled as UD did not leave with WriteBackFull");

      // victims with fabric copies, then a fabric copy outliving its cache line
      f1 = line_at(fresh_tag(), 30);
      f2 = line_at(fresh_tag(), 30);
      f3 = line_at(fresh_tag(), 30);
      f4 = line_at(fresh_tag(), 30);
      home.grant_override[f1] = ST_UC;
      read_line(FOP_READ_SHARED, f1, value);
      store_line(FOP_WRITE_LINE, f1, random_line(), '1);
      home.grant_override[f2] = ST_SC;
      read_line(FOP_READ_SHARED, f2, value);
      read_line(FOP_READ_ONCE, f3, value);
      read_line(FOP_READ_ONCE, f4, value);
      quiesce("victims with fabric copies");
      check(home.count_requests(f1, REQ_WRITE_CLEAN_FULL) == 1, "dirty victim with a copy did not send WriteCleanFull");
      check(home.count_requests(f1, REQ_WRITE_BACK_FULL) == 0 && home.count_requests(f1, REQ_EVICT) == 0,
            "dirty victim with a copy left the filter");
      check(home.count_line_requests(f2) == 1, "clean victim with a copy sent a message");
      check(fabric.copies.exists(f1) && fabric.copies.exists(f2), "fabric copies lost with their cache lines");
      check(ccp_ref_model::home_state(f1) == ST_SC && ccp_ref_model::home_state(f2) == ST_SC,
            "port no longer a sharer of lines whose fabric copies it records");
      snoop_expect(SNP_UNIQUE, f1, INTENT_PARTIAL, 1'b0, ST_I, "fabric copy only, SnpUnique");
      snoop_expect(SNP_SHARED, f2, INTENT_NONE, 1'b0, ST_SC, "fabric copy only, SnpShared");
      quiesce("fabric copy outliving its cache line");
      check(!fabric.copies.exists(f1), "fabric copy not invalidated when the home took the line");
      check(fabric.copies.exists(f2), "fabric copy dropped by SnpShared");
      read_expect(FOP_READ_SHARED, f1, value_now(f1), "read after another core's store");

      // filter evictions of fabric copies
      foreach (g[i]) g[i] = line_at(fresh_tag(), 31);
      foreach (g[i]) begin
        home.grant_override[g[i]] = ST_SC;
        read_line(FOP_READ_SHARED, g[i], value);
      end
      quiesce("filter evictions");
      evicts = 0;
      foreach (g[i]) evicts += home.count_requests(g[i], REQ_EVICT);
      check(evicts == 2, $sformatf("six shared lines in one set gave %0d filter evictions, not 2", evicts));
      foreach (g[i]) begin
        if (home.count_requests(g[i], REQ_EVICT) != 0)
          check(!fabric.copies.exists(g[i]), "filter eviction did not invalidate the fabric copy");
      end

      // a set filled while a store is pending in it
      p = line_at(fresh_tag(), 40);
      q = line_at(fresh_tag(), 40);
      p2 = line_at(fresh_tag(), 40);
      store_line(FOP_WRITE_LINE, p, random_line(), '1);
      read_line(FOP_READ_ONCE, q, value);
      quiesce("pending store set-up");
      data = random_line();
      held = fabric.submit(FOP_WRITE_LINE, p, data, '1, 1);
      cycles(60);
      for (int i = 0; i < 3; i++) read_line(FOP_READ_ONCE, line_at(fresh_tag(), 40), value);
      check(home.count_line_requests(p) == 1, "line with a pending store was chosen as a victim");
      fabric.release_data(held);
      finish_ticket(held, "pending store");
      read_expect(FOP_READ_ONCE, p, data, "store that waited while its set filled");
      check(home.count_line_requests(p) == 1, "line with a pending store left the cache");

      // both ways held by pending stores: a miss waits
      store_line(FOP_WRITE_LINE, p2, random_line(), '1);
      quiesce("second pending store set-up");
      data = random_line();
      held = fabric.submit(FOP_WRITE_LINE, p, data, '1, 1);
      held2 = fabric.submit(FOP_WRITE_PARTIAL, p2, ~data, 64'h00FF_00FF_00FF_00FF, 1);
      cycles(60);
      x = line_at(fresh_tag(), 40);
      submit(FOP_READ_ONCE, x, '0, '0, ticket);
      cycles(300);
      check(!fabric.finished(ticket), "miss completed while every way of its set was held");
      check(home.count_line_requests(x) == 0, "miss sent a request while every way of its set was held");
      fabric.release_data(held);
      fabric.release_data(held2);
      finish_ticket(held, "first held store");
      finish_ticket(held2, "second held store");
      finish_ticket(ticket, "miss into a held set");
      quiesce("held set");

      // requests to one line are served in order
      x = line_at(fresh_tag(), 41);
      tickets.delete();
      submit(FOP_WRITE_LINE, x, random_line(), '1, ticket);
      tickets.push_back(ticket);
      submit(FOP_READ_ONCE, x, '0, '0, ticket);
      tickets.push_back(ticket);
      submit(FOP_WRITE_PARTIAL, x, random_line(), random_mask(), ticket);
      tickets.push_back(ticket);
      submit(FOP_READ_SHARED, x, '0, '0, ticket);
      tickets.push_back(ticket);
      submit(FOP_WRITE_PARTIAL, x, random_line(), random_mask(), ticket);
      tickets.push_back(ticket);
      submit(FOP_READ_ONCE, x, '0, '0, ticket);
      tickets.push_back(ticket);
      foreach (tickets[i]) finish_ticket(tickets[i], "ordered request to one line");

      // store data sent late, and data sent ahead of its request's lookup
      fabric.data_early = 0;
      fabric.data_stall_pm = 600;
      for (int i = 0; i < 6; i++) begin
        x = line_at(fresh_tag(), 42 + i);
        submit(i % 2 ? FOP_WRITE_LINE : FOP_WRITE_PARTIAL, x, random_line(), random_mask(), ticket);
        tickets.push_back(ticket);
      end
      foreach (tickets[i]) finish_ticket(tickets[i], "store with late data");
      fabric.data_early = 1;
      fabric.data_stall_pm = 0;
      quiesce("late store data");

      // filter round robin in every set, from empty sets
      flush("before the replacement sweep");
      filter_round_robin();
    endtask

    task test_snoops();
      logic [3:0] kinds [4] = '{SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_MAKE_INVALID};
      line_addr_t p, q, x, lines [$];
      line_t value, data;
      int ticket, id;
      bit with_data;
      logic [1:0] response;

      // every snoop against every state
      for (int state = HOLD_M; state <= HOLD_NONE; state++) begin
        foreach (kinds[k]) snoop_case(state, kinds[k], 1'b0, $sformatf("state %0d snoop %0d", state, kinds[k]));
      end

      // same-set miss and snoop of its victim back to back
      for (int offset = 0; offset < 12; offset++) begin
        int set = 100 + offset;
        p = line_at(fresh_tag(), set);
        q = line_at(fresh_tag(), set);
        store_line(FOP_WRITE_LINE, p, random_line(), '1);
        read_line(FOP_READ_ONCE, q, value);
        quiesce("victim snoop set-up");
        x = line_at(fresh_tag(), set);
        submit(FOP_READ_ONCE, x, '0, '0, ticket);
        `CCP_WAIT(fabric.ticket_state[ticket] >= 2, 5000, "miss accepted")
        cycles(offset);
        snoop_line(offset % 2 ? SNP_UNIQUE : SNP_SHARED, p, offset % 2 ? INTENT_PARTIAL : INTENT_NONE, id);
        finish_ticket(ticket, "miss racing a snoop of its victim");
        quiesce("miss racing a snoop of its victim");
        read_line(FOP_READ_ONCE, p, value);
        read_line(FOP_READ_ONCE, x, value);
      end

      // snoops during each phase of a store: data still in the crossing
      foreach (kinds[k]) begin
        p = line_at(fresh_tag(), 120 + k);
        make_state(p, k % 2 ? HOLD_M : HOLD_E);
        quiesce("store phase set-up");
        data = random_line();
        ticket = fabric.submit(FOP_WRITE_PARTIAL, p, data, random_mask(), 1);
        `CCP_WAIT(fabric.ticket_state[ticket] >= 2, 5000, "store accepted")
        cycles(40);
        expected_response(k % 2 ? HOLD_M : HOLD_E, kinds[k], with_data, response);
        snoop_expect(kinds[k], p, intent_of(kinds[k]), with_data, response, "snoop while store data is in the crossing");
        fabric.release_data(ticket);
        finish_ticket(ticket, "store replayed after a snoop");
        quiesce("store replayed after a snoop");
        if (kinds[k] == SNP_SHARED)
          check(home.count_requests(p, REQ_CLEAN_UNIQUE) == 1, "store after SnpShared did not send CleanUnique");
        else
          check(home.count_requests(p, REQ_READ_UNIQUE) >= 1, "store after an invalidating snoop did not send ReadUnique");
        read_line(FOP_READ_ONCE, p, value);
      end

      // data arrived, ReadUnique waiting at the home
      foreach (kinds[k]) begin
        p = line_at(fresh_tag(), 130 + k);
        home.hold_line[p] = 1;
        submit(FOP_WRITE_PARTIAL, p, random_line(), random_mask(), ticket);
        wait_request(p, REQ_READ_UNIQUE, "ReadUnique of a store miss");
        cycles(30);
        snoop_expect(kinds[k], p, intent_of(kinds[k]), 1'b0, ST_I, "snoop while a store's ReadUnique waits");
        home.hold_line[p] = 0;
        finish_ticket(ticket, "store miss after a snoop");
        read_line(FOP_READ_ONCE, p, value);
      end

      // data arrived, CleanUnique waiting at the home
      foreach (kinds[k]) begin
        p = line_at(fresh_tag(), 140 + k);
        make_state(p, HOLD_S);
        quiesce("CleanUnique set-up");
        home.hold_line[p] = 1;
        submit(FOP_WRITE_PARTIAL, p, random_line(), random_mask(), ticket);
        wait_request(p, REQ_CLEAN_UNIQUE, "CleanUnique of a store to a shared line");
        cycles(30);
        snoop_expect(kinds[k], p, intent_of(kinds[k]), 1'b0, kinds[k] == SNP_SHARED ? ST_SC : ST_I,
                     "snoop while a store's CleanUnique waits");
        home.hold_line[p] = 0;
        finish_ticket(ticket, "store after a snoop took its shared line");
        quiesce("CleanUnique race");
        if (kinds[k] != SNP_SHARED)
          check(home.count_requests(p, REQ_READ_UNIQUE) == 1,
                "store whose shared line was invalidated under its CleanUnique did not send ReadUnique");
        read_line(FOP_READ_ONCE, p, value);
      end

      // snoop of a line whose write-back waits for CompDBIDResp
      for (int copy = 0; copy < 2; copy++) begin
        foreach (kinds[k]) begin
          int set = 150 + copy * 4 + k;
          p = line_at(fresh_tag(), set);
          q = line_at(fresh_tag(), set);
          make_state(p, copy ? HOLD_M_COPY : HOLD_M);
          read_line(FOP_READ_ONCE, q, value);
          read_line(FOP_READ_ONCE, q, value);
          quiesce("write-back race set-up");
          home.hold_line[p] = 1;
          x = line_at(fresh_tag(), set);
          submit(FOP_READ_ONCE, x, '0, '0, ticket);
          wait_request(p, copy ? REQ_WRITE_CLEAN_FULL : REQ_WRITE_BACK_FULL, "write-back of the victim");
          expected_response(HOLD_M, kinds[k], with_data, response);
          snoop_expect(kinds[k], p, intent_of(kinds[k]), with_data, response, "snoop of a waiting write-back");
          home.hold_line[p] = 0;
          finish_ticket(ticket, "fill behind a write-back");
          quiesce("snoop of a waiting write-back");
          if (copy) check(fabric.copies.exists(p) == (kinds[k] == SNP_SHARED), "fabric copy after a write-back race");
          read_line(FOP_READ_ONCE, p, value);
        end
      end

      // snoop of a line whose Evict waits for Comp
      p = line_at(fresh_tag(), 160);
      q = line_at(fresh_tag(), 160);
      make_state(p, HOLD_E);
      read_line(FOP_READ_ONCE, q, value);
      read_line(FOP_READ_ONCE, q, value);
      quiesce("Evict race set-up");
      home.hold_line[p] = 1;
      submit(FOP_READ_ONCE, line_at(fresh_tag(), 160), '0, '0, ticket);
      wait_request(p, REQ_EVICT, "Evict of the victim");
      snoop_expect(SNP_SHARED, p, INTENT_NONE, 1'b0, ST_I, "snoop of a waiting Evict");
      home.hold_line[p] = 0;
      finish_ticket(ticket, "fill behind an Evict");

      // snoop of a line whose fill waits for data, without and with a fabric copy
      for (int copy = 0; copy < 2; copy++) begin
        x = line_at(fresh_tag(), 161 + copy);
        if (copy) make_state(x, HOLD_COPY);
        quiesce("fill race set-up");
        home.hold_line[x] = 1;
        submit(FOP_READ_ONCE, x, '0, '0, ticket);
        wait_request(x, REQ_READ_SHARED, "fill request");
        snoop_expect(copy ? SNP_UNIQUE : SNP_SHARED, x, copy ? INTENT_PARTIAL : INTENT_NONE, 1'b0, ST_I,
                     "snoop of a line whose fill waits");
        home.hold_line[x] = 0;
        finish_ticket(ticket, "fill after a snoop");
        quiesce("fill race");
        if (copy) check(!fabric.copies.exists(x), "fabric copy kept through SnpUnique during a fill");
      end
    endtask

    // snoop set to follow the CompAck of the line's next grant
    task arm_ack_snoop(line_addr_t addr, logic [3:0] opcode);
      if (home.ack_snoop_id.exists(addr)) home.ack_snoop_id.delete(addr);
      home.ack_snoop_op[addr] = opcode;
      home.ack_snoop_intent[addr] = intent_of(opcode);
    endtask

    task ack_snoop_finish(line_addr_t addr, string what, output int id);
      id = -1;
      `CCP_WAIT(home.ack_snoop_id.exists(addr), 20000, $sformatf("%s: CompAck of line %h", what, addr))
      if (!home.ack_snoop_id.exists(addr)) return;
      id = home.ack_snoop_id[addr];
      if (id < 0) begin
        fail($sformatf("%s: no snoop of line %h could follow its CompAck", what, addr));
        return;
      end
      snoop_finish(id);
      check(home.snoop_edge0[id] == home.ack_snoop_edge[addr] + 1,
            $sformatf("%s: snoop of line %h reached the port %0d cycles after CompAck, not 1", what, addr,
                      home.snoop_edge0[id] - home.ack_snoop_edge[addr]));
    endtask

    function string response_name(bit with_data, logic [1:0] state);
      string name = "SnpResp";
      if (with_data) name = "SnpRespData";
      return {name, " ", ccp_ref_model::state_name(state)};
    endfunction

    // a fill read by the fabric, snooped in the cycle after its CompAck
    task compack_read(logic [1:0] read_op, logic [1:0] grant, logic [3:0] opcode, string what);
      line_addr_t addr = line_at(fresh_tag(), fresh_set());
      int state = grant == ST_UD ? HOLD_M : grant == ST_UC ? HOLD_E : HOLD_S;
      int ticket, id, earlier;
      bit with_data;
      logic [1:0] response;
      line_t value;
      home.grant_override[addr] = grant;
      arm_ack_snoop(addr, opcode);
      submit(read_op, addr, '0, '0, ticket);
      ack_snoop_finish(addr, what, id);
      finish_ticket(ticket, what);
      home.grant_override.delete(addr);
      quiesce(what);
      if (id < 0 || home.snoop_cancelled[id]) return;
      expected_response(state, opcode, with_data, response);
      check(home.snoop_data[id] == with_data && home.snoop_state[id] == response,
            $sformatf("%s: snoop %0d of line %h granted %s answered %s, expected %s", what, opcode, addr,
                      ccp_ref_model::state_name(grant), response_name(home.snoop_data[id], home.snoop_state[id]),
                      response_name(with_data, response)));

      // the snoop must have found the installed line
      if (read_op == FOP_READ_SHARED)
        check(fabric.copies.exists(addr) == (opcode == SNP_SHARED),
              $sformatf("%s: fabric copy of line %h %s after snoop %0d", what, addr,
                        fabric.copies.exists(addr) ? "kept" : "lost", opcode));
      earlier = home.count_line_requests(addr);
      read_line(FOP_READ_ONCE, addr, value);
      if (opcode == SNP_SHARED)
        check(home.count_line_requests(addr) == earlier, $sformatf("%s: line %h left the cache after SnpShared", what,
                                                                   addr));
      else
        check(home.count_line_requests(addr) == earlier + 1,
              $sformatf("%s: line %h was still held after the snoop", what, addr));
    endtask

    // a store's ReadUnique fill or CleanUnique, snooped in the cycle after its CompAck
    task compack_store(bit clean_unique, int held, logic [1:0] store_op, logic [1:0] grant, bit data_late,
                       logic [3:0] opcode, string what);
      line_addr_t addr = line_at(fresh_tag(), fresh_set());
      int ticket, id, earlier, unique_before, clean_before;
      bit looked_again;
      line_t value;
      if (clean_unique) begin
        make_state(addr, held);
        quiesce(what);
      end
      unique_before = home.count_requests(addr, REQ_READ_UNIQUE);
      clean_before = home.count_requests(addr, REQ_CLEAN_UNIQUE);
      home.grant_override[addr] = grant;
      arm_ack_snoop(addr, opcode);
      ticket = fabric.submit(store_op, addr, random_line(), store_op == FOP_WRITE_LINE ? '1 : random_mask(), data_late);
      ack_snoop_finish(addr, what, id);
      if (data_late) fabric.release_data(ticket);
      finish_ticket(ticket, what);
      home.grant_override.delete(addr);
      quiesce(what);
      if (id < 0 || home.snoop_cancelled[id]) return;

      // Before its bytes are merged the store holds the line clean, and a snoop that takes it makes the store look
      // up again. After the merge the line is dirty, and SnpMakeInvalid drops it. A clean answer followed by neither
      // means that the snoop missed the line.
      check(home.snoop_state[id] == (opcode == SNP_SHARED ? ST_SC : ST_I) &&
            (!home.snoop_data[id] || opcode != SNP_MAKE_INVALID),
            $sformatf("%s: snoop %0d of line %h answered %s", what, opcode, addr,
                      response_name(home.snoop_data[id], home.snoop_state[id])));
      if (clean_unique && held == HOLD_S_COPY)
        check(!fabric.copies.exists(addr) || opcode == SNP_SHARED,
              $sformatf("%s: fabric copy of line %h kept through snoop %0d", what, addr, opcode));
      earlier = home.count_line_requests(addr);
      read_line(FOP_READ_ONCE, addr, value);
      if (opcode == SNP_SHARED)
        looked_again = home.count_requests(addr, REQ_CLEAN_UNIQUE) > clean_before + (clean_unique ? 1 : 0);
      else
        looked_again = home.count_requests(addr, REQ_READ_UNIQUE) > unique_before + (clean_unique ? 0 : 1) ||
                       home.count_line_requests(addr) > earlier;
      check(home.snoop_data[id] || looked_again,
            $sformatf("%s: snoop %0d of line %h answered clean, and the store neither looked up again nor lost the line",
                      what, opcode, addr));
    endtask

    // A home that answers a store's CleanUnique or ReadUnique with CompDBIDResp grants nothing, so the store must not
    // complete before the core reset that ends the case. Fills held open at the home occupy other tracker entries, so
    // the cases put the store's request in different entries.
    task stray_dbid(bit clean_unique, int busy, string what);
      line_addr_t addr = line_at(fresh_tag(), fresh_set());
      line_addr_t held [$];
      int ticket, answers, before_links;
      line_t value;
      line_t data = random_line();
      logic [63:0] mask = random_mask();
      if (clean_unique) make_state(addr, HOLD_S);
      quiesce(what);
      for (int i = 0; i < busy; i++) begin
        line_addr_t other = line_at(fresh_tag(), fresh_set());
        home.hold_line[other] = 1;
        void'(fabric.submit(FOP_READ_ONCE, other, '0, '0, 0));
        wait_request(other, REQ_READ_SHARED, $sformatf("%s: held fill %0d", what, i));
        held.push_back(other);
      end
      answers = home.stray_answers;
      home.dbid_for_unique[addr] = 1;
      submit(FOP_WRITE_PARTIAL, addr, data, mask, ticket);
      `CCP_WAIT(home.stray_answers > answers, 5000, $sformatf("%s: CompDBIDResp", what))
      cycles(300);
      check(!fabric.finished(ticket),
            $sformatf("%s: the store to line %h completed, though the home never made the line unique", what, addr));

      // a core reset ends the case, and the line is then stored and read as usual
      home.dbid_for_unique.delete(addr);
      foreach (held[i]) home.hold_line.delete(held[i]);
      before_links = home.tx_links_up;
      pulse_core_reset(0.0, 16);
      `CCP_WAIT(home.tx_links_up > before_links, 20000, $sformatf("%s: transmit link after the core reset", what))
      wait_port_up(what);
      finish_ticket(ticket, what);
      quiesce(what);
      store_line(FOP_WRITE_PARTIAL, addr, data, mask);
      read_line(FOP_READ_ONCE, addr, value);
    endtask

    task test_stray();
      cancel_allowed = 1;
      for (int busy = 0; busy < 8; busy++)
        stray_dbid(1'b1, busy, $sformatf("CompDBIDResp to CleanUnique behind %0d held fills", busy));
      stray_dbid(1'b0, 0, "CompDBIDResp to ReadUnique");
    endtask

    task test_compack();
      logic [3:0] kinds [4] = '{SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_MAKE_INVALID};
      logic [1:0] grants [3] = '{ST_SC, ST_UC, ST_UD};
      int cover_tag = fresh_tag();

      // empty sets, also after other tests in the same run
      flush("before the CompAck cases");
      next_set = 0;

      // absent lines for the snoops that keep the port busy
      for (int i = 0; i < 32; i++) home.cover_pool.push_back(line_at(cover_tag, i * 8 + 3));

      // each case on an idle port, then with snoops of other lines from the grant up to the CompAck
      for (int busy = 0; busy < 2; busy++) begin
        string port = busy ? "busy port" : "idle port";
        home.cover_limit = busy ? 16 : 0;

        // ReadShared fills, with and without a fabric copy
        foreach (kinds[k]) begin
          foreach (grants[g]) begin
            compack_read(FOP_READ_ONCE, grants[g], kinds[k],
                         $sformatf("%s, ReadShared granted %s, snoop %0d", port, ccp_ref_model::state_name(grants[g]),
                                   kinds[k]));
            compack_read(FOP_READ_SHARED, grants[g], kinds[k],
                         $sformatf("%s, ReadShared with a copy granted %s, snoop %0d", port,
                                   ccp_ref_model::state_name(grants[g]), kinds[k]));
          end
        end

        // ReadUnique fills of store misses, and CleanUnique of stores to shared lines
        foreach (kinds[k]) begin
          compack_store(1'b0, HOLD_NONE, FOP_WRITE_PARTIAL, ST_UC, 1'b0, kinds[k],
                        $sformatf("%s, ReadUnique of a partial store, snoop %0d", port, kinds[k]));
          compack_store(1'b0, HOLD_NONE, FOP_WRITE_LINE, ST_UD, 1'b0, kinds[k],
                        $sformatf("%s, ReadUnique of a line store, snoop %0d", port, kinds[k]));
          compack_store(1'b0, HOLD_NONE, FOP_WRITE_PARTIAL, ST_UC, 1'b1, kinds[k],
                        $sformatf("%s, ReadUnique of a partial store with late data, snoop %0d", port, kinds[k]));
          compack_store(1'b1, HOLD_S, FOP_WRITE_PARTIAL, ST_UC, 1'b0, kinds[k],
                        $sformatf("%s, CleanUnique, snoop %0d", port, kinds[k]));
          compack_store(1'b1, HOLD_S_COPY, FOP_WRITE_PARTIAL, ST_UC, 1'b0, kinds[k],
                        $sformatf("%s, CleanUnique with a fabric copy, snoop %0d", port, kinds[k]));
          compack_store(1'b1, HOLD_S, FOP_WRITE_LINE, ST_UC, 1'b1, kinds[k],
                        $sformatf("%s, CleanUnique with late data, snoop %0d", port, kinds[k]));
        end
        compack_together(port);
      end
      home.cover_limit = 0;
    endtask

    // fills in flight together, two lines to a set, each snooped after its own CompAck
    task compack_together(string port);
      logic [3:0] kinds [4] = '{SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_MAKE_INVALID};
      logic [1:0] grants [3] = '{ST_SC, ST_UC, ST_UD};
      line_addr_t lines [$];
      int states [$];
      int tickets [$];
      int ids [$];
      int ticket, id, tag, first_set;
      bit with_data;
      logic [1:0] response;
      string what = $sformatf("%s, fills in flight together", port);
      tag = fresh_tag();
      next_tag++;
      first_set = fresh_sets(6);
      for (int i = 0; i < 12; i++) begin
        line_addr_t addr = line_at(tag + i % 2, first_set + i / 2);
        home.grant_override[addr] = grants[i % 3];
        arm_ack_snoop(addr, kinds[i % 4]);
        lines.push_back(addr);
        states.push_back(grants[i % 3] == ST_UD ? HOLD_M : grants[i % 3] == ST_UC ? HOLD_E : HOLD_S);
        submit(i % 2 ? FOP_READ_SHARED : FOP_READ_ONCE, addr, '0, '0, ticket);
        tickets.push_back(ticket);
      end
      foreach (lines[i]) begin
        ack_snoop_finish(lines[i], what, id);
        ids.push_back(id);
      end
      foreach (tickets[i]) finish_ticket(tickets[i], what);
      quiesce(what);
      foreach (lines[i]) begin
        home.grant_override.delete(lines[i]);
        if (ids[i] < 0 || home.snoop_cancelled[ids[i]]) continue;
        expected_response(states[i], kinds[i % 4], with_data, response);
        check(home.snoop_data[ids[i]] == with_data && home.snoop_state[ids[i]] == response,
              $sformatf("%s: snoop %0d of line %h granted %s answered %s, expected %s", what, kinds[i % 4], lines[i],
                        ccp_ref_model::state_name(grants[i % 3]),
                        response_name(home.snoop_data[ids[i]], home.snoop_state[ids[i]]),
                        response_name(with_data, response)));
      end
    endtask

    // Six fills answered by the home in one cycle, with nothing else in flight, each line snooped in the cycle after its
    // own CompAck. Their installs wait for the lookup slot behind one another and behind those snoops.
    task compack_released(int round, string what);
      logic [3:0] kinds [4] = '{SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_MAKE_INVALID};
      logic [1:0] grants [3] = '{ST_SC, ST_UC, ST_UD};
      line_addr_t lines [$];
      int tickets [$];
      int ids [$];
      int ticket, id;
      int tag = fresh_tag();
      int first_set = fresh_sets(6);
      bit with_data;
      logic [1:0] response;
      quiesce(what);
      for (int i = 0; i < 6; i++) begin
        line_addr_t addr = line_at(tag, first_set + i);
        home.hold_line[addr] = 1;
        home.grant_override[addr] = grants[(round * 6 + i) % 3];
        arm_ack_snoop(addr, kinds[(round * 6 + i) % 4]);
        submit(i % 2 ? FOP_READ_SHARED : FOP_READ_ONCE, addr, '0, '0, ticket);
        lines.push_back(addr);
        tickets.push_back(ticket);
      end
      foreach (lines[i]) wait_request(lines[i], REQ_READ_SHARED, $sformatf("%s: fill request", what));
      cycles(30);
      foreach (lines[i]) home.hold_line.delete(lines[i]);
      foreach (lines[i]) begin
        ack_snoop_finish(lines[i], what, id);
        ids.push_back(id);
      end
      foreach (tickets[i]) finish_ticket(tickets[i], what);
      quiesce(what);
      foreach (lines[i]) begin
        logic [1:0] grant = grants[(round * 6 + i) % 3];
        logic [3:0] kind = kinds[(round * 6 + i) % 4];
        home.grant_override.delete(lines[i]);
        if (ids[i] < 0 || home.snoop_cancelled[ids[i]]) continue;
        expected_response(grant == ST_UD ? HOLD_M : grant == ST_UC ? HOLD_E : HOLD_S, kind, with_data, response);
        check(home.snoop_data[ids[i]] == with_data && home.snoop_state[ids[i]] == response,
              $sformatf("%s: snoop %0d of line %h granted %s answered %s, expected %s", what, kind, lines[i],
                        ccp_ref_model::state_name(grant), response_name(home.snoop_data[ids[i]], home.snoop_state[ids[i]]),
                        response_name(with_data, response)));
      end
    endtask

    // On an idle port the install of a single fill is looked up in the cycle in which an early CompAck would leave, so
    // this form lets installs wait for the lookup slot instead.
    task test_compack_idle();
      flush("before the idle-port CompAck cases");
      next_set = 0;
      for (int round = 0; round < 2; round++) compack_released(round, "idle port, fills answered together");
    endtask

    task test_config();
      line_addr_t lines [$], misses [$];
      real paced, unpaced, rate;
      int tickets [$];
      int ticket;
      line_addr_t pool [$];

      warm_lines(24, fresh_sets(24), ST_SC, lines);
      quiesce("configuration set-up");
      read_burst_rate(lines, unpaced);
      cfg_write(CFG_PACE, 32'h41);
      read_burst_rate(lines, paced);
      $display("read words per fab_clk cycle: %0.3f unpaced, %0.3f at PACE 1 of 4", unpaced, paced);
      check(paced <= 0.60, $sformatf("PACE 1 of 4 let %0.3f words per fab_clk cycle through", paced));
      check(unpaced > paced + 0.1, "PACE 1 of 4 did not slow the response stream");
      cfg_write(CFG_PACE, 32'h00);
      read_burst_rate(lines, rate);
      check(rate > paced + 0.1, "PACE num 0 did not run every cycle");
      cfg_write(CFG_PACE, 32'h35);
      read_burst_rate(lines, rate);
      check(rate > paced + 0.1, "PACE num above den did not run every cycle");
      cfg_write(CFG_PACE, 32'h73);
      read_burst_rate(lines, rate);

      // PACE written while words wait in the crossing
      fabric.ready_block = 1;
      foreach (lines[i]) begin
        submit(FOP_READ_ONCE, lines[i], '0, '0, ticket);
        tickets.push_back(ticket);
      end
      cycles(200);
      cfg_write(CFG_PACE, 32'h31);
      cycles(50);
      cfg_write(CFG_PACE, 32'h52);
      fabric.ready_block = 0;
      cycles(30);
      cfg_write(CFG_PACE, 32'h11);
      foreach (tickets[i]) finish_ticket(tickets[i], "read across PACE writes");
      quiesce("PACE writes");

      // regional gates forced open
      random_traffic_pool(8, 4, pool);
      fabric.pool = pool;
      home.snoop_pool = pool;
      cfg_write(CFG_GATE_FORCE, 32'h3F);
      run_random(800, 300, 40);
      quiesce("all gates forced");
      cfg_write(CFG_GATE_FORCE, 32'h2A);
      run_random(800, 300, 40);
      quiesce("some gates forced");
      cfg_write(CFG_GATE_FORCE, 32'h00);
      run_random(400, 300, 40);
      quiesce("no gate forced");

      // tracker limit
      for (int step = 0; step < 5; step++) begin
        int limit = step == 0 ? 2 : step == 1 ? 1 : step == 2 ? 0 : step == 3 ? 31 : 3;
        cfg_write(CFG_TRACKER_LIMIT, 32'(limit));
        if (step == 4) begin
          cfg_write(8'h0C, 32'd0);
          cfg_write(8'hF8, 32'd1);
        end
        home.limit_check = (limit == 0 || limit == 31) ? 0 : limit;
        home.fabric_open_max = 0;
        home.fill_latency_min = 40;
        home.fill_latency_max = 40;
        misses.delete();
        tickets.delete();
        for (int i = 0; i < 16; i++) begin
          submit(FOP_READ_ONCE, line_at(fresh_tag(), fresh_set()), '0, '0, ticket);
          tickets.push_back(ticket);
        end
        foreach (tickets[i]) finish_ticket(tickets[i], "miss under a tracker limit");
        if (home.limit_check != 0)
          check(home.fabric_open_max == limit, $sformatf("TRACKER_LIMIT %0d gave %0d entries at once", limit,
                                                        home.fabric_open_max));
        else
          check(home.fabric_open_max >= 6, $sformatf("TRACKER_LIMIT %0d allowed only %0d entries at once", limit,
                                                    home.fabric_open_max));
        quiesce("tracker limit");
      end
      cfg_write(CFG_TRACKER_LIMIT, 32'd0);
      home.limit_check = 0;
      home.fill_latency_min = 6;
      home.fill_latency_max = 24;

      // configuration writes among fills
      fabric.random_pm = 300;
      home.random_snoop_pm = 30;
      for (int i = 0; i < 12; i++) begin
        void'(home.cfg_write(8'(i % 3 * 4), i % 3 == 0 ? 32'h11 : i % 3 == 1 ? 32'(i) : 32'd0));
        cycles(random_range(3, 40));
      end
      traffic_off();
      quiesce("configuration writes among fills");
    endtask

    task test_credits();
      line_addr_t lines [$], dirty [$], pool [$];
      int ids [$];
      int id, ticket;
      int tickets [$];
      line_t value;

      // credit returns into an idle port
      quiesce("credit set-up");
      home.withhold[CH_RSP] = 1;
      for (int i = 0; i < 15; i++) lines.push_back(line_at(fresh_tag(), i));
      foreach (lines[i]) begin
        snoop_start(SNP_SHARED, lines[i], INTENT_NONE, id);
        ids.push_back(id);
      end
      foreach (ids[i]) snoop_finish(ids[i]);
      check(home.port_credit[CH_RSP] == 0, "port still holds txrsp credits");
      cycles(300);
      home.withhold[CH_RSP] = 0;
      cycles(40);
      home.withhold[CH_RSP] = 1;
      cycles(300);
      ids.delete();
      lines.delete();
      for (int i = 0; i < 15; i++) lines.push_back(line_at(fresh_tag(), 20 + i));
      foreach (lines[i]) begin
        snoop_start(SNP_UNIQUE, lines[i], INTENT_NONE, id);
        ids.push_back(id);
      end
      foreach (ids[i]) snoop_finish(ids[i]);
      home.withhold[CH_RSP] = 0;
      quiesce("txrsp credits returned to an idle port");

      // the same for txdat
      for (int i = 0; i < 16; i++) begin
        line_addr_t addr = line_at(fresh_tag(), 40 + i);
        store_line(FOP_WRITE_LINE, addr, random_line(), '1);
        dirty.push_back(addr);
      end
      quiesce("dirty lines");
      home.withhold[CH_DAT] = 1;
      ids.delete();
      for (int i = 0; i < 7; i++) begin
        snoop_start(SNP_SHARED, dirty[i], INTENT_NONE, id);
        ids.push_back(id);
      end
      foreach (ids[i]) snoop_finish(ids[i]);
      cycles(300);
      home.withhold[CH_DAT] = 0;
      cycles(40);
      home.withhold[CH_DAT] = 1;
      cycles(300);
      ids.delete();
      for (int i = 7; i < 14; i++) begin
        snoop_start(SNP_UNIQUE, dirty[i], INTENT_PARTIAL, id);
        ids.push_back(id);
      end
      foreach (ids[i]) snoop_finish(ids[i]);
      home.withhold[CH_DAT] = 0;
      quiesce("txdat credits returned to an idle port");

      // txreq starvation
      home.withhold[CH_REQ] = 1;
      for (int i = 0; i < 24; i++) begin
        submit(FOP_READ_ONCE, line_at(fresh_tag(), 60 + i), '0, '0, ticket);
        tickets.push_back(ticket);
      end
      cycles(400);
      for (int i = 0; i < 12; i++) begin
        home.withhold[CH_REQ] = 0;
        @(negedge core_clk);
        home.withhold[CH_REQ] = 1;
        cycles(60);
      end
      home.withhold[CH_REQ] = 0;
      foreach (tickets[i]) finish_ticket(tickets[i], "miss under txreq starvation");
      quiesce("txreq starvation");

      // receive link down and up, from an idle port
      cycles(300);
      home.rx_down_request = 1;
      cycles(30);
      check(!mesh_rxlinkactiveack, "rxlinkactiveack still high after the receive link was deactivated");
      home.rx_down_request = 0;
      `CCP_WAIT(home.rx_run() && home.hold[0] == 8 && home.hold[1] == 4 && home.hold[2] == 4, 2000,
                "receive link back in RUN with its credits")
      snoop_expect(SNP_SHARED, line_at(fresh_tag(), 90), INTENT_NONE, 1'b0, ST_I, "snoop after the receive link returned");

      // backpressure on every channel
      random_traffic_pool(6, 6, pool);
      fabric.pool = pool;
      home.snoop_pool = pool;
      home.send_stall_pm = 300;
      home.credit_delay_min = 1;
      home.credit_delay_max = 12;
      fabric.request_stall_pm = 300;
      fabric.data_stall_pm = 300;
      fabric.ready_pm = 600;
      fabric.data_early = 0;
      home.shared_unique_pm = 300;
      home.unique_dirty_pm = 200;
      fabric.random_pm = 500;
      home.random_snoop_pm = 150;
      for (int window = 0; window < 16; window++) begin
        int ch = random_range(0, 3);
        if (ch < 3) home.withhold[ch] = 1;
        else fabric.ready_block = 1;
        cycles(random_range(150, 400));
        home.withhold[0] = 0;
        home.withhold[1] = 0;
        home.withhold[2] = 0;
        fabric.ready_block = 0;
        cycles(random_range(50, 200));
      end
      traffic_off();
      quiesce("backpressure on every channel");
      home.send_stall_pm = 0;
      home.credit_delay_max = 3;
      fabric.request_stall_pm = 0;
      fabric.data_stall_pm = 0;
      fabric.ready_pm = 1000;
      fabric.data_early = 1;

      // a full response stream, three times; each round moves the stall by 21 or 22 words, so that it starts in each
      // third of the 64-word crossing
      warm_lines(32, fresh_sets(32), ST_SC, lines);
      pool.delete();
      tickets.delete();
      for (int i = 0; i < 64; i++) begin
        line_addr_t addr = line_at(fresh_tag(), fresh_set());
        home.grant_override[addr] = ST_SC;
        submit(FOP_READ_SHARED, addr, '0, '0, ticket);
        tickets.push_back(ticket);
        pool.push_back(addr);
      end
      foreach (tickets[i]) finish_ticket(tickets[i], "shared read before the stream fills");
      quiesce("shared copies before the stream fills");
      foreach (pool[i]) home.grant_override.delete(pool[i]);
      for (int round = 0; round < 3; round++) begin
        line_addr_t copies [$];
        for (int i = 0; i < (round == 2 ? 22 : 21); i++) copies.push_back(pool.pop_front());
        stream_full(lines, copies, $sformatf("full response stream, round %0d", round));
      end
    endtask

    // read hits and snoop invalidations pile up in the response stream while the fabric holds fab_rsp_ready low
    task stream_full(line_addr_t hits [$], line_addr_t copies [$], string what);
      int tickets [$];
      int ids [$];
      int ticket, id, earlier;
      earlier = fabric.invalidations;
      fabric.ready_block = 1;
      foreach (hits[i]) begin
        submit(FOP_READ_ONCE, hits[i], '0, '0, ticket);
        tickets.push_back(ticket);
      end
      cycles(300);
      foreach (copies[i]) begin
        snoop_start(SNP_CLEAN_INVALID, copies[i], INTENT_NONE, id);
        ids.push_back(id);
      end
      cycles(300);
      fabric.ready_block = 0;
      foreach (tickets[i]) finish_ticket(tickets[i], $sformatf("%s: read hit", what));
      foreach (ids[i]) snoop_finish(ids[i]);
      quiesce(what);
      check(fabric.invalidations == earlier + copies.size(),
            $sformatf("%s: %0d invalidations reached the fabric for %0d snoops of shared copies", what,
                      fabric.invalidations - earlier, copies.size()));
      foreach (copies[i])
        check(!fabric.copies.exists(copies[i]), $sformatf("%s: fabric copy of line %h kept", what, copies[i]));
    endtask

    // invalidating snoops under pacing
    task paced_invalidations(int count, string what);
      line_addr_t addr;
      for (int i = 0; i < count; i++) begin
        addr = line_at(fresh_tag(), fresh_set());
        make_state(addr, i % 3 == 0 ? HOLD_M_COPY : i % 3 == 1 ? HOLD_S_COPY : HOLD_COPY);
        quiesce(what);
        cycles(random_range(20, 120));
        home.latency_bound_on = 1;
        snoop_expect(SNP_UNIQUE, addr, INTENT_PARTIAL, i % 3 == 0, ST_I, what);
        home.latency_bound_on = 0;
        quiesce(what);
        check(!fabric.copies.exists(addr), $sformatf("%s: fabric copy of line %h kept", what, addr));
      end
    endtask

    // read data racing an invalidation
    task invalidation_order(int count, int base_set, string what);
      line_addr_t addr;
      line_t value;
      int ticket, id;
      for (int i = 0; i < count; i++) begin
        addr = line_at(fresh_tag(), fresh_set());
        make_state(addr, i % 2 ? HOLD_S_COPY : HOLD_S);
        quiesce(what);
        submit(FOP_READ_SHARED, addr, '0, '0, ticket);
        `CCP_WAIT(fabric.ticket_state[ticket] >= 2, 5000, "read accepted")
        cycles(i % 16);
        snoop_line(SNP_UNIQUE, addr, INTENT_PARTIAL, id);
        finish_ticket(ticket, what);
        quiesce(what);
      end
    endtask

    task test_pace();
      line_addr_t pool [$];
      cfg_write(CFG_PACE, 32'h41);
      paced_invalidations(9, "PACE 1 of 4 invalidation latency");
      cfg_write(CFG_PACE, 32'h81);
      invalidation_order(16, 80, "invalidation order at PACE 1 of 8");
      cfg_write(CFG_PACE, 32'h00);
      invalidation_order(8, 100, "invalidation order without pacing");

      // PACE changed under mixed traffic
      random_traffic_pool(8, 4, pool);
      fabric.pool = pool;
      home.snoop_pool = pool;
      fabric.random_pm = 400;
      home.random_snoop_pm = 60;
      for (int i = 0; i < 10; i++) begin
        logic [7:0] pace [5] = '{8'h41, 8'h81, 8'h73, 8'h11, 8'h00};
        cfg_write(CFG_PACE, 32'(pace[i % 5]));
        cycles(300);
      end
      traffic_off();
      quiesce("PACE changes under traffic");
      cfg_write(CFG_PACE, 32'h00);
    endtask

    task test_latency();
      logic [3:0] kinds [4] = '{SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_MAKE_INVALID};
      int states [6] = '{HOLD_M, HOLD_E, HOLD_S, HOLD_M_COPY, HOLD_COPY, HOLD_NONE};
      line_addr_t targets [$], pool [$], lines [$];
      int ids [$];
      int id;
      bit with_data;
      logic [1:0] response;

      // idle port
      home.latency_bound_on = 1;
      foreach (states[s]) begin
        foreach (kinds[k]) begin
          line_addr_t addr = line_at(fresh_tag(), fresh_set());
          make_state(addr, states[s]);
          quiesce("latency set-up");
          cycles(160);
          expected_response(states[s], kinds[k], with_data, response);
          snoop_expect(kinds[k], addr, intent_of(kinds[k]), with_data, response, "snoop into an idle port");
        end
      end

      // back-to-back snoops into an idle port
      quiesce("idle before a snoop burst");
      cycles(300);
      for (int i = 0; i < 8; i++) lines.push_back(line_at(fresh_tag(), fresh_set()));
      foreach (lines[i]) begin
        snoop_start(SNP_CLEAN_INVALID, lines[i], INTENT_NONE, id);
        ids.push_back(id);
      end
      foreach (ids[i]) snoop_finish(ids[i]);

      // busy port: fabric traffic in other sets
      for (int i = 0; i < 16; i++) begin
        line_addr_t addr = line_at(fresh_tag(), fresh_set());
        make_state(addr, states[i % 6]);
        targets.push_back(addr);
      end
      random_traffic_pool(8, 4, pool);
      fabric.pool = pool;
      // the response stream must keep room for invalidations, so the traffic stays below the fabric's drain rate
      fabric.random_pm = 250;
      fabric.random_store_pm = 500;
      fabric.random_outstanding = 16;
      cycles(200);
      foreach (targets[i]) begin
        cycles(random_range(5, 40));
        expected_response(states[i % 6], kinds[i % 4], with_data, response);
        snoop_expect(kinds[i % 4], targets[i], intent_of(kinds[i % 4]), with_data, response, "snoop into a busy port");
      end
      traffic_off();
      quiesce("busy port");

      // pacing
      cfg_write(CFG_PACE, 32'h41);
      paced_invalidations(6, "snoop latency at PACE 1 of 4");
      cfg_write(CFG_PACE, 32'h73);
      paced_invalidations(3, "snoop latency at PACE 3 of 7");
      cfg_write(CFG_PACE, 32'h00);
      home.latency_bound_on = 0;
      check(home.latency_checked >= 40, "too few snoops were held to the latency bound");
      $display("FIGURE snoop_latency_max_cycles %0d", home.latency_max_checked);
    endtask

    // mixed traffic, then a core reset at an offset from a fab_clk edge
    task core_reset_round(real offset, int round, line_addr_t pool [$], real paced);
      line_addr_t x, y, z;
      line_t value;
      int held, early, id, ticket;
      int before_links;
      real rate;
      line_addr_t lines [$];

      fabric.pool = pool;
      home.snoop_pool = pool;
      fabric.random_pm = 500;
      home.random_snoop_pm = 80;
      cycles(600);

      // work left open at the reset
      x = line_at(fresh_tag(), fresh_set());
      home.hold_line[x] = 1;
      submit(FOP_READ_SHARED, x, '0, '0, ticket);
      z = line_at(fresh_tag(), fresh_set());
      held = fabric.submit(FOP_WRITE_LINE, z, random_line(), '1, 1);
      `CCP_WAIT(fabric.ticket_state[held] >= 2, 5000, "store with held data accepted")
      y = line_at(fresh_tag(), fresh_set());
      make_state(y, HOLD_NONE);
      cycles(40);
      snoop_start(SNP_SHARED, y, INTENT_NONE, id);
      before_links = home.tx_links_up;

      pulse_core_reset(offset, 12 + random_range(0, 30));
      home.limit_check = 0;
      fabric.release_data(held);
      home.hold_line[x] = 0;

      // access waiting for the first cycle
      early = fabric.submit(FOP_READ_SHARED, line_at(fresh_tag(), fresh_set()), '0, '0, 0);
      void'(home.snoop_issue(SNP_SHARED, line_at(fresh_tag(), fresh_set()), INTENT_NONE));
      void'(home.cfg_write(CFG_GATE_FORCE, 32'h01));
      traffic_off();
      `CCP_WAIT(home.tx_links_up > before_links, 20000, "transmit link after a core reset")
      `CCP_WAIT(fabric.finished(early), 20000, "first request after a core reset")
      check(fabric.ticket_state[early] == TICKET_DONE, "first request after a core reset was cancelled");
      cfg_write(CFG_GATE_FORCE, 32'h00);
      quiesce($sformatf("core reset round %0d", round));
      check(fabric.status_core == round + 2, "no single status word for the core reset");

      // registers are cleared by the reset
      if (round == 0) begin
        home.limit_check = 0;
        home.fabric_open_max = 0;
        home.fill_latency_min = 40;
        home.fill_latency_max = 40;
        warm_lines(16, fresh_sets(16), ST_SC, lines);
        check(home.fabric_open_max > 2, "TRACKER_LIMIT survived a core reset");
        home.fill_latency_min = 6;
        home.fill_latency_max = 24;
        read_burst_rate(lines, rate);
        check(rate > paced + 0.1, $sformatf("PACE survived a core reset (%0.3f words per cycle, %0.3f paced)", rate, paced));
      end
    endtask

    task test_reset_core();
      real offsets [6] = '{-0.30, -0.10, -0.04, -0.02, 0.005, 0.02};
      line_addr_t pool [$], lines [$];
      real paced;
      cancel_allowed = 1;
      cfg_write(CFG_PACE, 32'h41);
      cfg_write(CFG_TRACKER_LIMIT, 32'd2);
      home.limit_check = 2;
      warm_lines(16, fresh_sets(16), ST_SC, lines);
      read_burst_rate(lines, paced);
      random_traffic_pool(8, 5, pool);
      home.shared_unique_pm = 300;
      home.unique_dirty_pm = 200;
      foreach (offsets[i]) core_reset_round(offsets[i], i, pool, paced);
    endtask

    // mixed traffic with orphans, then a fabric reset at an offset from a core_clk edge
    task fab_reset_round(real offset, int round, line_addr_t pool [$], line_addr_t copies [$]);
      line_addr_t x, u;
      int held, miss, early, ids [$];
      int id, before_words;
      int open_at_accept;

      fabric.pool = pool;
      home.snoop_pool = pool;
      fabric.random_pm = 500;
      home.random_snoop_pm = 60;
      cycles(500);

      // orphans
      x = line_at(fresh_tag(), fresh_set());
      home.hold_line[x] = 1;
      void'(fabric.submit(FOP_READ_ONCE, x, '0, '0, 0));
      u = line_at(fresh_tag(), fresh_set());
      home.hold_line[u] = 1;
      void'(fabric.submit(FOP_WRITE_PARTIAL, u, random_line(), random_mask(), 0));
      held = fabric.submit(FOP_WRITE_LINE, line_at(fresh_tag(), fresh_set()), random_line(), '1, 1);
      `CCP_WAIT(fabric.ticket_state[held] >= 2, 5000, "store with held data accepted")
      cycles(60);
      traffic_off();

      fabric.present_in_reset = 1;
      fork
        pulse_fab_reset(offset, 10 + random_range(0, 20));
        begin
          `CCP_WAIT(fabric.in_reset, 200, "fabric reset")
          fab_cycles(2);
          early = fabric.submit(FOP_READ_SHARED, line_at(fresh_tag(), fresh_set()), '0, '0, 0);
        end
        begin
          // snoops never wait for a fabric in reset
          cycles(3);
          home.latency_bound_on = 1;
          foreach (copies[i]) begin
            snoop_start(SNP_UNIQUE, copies[i], INTENT_PARTIAL, id);
            ids.push_back(id);
            cycles(12);
          end
          foreach (ids[i]) snoop_finish(ids[i]);
          home.latency_bound_on = 0;
        end
      join
      fabric.present_in_reset = 0;
      home.hold_line[x] = 0;
      home.hold_line[u] = 0;

      // first request after the reset
      open_at_accept = -1;
      begin
        int waited = 0;
        while (fabric.ticket_state[early] < 2 && waited < 20000) begin
          open_at_accept = home.fabric_open_now;
          @(negedge core_clk);
          waited++;
        end
      end
      check(open_at_accept == 0, $sformatf("fabric request accepted with %0d orphaned entries open", open_at_accept));
      finish_ticket(early, "first request after a fabric reset");
      quiesce($sformatf("fabric reset round %0d", round));
      check(fabric.status_fabric == round + 1, "no single status word for the fabric reset");
    endtask

    task test_reset_fab();
      real offsets [8] = '{-0.25, -0.03, 0.004, 0.3, -0.6, -0.017, 0.05, 0.47};
      line_addr_t pool [$], copies [$], lines [$];
      line_t value;
      int words;
      cancel_allowed = 1;
      cfg_write(CFG_TRACKER_LIMIT, 32'd3);
      home.limit_check = 3;
      random_traffic_pool(8, 5, pool);
      home.shared_unique_pm = 300;
      home.unique_dirty_pm = 200;
      foreach (offsets[i]) begin
        copies.delete();
        for (int c = 0; c < 3; c++) begin
          line_addr_t addr = line_at(fresh_tag(), fresh_set());
          make_state(addr, c == 0 ? HOLD_COPY : c == 1 ? HOLD_S_COPY : HOLD_M_COPY);
          copies.push_back(addr);
        end
        quiesce("fabric reset set-up");
        fab_reset_round(offsets[i], i, pool, copies);
        foreach (copies[c]) read_line(FOP_READ_SHARED, copies[c], value);
      end

      // configuration survives a fabric reset
      home.fabric_open_max = 0;
      home.fill_latency_min = 40;
      home.fill_latency_max = 40;
      warm_lines(12, fresh_sets(12), ST_SC, lines);
      check(home.fabric_open_max == 3,
            $sformatf("TRACKER_LIMIT 3 after a fabric reset gave %0d entries", home.fabric_open_max));
      home.fill_latency_min = 6;
      home.fill_latency_max = 24;

      // lone fabric reset of an idle port
      cfg_write(CFG_TRACKER_LIMIT, 32'd0);
      home.limit_check = 0;
      warm_lines(32, fresh_sets(32), ST_SC, lines);
      foreach (lines[i]) read_line(FOP_READ_SHARED, lines[i], value);
      quiesce("idle before a fabric reset");
      cycles(400);
      words = fabric.words_received;
      pulse_fab_reset(0.2, 10);
      fab_cycles(600);
      check(fabric.words_received == words + 1,
            $sformatf("%0d words after a fabric reset of an idle port, not one status word",
                                                          fabric.words_received - words));
      foreach (lines[i]) read_line(FOP_READ_SHARED, lines[i], value);
      quiesce("after the idle fabric reset");
    endtask

    task test_reset_both();
      line_addr_t pool [$];
      int early, status_before;
      cancel_allowed = 1;
      random_traffic_pool(8, 5, pool);
      fabric.pool = pool;
      home.snoop_pool = pool;
      home.shared_unique_pm = 300;
      for (int round = 0; round < 3; round++) begin
        int before_links = home.tx_links_up;
        status_before = fabric.status_core;
        fabric.random_pm = 500;
        home.random_snoop_pm = 60;
        cycles(700);
        case (round)
          0: begin
            #(0.31);
            safe_moment();
            core_rst_n = 1'b0;
            fab_cycles(4);
            safe_moment();
            fab_rst_n = 1'b0;
            fab_cycles(10);
            safe_moment();
            fab_rst_n = 1'b1;
            cycles(9);
            safe_moment();
            core_rst_n = 1'b1;
          end
          1: begin
            #(0.77);
            safe_moment();
            fab_rst_n = 1'b0;
            cycles(5);
            safe_moment();
            core_rst_n = 1'b0;
            cycles(20);
            safe_moment();
            core_rst_n = 1'b1;
            fab_cycles(7);
            safe_moment();
            fab_rst_n = 1'b1;
          end
          default: begin
            #(0.13);
            safe_moment();
            core_rst_n = 1'b0;
            fab_rst_n = 1'b0;
            cycles(25);
            safe_moment();
            core_rst_n = 1'b1;
            fab_rst_n = 1'b1;
          end
        endcase
        traffic_off();
        early = fabric.submit(FOP_READ_ONCE, line_at(fresh_tag(), fresh_set()), '0, '0, 0);
        `CCP_WAIT(home.tx_links_up > before_links, 20000, "link after both resets")
        finish_ticket(early, "first request after both resets");
        quiesce($sformatf("both resets, round %0d", round));
        check(fabric.status_core == status_before + 1 && fabric.status_fabric == 0,
              "both resets did not give exactly one core reset status word");
      end
    endtask

    task test_random(bit with_resets);
      line_addr_t pool [$];
      int fabric_pm, snoop_pm;
      random_traffic_pool(6, 8, pool);
      fabric.pool = pool;
      home.snoop_pool = pool;
      home.shared_unique_pm = 250;
      home.shared_dirty_pm = 80;
      home.unique_dirty_pm = 200;
      home.fill_latency_min = 4;
      home.fill_latency_max = 40;
      home.send_stall_pm = 100;
      home.credit_delay_max = 6;
      fabric.request_stall_pm = 150;
      fabric.data_stall_pm = 150;
      fabric.ready_pm = 800;
      fabric.copy_drop_pm = 3;
      fabric.random_outstanding = 14;
      fabric.random_store_pm = 450;
      if (with_resets) cancel_allowed = 1;
      for (int chunk = 0; chunk < 24; chunk++) begin
        bit slow = chunk >= 16;

        // The last chunks run with one or two txdat and txrsp credits, each returned 30 to 40 cycles after use. Their
        // snoops are few, since each takes a scarce credit, and mostly follow fabric reads of the same line.
        if (slow) slow_credits(chunk % 2 == 0 ? 2 : 1, chunk % 4 < 2 ? 2 : 1);
        home.follow_pm = slow ? 1000 : 0;
        fabric.data_early = chance(500);
        fabric_pm = random_range(200, 700);
        snoop_pm = slow ? random_range(10, 40) : random_range(20, 200);
        run_random(slow ? random_range(2000, 3000) : random_range(600, 1200), fabric_pm, snoop_pm);
        if (with_resets && chunk % 2 == 1) begin
          if (chance(500)) pulse_core_reset(real'(random_range(30, 2400)) / 1000.0, random_range(12, 40));
          else pulse_fab_reset(real'(random_range(30, 1100)) / 1000.0, random_range(8, 30));
          traffic_off();
          wait_port_up("port after a random reset");

          // slow chunks go on after their reset, so that a stop after it is seen
          if (slow) run_random(random_range(1000, 1500), fabric_pm, snoop_pm);
        end
        traffic_off();
        settle($sformatf("random chunk %0d", chunk));
        quiesce($sformatf("random chunk %0d", chunk));
        if (chunk % 2 == 0) cfg_write(CFG_PACE, chance(500) ? 32'h00 : 32'(8'h31 + 8'(random_range(0, 4) << 4)));
        if (chunk == 4) begin
          home.rx_down_request = 1;
          cycles(20);
          home.rx_down_request = 0;
          `CCP_WAIT(home.rx_run() && home.hold[0] == 8, 2000, "receive link back")
        end
      end
      for (int ch = CH_RSP; ch <= CH_DAT; ch++) begin
        home.slow_delay_max[ch] = 0;
        home.credit_limit[ch] = 15;
      end
      home.follow_pm = 0;
      cfg_write(CFG_PACE, 32'h00);
    endtask

    // A port that is not at rest long after the traffic ended has stopped, and the recovery resets let the run go on
    // to its verdict.
    task settle(string where);
      int waited = 0;
      while (!(home.idle() && fabric.idle()) && waited < 5000) begin
        @(negedge core_clk);
        waited++;
      end
      if (!(home.idle() && fabric.idle())) begin
        fail($sformatf("%s: the port stopped with %0d txdat and %0d txrsp credits in all: %0d snoops and %0d fabric requests still open %0d core_clk cycles after the traffic ended",
                       where, home.credit_limit[CH_DAT], home.credit_limit[CH_RSP], home.snoops_outstanding,
                       fabric.open_count() + fabric.issue_queue.size(), waited));
        cancel_allowed = 1;
        recover(where);
      end
    endtask

    task slow_credits(int data_limit, int response_limit);
      limit_credits(CH_DAT, data_limit, $sformatf("%0d txdat credits", data_limit));
      limit_credits(CH_RSP, response_limit, $sformatf("%0d txrsp credits", response_limit));
      for (int ch = CH_RSP; ch <= CH_DAT; ch++) begin
        home.slow_delay_min[ch] = 30;
        home.slow_delay_max[ch] = 40;
      end
    endtask

    // requests accepted after a reset, each answered within the limit; a core reset clears what never ends
    task finish_or_recover(int tickets [$], int limit, string what);
      string op_names [4] = '{"ReadShared", "ReadOnce", "WriteLine", "WritePartial"};
      int unanswered = 0;
      int waited = 0;
      while (waited < limit) begin
        bit all_done = 1;
        foreach (tickets[i]) all_done &= fabric.finished(tickets[i]);
        if (all_done) break;
        @(negedge core_clk);
        waited++;
      end
      foreach (tickets[i]) begin
        if (!fabric.finished(tickets[i])) begin
          unanswered++;
          fail($sformatf("%s: %s of line %h (id %0d), accepted after the restart, got no response in %0d cycles; every request accepted after a reset must be answered",
                         what, op_names[fabric.ticket_op[tickets[i]]], fabric.ticket_addr[tickets[i]],
                         fabric.ticket_id[tickets[i]], limit));
        end
      end
      if (unanswered != 0) recover(what);
    endtask

    task recover(string what);
      int before_links = home.tx_links_up;
      safe_moment();
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      cycles(40);
      safe_moment();
      fab_rst_n = 1'b1;
      core_rst_n = 1'b1;
      `CCP_WAIT(home.tx_links_up > before_links, 20000, $sformatf("%s: links after the recovery resets", what))
      wait_port_up($sformatf("%s: port after the recovery resets", what));
    endtask

    task wait_fabric_status(int earlier, string what);
      `CCP_WAIT(fabric.status_fabric > earlier && fab_req_ready, 5000, $sformatf("%s: code 2 status word", what))
    endtask

    // A ReadShared's fill is held at the home through a fabric reset of 64 core_clk cycles (30 fab_clk cycles) and
    // released a number of core_clk cycles before (negative) or after the reset's release.
    task fill_across_reset(line_addr_t addr, int lead, string what);
      int ticket, status_before;
      home.hold_line[addr] = 1;
      submit(FOP_READ_SHARED, addr, '0, '0, ticket);
      wait_request(addr, REQ_READ_SHARED, $sformatf("%s: fill request", what));
      cycles(30);
      status_before = fabric.status_fabric;
      safe_moment();
      fab_rst_n = 1'b0;
      if (lead < 0) begin
        cycles(64 + lead);
        home.hold_line[addr] = 0;
        cycles(-lead);
        safe_moment();
        fab_rst_n = 1'b1;
      end else begin
        cycles(64);
        safe_moment();
        fab_rst_n = 1'b1;
        cycles(lead);
        home.hold_line[addr] = 0;
      end
      wait_fabric_status(status_before, what);
      check(fabric.ticket_state[ticket] == TICKET_CANCELLED, $sformatf("%s: the orphaned ReadShared was answered", what));
    endtask

    // Read data waits before the paced bridge when a one-cycle fabric reset comes, at points two core_clk cycles
    // apart over two pacing periods. Then fills that arrive around the end of a fabric reset, each followed by a store
    // to its line as the first request after the restart.
    task test_fabric_restart();
      line_addr_t lines [$];
      int tickets [$];
      int ticket;
      int tag = fresh_tag();
      int first_set = fresh_sets(4);
      cancel_allowed = 1;
      next_tag++;
      for (int i = 0; i < 8; i++) begin
        lines.push_back(line_at(tag + i / 4, first_set + i % 4));
        submit(FOP_READ_SHARED, lines[i], '0, '0, ticket);
        tickets.push_back(ticket);
      end
      foreach (tickets[i]) finish_ticket(tickets[i], "shared reads before the paced fabric resets");
      for (int round = 0; round < 16; round++) begin
        int status_before;
        string what = $sformatf("fabric reset %0d cycles into paced read data", 100 + 2 * round);
        quiesce(what);
        cfg_write(CFG_PACE, 32'hF1);
        tickets.delete();
        for (int i = 0; i < 12; i++) submit(FOP_READ_SHARED, lines[i % 8], '0, '0, ticket);
        `CCP_WAIT(fabric.ticket_state[ticket - 11] >= 2, 5000, $sformatf("%s: first hit accepted", what))
        cycles(100 + 2 * round);
        status_before = fabric.status_fabric;
        safe_moment();
        fab_rst_n = 1'b0;
        #(fab_period);
        safe_moment();
        fab_rst_n = 1'b1;
        wait_fabric_status(status_before, what);
        cfg_write(CFG_PACE, 32'h11);
        foreach (lines[i]) begin
          submit(FOP_READ_ONCE, lines[i], '0, '0, ticket);
          tickets.push_back(ticket);
        end
        finish_or_recover(tickets, 1500, what);
      end

      for (int step = 0; step < 30; step++) begin
        line_addr_t addr = line_at(fresh_tag(), fresh_set());
        int lead = step / 6 - 4;
        string what = $sformatf("store after a fill released %0d cycles from the end of a fabric reset, phase %0d", lead,
                                step % 6);
        quiesce(what);
        #(0.41 * (step % 6));
        fill_across_reset(addr, lead, what);
        tickets.delete();
        submit(FOP_WRITE_PARTIAL, addr, random_line(), random_mask(), ticket);
        tickets.push_back(ticket);
        finish_or_recover(tickets, 1500, what);
      end
    endtask

    // An orphaned ReadShared records no fabric copy, wherever its fill falls in the fabric reset, so a later
    // invalidating snoop sends no invalidation.
    task test_orphan_fill();
      int leads [6] = '{-62, -48, -32, -16, -4, 3};
      cancel_allowed = 1;
      foreach (leads[round]) begin
        line_addr_t addr = line_at(fresh_tag(), fresh_set());
        string what = $sformatf("orphaned ReadShared with its fill released %0d cycles from the end of the fabric reset",
                                leads[round]);
        fill_across_reset(addr, leads[round], what);
        quiesce(what);
        snoop_expect(SNP_UNIQUE, addr, INTENT_PARTIAL, 1'b0, ST_I, what);
        quiesce(what);
        check(!fabric.invalidations_of.exists(addr),
              $sformatf("%s: line %h was invalidated toward the fabric, so a fabric copy was recorded; an orphaned ReadShared records no fabric copy",
                        what, addr));
      end
    endtask

    // A store whose line a snoop took is looked up again and sends ReadUnique, which the home grants SC. The fill is
    // installed S, and the store must then gain ownership with CleanUnique before its bytes are merged.
    task test_replay_shared();
      logic [3:0] kinds [2] = '{SNP_UNIQUE, SNP_CLEAN_INVALID};
      logic [1:0] stores [2] = '{FOP_WRITE_LINE, FOP_WRITE_PARTIAL};
      foreach (kinds[k]) begin
        foreach (stores[s]) begin
          line_addr_t addr = line_at(fresh_tag(), fresh_set());
          line_t data = random_line();
          logic [63:0] mask = stores[s] == FOP_WRITE_LINE ? '1 : random_mask();
          int ticket, clean_before, unique_before;
          string what = $sformatf("store %0d replayed after snoop %0d, its ReadUnique granted SC", stores[s], kinds[k]);
          make_state(addr, HOLD_E);
          quiesce(what);
          clean_before = home.count_requests(addr, REQ_CLEAN_UNIQUE);
          unique_before = home.count_requests(addr, REQ_READ_UNIQUE);
          ticket = fabric.submit(stores[s], addr, data, mask, 1);
          `CCP_WAIT(fabric.ticket_state[ticket] >= 2, 5000, $sformatf("%s: store accepted", what))
          cycles(40);
          snoop_expect(kinds[k], addr, intent_of(kinds[k]), 1'b0, ST_I, what);
          home.grant_override[addr] = ST_SC;
          fabric.release_data(ticket);
          finish_ticket(ticket, what);
          quiesce(what);
          home.grant_override.delete(addr);
          check(home.count_requests(addr, REQ_READ_UNIQUE) == unique_before + 1,
                $sformatf("%s: %0d ReadUnique sent, not one", what, home.count_requests(addr, REQ_READ_UNIQUE) - unique_before));
          check(home.count_requests(addr, REQ_CLEAN_UNIQUE) == clean_before + 1,
                $sformatf("%s: the store completed after %0d CleanUnique; a fill granted SC is installed S and the store then issues CleanUnique",
                          what, home.count_requests(addr, REQ_CLEAN_UNIQUE) - clean_before));
          snoop_expect(SNP_SHARED, addr, INTENT_NONE, 1'b1, ST_SC, $sformatf("%s, snoop after the write completion", what));
        end
      end
    endtask

    // Two resets close together while fab_clk runs far below 400 MHz: core then core, or fabric then core. The port
    // must come back with a code 1 word and fab_req_ready once the tags are clear.
    task slow_reset_pair(real period, bit fabric_first, real gap, string what);
      int status_before = fabric.status_core;
      int before_links = home.tx_links_up;
      int line_ticket;
      int waited = 0;
      fab_period_next = period;
      fab_cycles(4);
      quiesce(what);
      @(posedge fab_clk);
      #(period * 0.3);
      safe_moment();
      if (fabric_first) begin
        fab_rst_n = 1'b0;
        fab_cycles(2);
        safe_moment();
        fab_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        cycles(6);
        safe_moment();
        core_rst_n = 1'b1;
      end
      #(gap);
      safe_moment();
      core_rst_n = 1'b0;
      #(4.0);
      safe_moment();
      core_rst_n = 1'b1;
      // fab_req_ready high with the reset still unreported is judged once the tag walk is over
      while (!(fabric.status_core > status_before && !fabric.core_reset_pending && fab_req_ready && home.tx_run()) &&
             waited < 4000 && !(fab_req_ready && fabric.core_reset_pending && waited > 400)) begin
        @(negedge core_clk);
        waited++;
      end
      if (fabric.core_reset_pending || !fab_req_ready || !home.tx_run()) begin
        fail($sformatf("%s: %0d core_clk cycles after the second reset, %s and fab_req_ready is %b; a core reset ends with a code 1 word, then fab_req_ready once the tags are clear",
                       what, waited, fabric.core_reset_pending ? "no code 1 word has followed it" : "its code 1 word was taken",
                       fab_req_ready));
        recover(what);
      end
      fab_period_next = 2.5;
      fab_cycles(4);
      cycles(20);
      read_line(FOP_READ_ONCE, line_at(fresh_tag(), fresh_set()), fabric.ticket_result[0]);
      quiesce(what);
    endtask

    task test_slow_fabric_resets();
      cancel_allowed = 1;
      slow_reset_pair(12.0, 1'b0, 60.0, "core reset 5 fab_clk cycles after another at 83 MHz");
      slow_reset_pair(12.0, 1'b1, 48.0, "core reset 4 fab_clk cycles after a fabric reset at 83 MHz");

      // at 200 MHz the window is about two core_clk cycles wide, so the second reset moves in steps of 0.6 ns
      for (int step = 0; step < 16; step++) begin
        real gap = 35.0 + 0.6 * step;
        slow_reset_pair(5.0, 1'b0, gap, $sformatf("core reset %0.1f ns after another at 200 MHz", gap));
        slow_reset_pair(5.0, 1'b1, gap, $sformatf("core reset %0.1f ns after a fabric reset at 200 MHz", gap));
      end
    endtask

    // SnpShared of a dirty line reaches the port in the cycle in which a write-back of another set gets
    // CompDBIDResp and beat 1 of a fill of a third set arrives, while the install of a fill of a fourth set holds the
    // lookup slot. The copy-back must not take the snoop's txdat slots.
    task copyback_snoop(int install_lead, int snoop_shift, string what);
      line_addr_t dirty, victim, other, miss, fill, install;
      line_t value;
      int tickets [$];
      int ticket, id;
      int tag = fresh_tag();
      int first_set = fresh_sets(4);
      next_tag += 6;
      dirty = line_at(tag, first_set);
      victim = line_at(tag + 1, first_set + 1);
      other = line_at(tag + 2, first_set + 1);
      miss = line_at(tag + 3, first_set + 1);
      fill = line_at(tag + 4, first_set + 2);
      install = line_at(tag + 5, first_set + 3);
      make_state(dirty, HOLD_M);
      make_state(victim, HOLD_M);
      read_line(FOP_READ_ONCE, other, value);
      quiesce(what);

      // write-back of the victim and both fills wait at the home
      home.hold_line[victim] = 1;
      home.hold_line[miss] = 1;
      home.hold_line[fill] = 1;
      home.hold_line[install] = 1;
      submit(FOP_READ_ONCE, miss, '0, '0, ticket);
      tickets.push_back(ticket);
      wait_request(victim, REQ_WRITE_BACK_FULL, $sformatf("%s: write-back", what));
      submit(FOP_READ_ONCE, fill, '0, '0, ticket);
      tickets.push_back(ticket);
      submit(FOP_READ_ONCE, install, '0, '0, ticket);
      tickets.push_back(ticket);
      wait_request(fill, REQ_READ_SHARED, $sformatf("%s: fill request", what));
      wait_request(install, REQ_READ_SHARED, $sformatf("%s: install request", what));
      cycles(40);

      // releases on chosen cycles: the earlier install, then the fill, then the write-back and the snoop
      home.hold_line[install] = 0;
      cycles(install_lead);
      home.hold_line[fill] = 0;
      cycles(1 + snoop_shift);
      home.hold_line[victim] = 0;
      home.latency_bound_on = 1;
      id = home.snoop_issue(SNP_SHARED, dirty, INTENT_NONE);
      home.latency_bound_on = 0;
      if (id < 0) begin
        fail($sformatf("%s: could not issue the snoop", what));
        return;
      end
      snoop_finish(id);
      check(home.snoop_data[id] && home.snoop_latency[id] <= 7,
            $sformatf("%s: SnpShared of a dirty line answered %s after %0d core_clk cycles; a snoop is answered within 7, and work in other sets does not delay it",
                      what, home.snoop_data[id] ? "SnpRespData" : "SnpResp", home.snoop_latency[id]));
      home.hold_line[miss] = 0;
      foreach (tickets[i]) finish_ticket(tickets[i], what);
      quiesce(what);
    endtask

    task test_snoop_copyback();
      for (int lead = 1; lead <= 6; lead++) begin
        for (int shift = 0; shift < 3; shift++)
          copyback_snoop(lead, shift, $sformatf("copy-back beside a data snoop, install lead %0d, snoop shift %0d", lead, shift));
      end
    endtask

    // The home lowers its credit limit, and snoops make the port spend the credits above it.
    task limit_credits(int ch, int limit, string what);
      int tickets [$];
      int ids [$];
      line_addr_t lines [$];
      int ticket, id;
      home.credit_limit[ch] = limit;
      while (home.credits_given(ch) > limit) begin
        int count = ch == CH_DAT ? (home.credits_given(ch) - limit + 1) / 2 : home.credits_given(ch) - limit;
        lines.delete();
        tickets.delete();
        ids.delete();
        for (int i = 0; i < count; i++) lines.push_back(line_at(fresh_tag(), fresh_set()));
        if (ch == CH_DAT) begin
          foreach (lines[i]) begin
            submit(FOP_WRITE_LINE, lines[i], random_line(), '1, ticket);
            tickets.push_back(ticket);
          end
          foreach (tickets[i]) finish_ticket(tickets[i], $sformatf("%s: dirty line", what));
        end
        foreach (lines[i]) begin
          snoop_start(SNP_SHARED, lines[i], INTENT_NONE, id);
          ids.push_back(id);
        end
        foreach (ids[i]) snoop_finish(ids[i]);
        cycles(4);
      end
      quiesce(what);
    endtask

    // SnpShared of a dirty line reaches the port shift cycles after CompDBIDResp for a write-back of another set,
    // with limit txdat credits in all. Once the port has sampled the snoop, the copy-back must leave it two of them.
    task credit_copyback(int limit, int shift, inout int bounded, inout int outside, string what);
      line_addr_t dirty, victim, other, miss;
      int ticket, id, beat0, latency;
      int tag = fresh_tag();
      int first_set = fresh_sets(2);
      next_tag += 3;
      dirty = line_at(tag, first_set);
      victim = line_at(tag + 1, first_set + 1);
      other = line_at(tag + 2, first_set + 1);
      miss = line_at(tag + 3, first_set + 1);
      make_state(dirty, HOLD_M);
      make_state(victim, HOLD_M);
      make_state(other, HOLD_M);
      quiesce(what);

      // write-back and fill wait at the home
      home.hold_line[victim] = 1;
      home.hold_line[miss] = 1;
      submit(FOP_READ_ONCE, miss, '0, '0, ticket);
      wait_request(victim, REQ_WRITE_BACK_FULL, $sformatf("%s: write-back", what));
      wait_request(miss, REQ_READ_SHARED, $sformatf("%s: fill request", what));
      cycles(home.other_latency_max + 2);
      `CCP_WAIT(home.port_credit[CH_DAT] == limit && home.credits_given(CH_DAT) == limit
                && home.snoops_outstanding == 0, 200, $sformatf("%s: txdat credits back", what))
      cycles(4);

      // CompDBIDResp and the snoop
      if (shift > 0) begin
        home.hold_line[victim] = 0;
        cycles(shift);
      end
      id = home.snoop_issue(SNP_SHARED, dirty, INTENT_NONE);
      if (id < 0) begin
        fail($sformatf("%s: could not issue the snoop", what));
        return;
      end
      if (shift <= 0) begin
        cycles(-shift);
        home.hold_line[victim] = 0;
      end
      snoop_finish(id);
      `CCP_WAIT(home.copy_back_edge.exists(victim), 2000, $sformatf("%s: copy-back", what))
      home.hold_line[miss] = 0;
      finish_ticket(ticket, what);

      // only a copy-back that started after edge 0 is bound to leave the credits
      beat0 = int'(home.copy_back_edge[victim] - home.snoop_edge0[id]);
      latency = home.snoop_latency[id];
      $display("snoop_credits: %s, copy-back beat 0 at edge %0d, SnpRespData after %0d core_clk cycles", what, beat0,
               latency);
      if (beat0 <= 0) begin
        outside++;
      end else begin
        bounded++;
        check(home.snoop_credit_ok_dat[id], $sformatf("%s: the port held fewer than two txdat credits at edge 0", what));
        check(home.snoop_data[id] && latency <= 7,
              $sformatf("snoop_credits: SnpShared answered after %0d core_clk cycles with %0d txdat credits held at edge 0; a copy-back that started later (beat 0 at edge %0d) must not take them",
                        latency, limit, beat0));
      end
      quiesce(what);
    endtask

    // SnpShared of an absent line reaches the port shift cycles after the fill of another set is released, or after a
    // configuration write, with one txrsp credit in all. Once the port has sampled the snoop, CompAck and CfgAck must
    // leave the credit to its SnpResp.
    task credit_ack(bit configure, int shift, inout int bounded, inout int outside, string what);
      line_addr_t fill, absent;
      int ticket, id, cfg_id, acked, latency;
      string acknowledge = "CompAck";
      if (configure) acknowledge = "CfgAck";
      fill = line_at(fresh_tag(), fresh_set());
      absent = line_at(fresh_tag(), fresh_set());

      // fill waits at the home
      if (!configure) begin
        home.hold_line[fill] = 1;
        submit(FOP_READ_ONCE, fill, '0, '0, ticket);
        wait_request(fill, REQ_READ_SHARED, $sformatf("%s: fill request", what));
        cycles(home.fill_latency_max + 2);
      end
      `CCP_WAIT(home.port_credit[CH_RSP] == 1 && home.credits_given(CH_RSP) == 1 && home.snoops_outstanding == 0, 200,
                $sformatf("%s: txrsp credit back", what))
      cycles(4);

      // CompData or CfgWrite, and the snoop
      if (shift > 0) begin
        if (configure) cfg_id = home.cfg_write(CFG_TRACKER_LIMIT, 32'd0);
        else home.hold_line[fill] = 0;
        cycles(shift);
      end
      id = home.snoop_issue(SNP_SHARED, absent, INTENT_NONE);
      if (id < 0) begin
        fail($sformatf("%s: could not issue the snoop", what));
        return;
      end
      if (shift <= 0) begin
        cycles(-shift);
        if (configure) cfg_id = home.cfg_write(CFG_TRACKER_LIMIT, 32'd0);
        else home.hold_line[fill] = 0;
      end
      snoop_finish(id);
      if (configure) begin
        `CCP_WAIT(home.cfg_acked[cfg_id], 2000, $sformatf("%s: CfgAck", what))
        acked = int'(home.cfg_ack_edge[cfg_id] - home.snoop_edge0[id]);
      end else begin
        finish_ticket(ticket, what);
        `CCP_WAIT(home.ack_edge.exists(fill), 2000, $sformatf("%s: CompAck", what))
        acked = int'(home.ack_edge[fill] - home.snoop_edge0[id]);
      end

      // only an acknowledge that started after edge 0 is bound to leave the credit
      latency = home.snoop_latency[id];
      $display("snoop_credits: %s, %s at edge %0d, SnpResp after %0d core_clk cycles", what, acknowledge, acked, latency);
      if (acked <= 0) begin
        outside++;
      end else begin
        bounded++;
        check(home.snoop_credit_ok_rsp[id], $sformatf("%s: the port held no txrsp credit at edge 0", what));
        check(!home.snoop_data[id] && latency <= 7,
              $sformatf("snoop_credits: SnpShared answered after %0d core_clk cycles with one txrsp credit held at edge 0; a %s that started later (edge %0d) must not take it",
                        latency, acknowledge, acked));
      end
      quiesce(what);
    endtask

    task test_snoop_credits();
      int bounded = 0;
      int outside = 0;
      home.credit_delay_min = 30;
      home.credit_delay_max = 40;
      for (int limit = 2; limit <= 3; limit++) begin
        limit_credits(CH_DAT, limit, $sformatf("%0d txdat credits", limit));
        for (int shift = -2; shift <= 6; shift++)
          credit_copyback(limit, shift, bounded, outside, $sformatf("%0d txdat credits, snoop %0d cycles after CompDBIDResp",
                                                                     limit, shift));
      end
      $display("snoop_credits: %0d copy-backs after the snoop's edge 0, %0d at or before it and outside the bound", bounded,
               outside);
      check(bounded >= 6 && outside >= 2, "snoop_credits: the copy-backs did not fall on both sides of edge 0");
      home.credit_limit[CH_DAT] = 15;

      bounded = 0;
      outside = 0;
      limit_credits(CH_RSP, 1, "one txrsp credit");
      for (int shift = 0; shift <= 12; shift++)
        credit_ack(1'b0, shift, bounded, outside, $sformatf("one txrsp credit, snoop %0d cycles after CompData", shift));
      for (int shift = -4; shift <= 4; shift++)
        credit_ack(1'b1, shift, bounded, outside, $sformatf("one txrsp credit, snoop %0d cycles after CfgWrite", shift));
      $display("snoop_credits: %0d acknowledges after the snoop's edge 0, %0d at or before it and outside the bound", bounded,
               outside);
      check(bounded >= 10 && outside >= 2, "snoop_credits: the acknowledges did not fall on both sides of edge 0");
      home.credit_limit[CH_RSP] = 15;
      home.credit_delay_min = 1;
      home.credit_delay_max = 3;
      quiesce("credit limits lifted");
    endtask

    // Lines of one round of the snoop credit tests: two dirty lines in sets of their own, a dirty victim and a newer
    // dirty line in a third set, a miss of that set whose ReadOnce evicts the victim, and an absent line in a fourth.
    // The victim's write-back and the miss's fill wait at the home.
    task credit_round_lines(output line_addr_t dirty, output line_addr_t snooped, output line_addr_t victim,
                            output line_addr_t miss, output line_addr_t absent, output int miss_ticket, input string what);
      line_addr_t other;
      int tag = fresh_tag();
      int first_set = fresh_sets(4);
      next_tag += 5;
      dirty = line_at(tag, first_set);
      snooped = line_at(tag + 1, first_set + 1);
      victim = line_at(tag + 2, first_set + 2);
      other = line_at(tag + 3, first_set + 2);
      miss = line_at(tag + 4, first_set + 2);
      absent = line_at(tag + 5, first_set + 3);
      make_state(dirty, HOLD_M);
      make_state(snooped, HOLD_M);
      make_state(victim, HOLD_M);
      make_state(other, HOLD_M);
      quiesce(what);

      home.hold_line[victim] = 1;
      home.hold_line[miss] = 1;
      submit(FOP_READ_ONCE, miss, '0, '0, miss_ticket);
      wait_request(victim, REQ_WRITE_BACK_FULL, $sformatf("%s: write-back", what));
      wait_request(miss, REQ_READ_SHARED, $sformatf("%s: fill request", what));
      cycles(home.other_latency_max + 2);
      `CCP_WAIT(home.port_credit[CH_DAT] == 2 && home.credits_given(CH_DAT) == 2 && home.snoops_outstanding == 0, 200,
                $sformatf("%s: txdat credits back", what))
      cycles(4);
    endtask

    // SnpShared of one dirty line spends both txdat credits, the victim's copy-back then waits for a credit while it
    // keeps the line port, and SnpUnique of the other dirty line must push its invalidation behind that line's read
    // data, which waits for the port. Once the credits are back, the copy-back, the read data, the invalidation and the
    // snoop response must all leave.
    task credit_stop(int compdbid_shift, int snoop_shift, inout int stopped, string what);
      int stop_limit = 300;
      line_addr_t dirty, snooped, victim, miss, absent;
      longint returned;
      int miss_ticket, read_ticket, first_id, id;
      string missing;
      credit_round_lines(dirty, snooped, victim, miss, absent, miss_ticket, what);

      // the first snoop takes both credits
      snoop_line(SNP_SHARED, snooped, INTENT_NONE, first_id);
      check(home.snoop_data[first_id], $sformatf("%s: SnpShared of a dirty line was answered without data", what));
      returned = home.edge_now;
      foreach (home.due_data[i]) if (home.due_data[i] > returned) returned = home.due_data[i];

      // CompDBIDResp, the fabric read and SnpUnique
      cycles(compdbid_shift);
      home.hold_line[victim] = 0;
      submit(FOP_READ_SHARED, dirty, '0, '0, read_ticket);
      `CCP_WAIT(fabric.ticket_state[read_ticket] >= TICKET_ACCEPTED, 200, $sformatf("%s: ReadShared accepted", what))
      cycles(snoop_shift);
      id = home.snoop_issue(SNP_UNIQUE, dirty, INTENT_PARTIAL);
      if (id < 0) begin
        fail($sformatf("%s: could not issue SnpUnique", what));
        return;
      end

      // everything leaves within the limit once the credits are back
      while (home.edge_now < returned + stop_limit
             && !(home.copy_back_edge.exists(victim) && fabric.finished(read_ticket)
                  && fabric.invalidated_at.exists(dirty) && home.snoop_done[id]))
        @(negedge core_clk);
      missing = "";
      if (!home.copy_back_edge.exists(victim)) missing = {missing, " the copy-back,"};
      if (!fabric.finished(read_ticket)) missing = {missing, " the read data,"};
      if (!fabric.invalidated_at.exists(dirty)) missing = {missing, " the invalidation,"};
      if (!home.snoop_done[id]) missing = {missing, " the response to SnpUnique,"};
      home.hold_line[miss] = 0;
      if (missing != "") begin
        stopped++;
        fail($sformatf("snoop_credit_stop: the port stopped (%s):%s not sent within %0d core_clk cycles after the txdat credits returned; the port must tolerate any delay in their return",
                       what, missing.substr(0, missing.len() - 2), stop_limit));
        // the requests of the stopped round end in the recovery resets
        cancel_allowed = 1;
        recover(what);
        return;
      end

      check(fabric.ticket_done[read_ticket] < fabric.invalidated_at[dirty],
            $sformatf("snoop_credit_stop: the invalidation of line %h reached the fabric ahead of its older read data (%s)",
                      dirty, what));
      check(home.snoop_data[id] && home.snoop_state[id] == ST_I,
            $sformatf("%s: SnpUnique of a dirty line answered %s state %0d", what,
                      home.snoop_data[id] ? "SnpRespData" : "SnpResp", home.snoop_state[id]));
      $display("snoop_credit_stop: %s, copy-back beat 0 at edge %0d, SnpRespData after %0d core_clk cycles", what,
               home.copy_back_edge[victim] - home.snoop_edge0[id], home.snoop_latency[id]);
      finish_ticket(miss_ticket, what);
      quiesce(what);
    endtask

    task test_snoop_credit_stop();
      int stopped = 0;
      int rounds = 0;
      limit_credits(CH_DAT, 2, "two txdat credits");
      home.slow_delay_min[CH_DAT] = 30;
      home.slow_delay_max[CH_DAT] = 40;
      for (int compdbid_shift = 0; compdbid_shift <= 4; compdbid_shift++) begin
        for (int snoop_shift = 4; snoop_shift <= 10; snoop_shift++) begin
          credit_stop(compdbid_shift, snoop_shift, stopped,
                      $sformatf("CompDBIDResp %0d cycles after the first SnpRespData, SnpUnique %0d cycles after ReadShared",
                                compdbid_shift, snoop_shift));
          rounds++;
        end
      end
      $display("snoop_credit_stop: the port stopped in %0d of %0d rounds", stopped, rounds);
      home.slow_delay_max[CH_DAT] = 0;
      home.credit_limit[CH_DAT] = 15;
      quiesce("credit limit lifted");
    endtask

    // CompDBIDResp, then SnpShared of an absent line, then SnpShared of a dirty line, with two txdat credits in all.
    // The copy-back becomes ready while the first snoop is counted and must still leave the second the two credits
    // that it holds at edge 0.
    task credit_late(int scout_shift, int snoop_shift, inout int bounded, inout int outside, string what);
      line_addr_t dirty, snooped, victim, miss, absent;
      int miss_ticket, scout, id, beat0, latency;
      credit_round_lines(dirty, snooped, victim, miss, absent, miss_ticket, what);

      home.hold_line[victim] = 0;
      cycles(scout_shift);
      scout = home.snoop_issue(SNP_SHARED, absent, INTENT_NONE);
      cycles(snoop_shift);
      id = home.snoop_issue(SNP_SHARED, dirty, INTENT_NONE);
      if (scout < 0 || id < 0) begin
        fail($sformatf("%s: could not issue the snoops", what));
        return;
      end
      snoop_finish(id);
      `CCP_WAIT(home.copy_back_edge.exists(victim), 2000, $sformatf("%s: copy-back", what))
      home.hold_line[miss] = 0;
      finish_ticket(miss_ticket, what);

      // only a copy-back that started after edge 0 is bound to leave the credits
      beat0 = int'(home.copy_back_edge[victim] - home.snoop_edge0[id]);
      latency = home.snoop_latency[id];
      $display("snoop_credit_late: %s, SnpResp of the absent line after %0d core_clk cycles, copy-back beat 0 at edge %0d, SnpRespData after %0d core_clk cycles",
               what, home.snoop_latency[scout], beat0, latency);
      if (beat0 <= 0) begin
        outside++;
      end else begin
        bounded++;
        check(home.snoop_credit_ok_dat[id], $sformatf("%s: the port held fewer than two txdat credits at edge 0", what));
        check(home.snoop_data[id] && latency <= 7,
              $sformatf("snoop_credit_late: SnpShared answered after %0d core_clk cycles with 2 txdat credits held at edge 0; a copy-back that started later (beat 0 at edge %0d), after waiting for an older snoop, must not take them",
                        latency, beat0));
      end
      quiesce(what);
    endtask

    // The same shape on txrsp with one credit in all: CfgAck or CompAck becomes ready while SnpShared of an absent line
    // is counted, that snoop takes the credit, and SnpShared of another absent line is sampled in the cycle in which
    // the home returns it.
    task credit_late_ack(bit configure, int fill_lead, int release_shift, inout int bounded, inout int outside,
                         input string what);
      line_addr_t fill, first, second;
      int ticket, scout, id, cfg_id, acked, latency;
      string acknowledge = configure ? "CfgAck" : "CompAck";
      fill = line_at(fresh_tag(), fresh_set());
      first = line_at(fresh_tag(), fresh_set());
      second = line_at(fresh_tag(), fresh_set());
      if (!configure) begin
        home.hold_line[fill] = 1;
        submit(FOP_READ_ONCE, fill, '0, '0, ticket);
        wait_request(fill, REQ_READ_SHARED, $sformatf("%s: fill request", what));
        cycles(home.fill_latency_max + 2);
      end
      `CCP_WAIT(home.port_credit[CH_RSP] == 1 && home.credits_given(CH_RSP) == 1 && home.snoops_outstanding == 0, 200,
                $sformatf("%s: txrsp credit back", what))
      cycles(4);

      // first snoop, and the acknowledge while it is counted
      home.withhold[CH_RSP] = 1;
      if (!configure) begin
        home.hold_line[fill] = 0;
        cycles(fill_lead);
      end
      scout = home.snoop_issue(SNP_SHARED, first, INTENT_NONE);
      if (configure) begin
        cycles(1);
        cfg_id = home.cfg_write(CFG_TRACKER_LIMIT, 32'd0);
      end
      snoop_finish(scout);
      cycles(40);

      // the credit comes back and the second snoop is sampled, release_shift cycles apart
      if (release_shift < 0) begin
        home.withhold[CH_RSP] = 0;
        cycles(-release_shift);
      end
      id = home.snoop_issue(SNP_SHARED, second, INTENT_NONE);
      if (scout < 0 || id < 0) begin
        fail($sformatf("%s: could not issue the snoops", what));
        return;
      end
      if (release_shift >= 0) begin
        cycles(release_shift);
        home.withhold[CH_RSP] = 0;
      end
      snoop_finish(id);
      if (configure) begin
        `CCP_WAIT(home.cfg_acked[cfg_id], 2000, $sformatf("%s: CfgAck", what))
        acked = int'(home.cfg_ack_edge[cfg_id] - home.snoop_edge0[id]);
      end else begin
        finish_ticket(ticket, what);
        `CCP_WAIT(home.ack_edge.exists(fill), 2000, $sformatf("%s: CompAck", what))
        acked = int'(home.ack_edge[fill] - home.snoop_edge0[id]);
      end

      latency = home.snoop_latency[id];
      $display("snoop_credit_late: %s, %s at edge %0d, SnpResp after %0d core_clk cycles", what, acknowledge, acked,
               latency);
      if (acked <= 0 || !home.snoop_credit_ok_rsp[id]) begin
        outside++;
      end else begin
        bounded++;
        check(!home.snoop_data[id] && latency <= 7,
              $sformatf("snoop_credit_late: SnpShared answered after %0d core_clk cycles with one txrsp credit held at edge 0; a %s that started later (edge %0d), after waiting for an older snoop, must not take it",
                        latency, acknowledge, acked));
      end
      quiesce(what);
    endtask

    task test_snoop_credit_late();
      int bounded = 0;
      int outside = 0;
      limit_credits(CH_DAT, 2, "two txdat credits");
      home.slow_delay_min[CH_DAT] = 30;
      home.slow_delay_max[CH_DAT] = 40;
      for (int scout_shift = 1; scout_shift <= 2; scout_shift++) begin
        for (int snoop_shift = 4; snoop_shift <= 6; snoop_shift++)
          credit_late(scout_shift, snoop_shift, bounded, outside,
                      $sformatf("SnpShared of an absent line %0d cycles after CompDBIDResp, of a dirty line %0d cycles later",
                                scout_shift, snoop_shift));
      end
      $display("snoop_credit_late: %0d copy-backs after the snoop's edge 0, %0d at or before it and outside the bound",
               bounded, outside);
      check(bounded >= 3, "snoop_credit_late: too few copy-backs started after the snoop's edge 0");
      home.slow_delay_max[CH_DAT] = 0;
      home.credit_limit[CH_DAT] = 15;

      bounded = 0;
      outside = 0;
      limit_credits(CH_RSP, 1, "one txrsp credit");
      home.slow_delay_min[CH_RSP] = 30;
      home.slow_delay_max[CH_RSP] = 40;
      for (int lead = 4; lead <= 8; lead++) begin
        for (int shift = -1; shift <= 0; shift++)
          credit_late_ack(1'b0, lead, shift, bounded, outside,
                          $sformatf("one txrsp credit, CompData %0d cycles before the first SnpShared, the second %0d cycles after the credit's return",
                                    lead, shift));
      end
      for (int shift = -2; shift <= 1; shift++)
        credit_late_ack(1'b1, 0, shift, bounded, outside,
                        $sformatf("one txrsp credit, CfgWrite, the second SnpShared %0d cycles after the credit's return", shift));
      $display("snoop_credit_late: %0d acknowledges after the snoop's edge 0, %0d at or before it or without the credit",
               bounded, outside);
      check(bounded >= 6, "snoop_credit_late: too few acknowledges started after the snoop's edge 0");
      home.withhold[CH_RSP] = 0;
      home.slow_delay_max[CH_RSP] = 0;
      home.credit_limit[CH_RSP] = 15;
      quiesce("credit limits lifted");
    endtask

    task test_workload();
      line_addr_t lines [$], pool [$];
      int tickets [$];
      int ticket, window_fills, window_start, fills_before, trip_sum, trips;
      real rate, fill_rate, busy, round_trip;
      longint occupancy_sum, occupancy_samples;

      // snoops to absent lines in consecutive sets
      home.credit_delay_min = 1;
      home.credit_delay_max = 1;
      for (int i = 0; i < 3000; i++) lines.push_back(line_at(4000 + i / 256, i % 256));
      home.latency_bound_on = 1;
      snoop_stream(SNP_SHARED, lines, rate);
      home.latency_bound_on = 0;
      $display("FIGURE lookups_per_100_cycles %0d", int'(rate));
      check(int'(rate) >= 100, $sformatf("snoops to absent lines ran at %0.2f per 100 cycles", rate));
      quiesce("absent-line snoop stream");

      // invalidating snoops that hit
      home.shared_unique_pm = 1000;
      warm_lines(256, 0, ST_UC, lines);
      home.shared_unique_pm = 0;
      quiesce("warm lines");
      snoop_stream(SNP_CLEAN_INVALID, lines, rate);
      $display("FIGURE state_lookups_per_100_cycles %0d", int'(rate));
      check(int'(rate) >= 50, $sformatf("invalidating snoop hits ran at %0.2f per 100 cycles", rate));
      quiesce("invalidating snoop stream");

      // sustained fills
      home.fill_latency_min = 100;
      home.fill_latency_max = 100;
      home.fabric_open_max = 0;
      fabric.random_outstanding = 32;
      for (int i = 0; i < 480; i++) begin
        submit(FOP_READ_ONCE, line_at(5000 + i / 256, i % 256), '0, '0, ticket);
        tickets.push_back(ticket);
      end
      fills_before = home.fills_done;
      `CCP_WAIT(home.fills_done >= fills_before + 80, 40000, "fills under way")
      window_start = int'(home.edge_now);
      window_fills = home.fills_done;
      occupancy_sum = home.fabric_open_sum;
      occupancy_samples = home.fabric_open_samples;
      trip_sum = home.fill_round_trip_sum;
      trips = home.fill_round_trips;
      `CCP_WAIT(home.fills_done >= fills_before + 400, 40000, "fill window")
      fill_rate = 1000.0 * real'(home.fills_done - window_fills) / real'(int'(home.edge_now) - window_start);
      busy = real'(home.fabric_open_sum - occupancy_sum) / real'(home.fabric_open_samples - occupancy_samples);
      round_trip = real'(home.fill_round_trip_sum - trip_sum) / real'(home.fill_round_trips - trips);
      foreach (tickets[i]) finish_ticket(tickets[i], "sustained fill");
      $display("FIGURE fills_per_1000_cycles %0d", int'(fill_rate));
      $display("fills: %0.2f entries busy on average, %0d at most, %0.1f cycles from request to CompAck", busy,
               home.fabric_open_max, round_trip);
      check(home.fabric_open_max >= 6, $sformatf("only %0d fills were open at once", home.fabric_open_max));
      check(fill_rate >= 0.75 * 1000.0 * real'(home.fabric_open_max) / round_trip,
            $sformatf("%0.1f fills per 1000 cycles, below the tracker's %0d entries per round trip", fill_rate,
                      home.fabric_open_max));
      home.fill_latency_min = 6;
      home.fill_latency_max = 24;
      quiesce("sustained fills");

      // mixed traffic for activity
      random_traffic_pool(24, 4, pool);
      fabric.pool = pool;
      home.snoop_pool = pool;
      home.shared_unique_pm = 300;
      home.unique_dirty_pm = 200;
      home.credit_delay_max = 3;
      fabric.random_outstanding = 20;
      fabric.random_store_pm = 400;
      run_random(3000, 700, 120);
      quiesce("mixed traffic");
    endtask

  endclass

  // run selection and verdict
  // A run may name several tests, separated by commas, which then follow one another after a single start.
  initial begin : sequencer
    test_program tests;
    string names [$];
    int start = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("trace=%h", trace_line)) trace_on = 1;
    seed_random(seed);
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (names[i]) begin
      case (names[i])
        "workload": watchdog_ns += 40000.0;
        "random", "random_reset", "fabric_restart", "slow_fabric_resets", "snoop_credit_stop": watchdog_ns += 120000.0;
        default: watchdog_ns += 60000.0;
      endcase
    end
    $display("ccp_tb: test %s seed %0d core_clk %0.3f ns fab_clk %0.3f ns", test_name, seed, core_period, fab_period);
    tests = new;
    tests.start_port();
    foreach (names[n]) case (names[n])
      "workload": begin
        minimum_requests += 736;
        minimum_snoops += 3256;
        tests.test_workload();
      end
      "fabric": begin
        minimum_requests += 55;
        minimum_snoops += 30;
        tests.test_fabric();
      end
      "snoops": begin
        minimum_requests += 200;
        minimum_snoops += 150;
        tests.test_snoops();
      end
      "config": begin
        minimum_requests += 250;
        minimum_snoops += 20;
        tests.test_config();
      end
      "credits": begin
        minimum_requests += 100;
        minimum_snoops += 80;
        tests.test_credits();
      end
      "pace": begin
        minimum_requests += 120;
        minimum_snoops += 60;
        tests.test_pace();
      end
      "latency": begin
        minimum_requests += 100;
        minimum_snoops += 60;
        tests.test_latency();
      end
      "reset_core": begin
        minimum_requests += 100;
        minimum_snoops += 30;
        tests.test_reset_core();
      end
      "reset_fab": begin
        minimum_requests += 150;
        minimum_snoops += 30;
        tests.test_reset_fab();
      end
      "reset_both": begin
        minimum_requests += 50;
        minimum_snoops += 10;
        tests.test_reset_both();
      end
      "random": begin
        minimum_requests += 300;
        minimum_snoops += 100;
        tests.test_random(1'b0);
      end
      "random_reset": begin
        minimum_requests += 300;
        minimum_snoops += 100;
        tests.test_random(1'b1);
      end
      "stray": begin
        tests.test_stray();
      end
      "compack_idle": begin
        minimum_requests += 12;
        minimum_snoops += 12;
        tests.test_compack_idle();
      end
      "fabric_restart": begin
        minimum_requests += 60;
        tests.test_fabric_restart();
      end
      "orphan_fill": begin
        minimum_snoops += 6;
        tests.test_orphan_fill();
      end
      "replay_shared": begin
        minimum_requests += 8;
        minimum_snoops += 8;
        tests.test_replay_shared();
      end
      "snoop_copyback": begin
        minimum_requests += 90;
        minimum_snoops += 18;
        tests.test_snoop_copyback();
      end
      "snoop_credits": begin
        minimum_requests += 90;
        minimum_snoops += 60;
        tests.test_snoop_credits();
      end
      "snoop_credit_stop": begin
        minimum_requests += 100;
        minimum_snoops += 60;
        tests.test_snoop_credit_stop();
      end
      "snoop_credit_late": begin
        minimum_requests += 40;
        minimum_snoops += 30;
        tests.test_snoop_credit_late();
      end
      "slow_fabric_resets": begin
        tests.test_slow_fabric_resets();
      end
      "compack": begin
        minimum_requests += 200;
        minimum_snoops += 600;
        tests.test_compack();
      end
      default: fail($sformatf("unknown test %s", names[n]));
    endcase
    tests.flush("end of test");
    check(fabric.cancelled == 0 || cancel_allowed, $sformatf("%0d fabric requests were cancelled", fabric.cancelled));
    for (int t = 0; t < fabric.ticket_state.size(); t++) begin
      if (!fabric.finished(t)) fail($sformatf("fabric request %0d never finished", t));
    end
    $display("ccp_tb: %0d reads, %0d stores, %0d invalidations, %0d snoops (%0d held to the latency bound), %0d fills, %0d checks, %0d errors",
             fabric.reads_done, fabric.stores_done, fabric.invalidations, home.snoop_responses, home.latency_checked,
             home.fills_done, check_count, error_count);
    check(fabric.reads_done + fabric.stores_done >= minimum_requests && home.snoop_responses >= minimum_snoops,
          $sformatf("test completed fewer than %0d fabric requests or %0d snoops", minimum_requests, minimum_snoops));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

module ccp_mesh_home
  import ccp_pkg::*;
  import ccp_bench_pkg::*;
(
  input  logic core_clk,
  input  logic core_strobe,

  input  logic txreq_flitv,
  input  logic [REQ_W-1:0] txreq_flit,
  output logic txreq_lcrdv,
  output logic rxsnp_flitv,
  output logic [SNP_W-1:0] rxsnp_flit,
  input  logic rxsnp_lcrdv,
  output logic rxrsp_flitv,
  output logic [RSP_W-1:0] rxrsp_flit,
  input  logic rxrsp_lcrdv,
  input  logic txrsp_flitv,
  input  logic [RSP_W-1:0] txrsp_flit,
  output logic txrsp_lcrdv,
  output logic rxdat_flitv,
  output logic [DAT_W-1:0] rxdat_flit,
  input  logic rxdat_lcrdv,
  input  logic txdat_flitv,
  input  logic [DAT_W-1:0] txdat_flit,
  output logic txdat_lcrdv,
  input  logic txlinkactivereq,
  output logic txlinkactiveack,
  output logic rxlinkactivereq,
  input  logic rxlinkactiveack
);

  typedef ccp_ref_model::line_addr_t line_addr_t;
  typedef ccp_ref_model::line_t line_t;

  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 2;
  localparam int SNOOP_IDS = 128;
  localparam int DBID_FIRST = 128;
  localparam int DBID_LAST = 223;
  localparam int CFG_FIRST = 224;
  localparam int LATENCY_LIMIT = 7;

  // intent of a snoop: what the other core does once it has the line
  localparam int INTENT_NONE = 0;
  localparam int INTENT_PARTIAL = 1;
  localparam int INTENT_FULL = 2;

  // knobs set by the test program, which Verilator may otherwise drop when the program sets one and
  // clears it again around a wait, so those are public
  int unsigned fill_latency_min /* verilator public_flat_rw */ = 6;
  int unsigned fill_latency_max /* verilator public_flat_rw */ = 24;
  int unsigned other_latency_min = 3;
  int unsigned other_latency_max = 12;
  int unsigned credit_delay_min /* verilator public_flat_rw */ = 1;
  int unsigned credit_delay_max /* verilator public_flat_rw */ = 3;
  // a channel with a nonzero slow_delay_max returns its credits after slow_delay_min to slow_delay_max cycles instead
  int unsigned slow_delay_min [3] /* verilator public_flat_rw */ = '{0, 0, 0};
  int unsigned slow_delay_max [3] /* verilator public_flat_rw */ = '{0, 0, 0};
  int unsigned tx_credit_grant [3] = '{15, 15, 15};
  // Credits that the port may hold or be owed on each transmit channel. Returns above the limit are kept by the home,
  // and a raised limit is made up at once.
  int unsigned credit_limit [3] /* verilator public_flat_rw */ = '{15, 15, 15};
  bit withhold [3] /* verilator public_flat_rw */ = '{0, 0, 0};
  int unsigned send_stall_pm /* verilator public_flat_rw */ = 0;
  int unsigned shared_unique_pm /* verilator public_flat_rw */ = 0;
  int unsigned shared_dirty_pm /* verilator public_flat_rw */ = 0;
  int unsigned unique_dirty_pm /* verilator public_flat_rw */ = 0;
  logic [1:0] grant_override [line_addr_t];
  bit hold_line [line_addr_t];
  bit latency_bound_on /* verilator public_flat_rw */ = 0;
  int unsigned random_snoop_pm /* verilator public_flat_rw */ = 0;
  int unsigned random_snoop_outstanding = 8;
  // chance that a random snoop takes the line of a fabric read that the port has just accepted
  int unsigned follow_pm /* verilator public_flat_rw */ = 0;
  int unsigned snoop_write_pm = 500;
  line_addr_t snoop_pool [$];
  int unsigned tx_ack_delay = 3;
  int unsigned cleanup_cycles = 12;
  bit auto_rx_link = 1;
  int unsigned service_per_cycle = 2;
  bit armed /* verilator public_flat_rw */ = 0;

  // Out of protocol: ReadUnique or CleanUnique of such a line is answered with CompDBIDResp and no grant, and the home
  // takes the request as ended. Its dbid stays reserved until a core reset, and a CompAck or CopyBackWrData that names
  // it is counted, not judged.
  bit dbid_for_unique [line_addr_t];
  bit stray_open [256];
  int stray_answers = 0;
  int stray_acks = 0;
  int stray_copies = 0;

  // snoops issued as the CompAck of a line's grant arrives, so that they reach the port in the next cycle
  logic [3:0] ack_snoop_op [line_addr_t];
  int ack_snoop_intent [line_addr_t];
  int ack_snoop_id [line_addr_t];
  longint ack_snoop_edge [line_addr_t];

  // While such a line's grant waits for CompAck, snoops of absent lines, one a cycle and at most cover_limit, keep the
  // port's lookup slot busy around the install. They leave one credit free, so that the snoop after CompAck can go at
  // once.
  line_addr_t cover_pool [$];
  int unsigned cover_limit = 0;
  int cover_left = 0;
  int cover_next = 0;

  // link state
  longint edge_now = 0;
  logic tx_ack_q = 1'b0;
  logic rx_req_q = 1'b0;
  logic tx_req_prev = 1'b0;
  logic rx_ack_prev = 1'b0;
  logic rx_req_prev = 1'b0;
  bit recovering = 0;
  longint recover_until = 0;
  longint tx_ack_at = -1;
  bit reset_check_pending = 0;
  int core_resets_seen = 0;
  bit rx_down_request /* verilator public_flat_rw */ = 0;
  longint rx_down_edge = 0;
  bit rx_down_checked = 1;
  int rx_links_up = 0;
  int tx_links_up = 0;

  // credits
  int hold [3] = '{0, 0, 0};
  int hold_max [3] = '{8, 4, 4};
  int port_credit [3] = '{0, 0, 0};
  longint due_request [$];
  longint due_response [$];
  longint due_data [$];

  // channels toward the port
  logic [SNP_W-1:0] snoop_queue [$];
  int snoop_queue_id [$];
  logic [RSP_W-1:0] response_queue [$];
  int response_queue_tag [$];
  logic [DAT_W-1:0] data_queue [$];
  int data_queue_tag [$];
  int just_sent_snoops [$];

  // next values of the outputs, applied after the edge
  logic next_txreq_lcrdv = 0;
  logic next_txrsp_lcrdv = 0;
  logic next_txdat_lcrdv = 0;
  logic next_rxsnp_flitv = 0;
  logic [SNP_W-1:0] next_rxsnp_flit = '0;
  logic next_rxrsp_flitv = 0;
  logic [RSP_W-1:0] next_rxrsp_flit = '0;
  logic next_rxdat_flitv = 0;
  logic [DAT_W-1:0] next_rxdat_flit = '0;

  // port requests by txnid
  bit req_open [256];
  logic [3:0] req_op [256];
  line_addr_t req_addr [256];
  longint req_due [256];
  longint req_received [256];
  int service_list [$];
  bit line_request [line_addr_t];
  bit line_grant [line_addr_t];
  bit line_writeback [line_addr_t];
  bit line_snoop [line_addr_t];

  // grants waiting for CompAck, write-backs waiting for data, by dbid
  bit grant_open [256];
  bit grant_sent [256];
  longint grant_last_edge [256];
  line_addr_t grant_addr [256];
  int grant_txnid [256];
  bit wb_open [256];
  line_addr_t wb_addr [256];
  int wb_txnid [256];
  logic [3:0] wb_op [256];
  int next_dbid = DBID_FIRST;

  // snoops by txnid
  bit snoop_open [SNOOP_IDS];
  bit snoop_done [SNOOP_IDS];
  bit snoop_cancelled [SNOOP_IDS];
  line_addr_t snoop_addr [SNOOP_IDS];
  logic [3:0] snoop_op [SNOOP_IDS];
  int snoop_intent [SNOOP_IDS];
  longint snoop_edge0 [SNOOP_IDS];
  bit snoop_sent [SNOOP_IDS];
  bit snoop_bounded [SNOOP_IDS];
  bit snoop_credit_ok_rsp [SNOOP_IDS];
  bit snoop_credit_ok_dat [SNOOP_IDS];
  int snoop_credits_rsp [SNOOP_IDS];
  int snoop_credits_dat [SNOOP_IDS];
  bit snoop_uncontended [SNOOP_IDS];
  longint set_snoop_answered [256];
  bit snoop_data [SNOOP_IDS];
  logic [1:0] snoop_state [SNOOP_IDS];
  bit snoop_pass_dirty [SNOOP_IDS];
  line_t snoop_value [SNOOP_IDS];
  int snoop_latency [SNOOP_IDS];
  int next_snoop_id = 0;
  int snoops_outstanding = 0;

  // configuration writes
  bit cfg_open [256];
  bit cfg_acked [256];
  longint cfg_ack_edge [256];
  int cfg_order [$];
  int next_cfg_id = CFG_FIRST;

  // txdat beat pairing
  bit beat1_expected = 0;
  logic [DAT_W-1:0] beat0_flit = '0;
  longint beat0_edge = 0;

  // edges at which the port loaded a line's last copy-back beat 0 and CompAck
  longint copy_back_edge [line_addr_t];
  longint ack_edge [line_addr_t];

  // recent senders beside the snoop responses: copy-backs from beat 0 to beat 1, and CompAck and CfgAck
  longint copy_first_edges [$];
  longint copy_last_edges [$];
  longint ack_edges [$];

  // statistics and logs
  int snoop_responses = 0;
  bit measure_on /* verilator public_flat_rw */ = 0;
  int measure_count /* verilator public_flat_rw */ = 0;
  longint measure_first = 0;
  longint measure_last = 0;
  int fills_done = 0;
  int latency_max_checked = 0;
  int latency_checked = 0;
  int fabric_open_now = 0;
  int fabric_open_max /* verilator public_flat_rw */ = 0;
  longint fabric_open_sum = 0;
  longint fabric_open_samples = 0;
  int limit_check /* verilator public_flat_rw */ = 0;
  int txnid_max = 0;
  line_addr_t log_addr [$];
  logic [3:0] log_op [$];
  longint last_activity = 0;
  int fill_round_trip_sum = 0;
  int fill_round_trips = 0;

  initial begin
    txreq_lcrdv = 0;
    txrsp_lcrdv = 0;
    txdat_lcrdv = 0;
    rxsnp_flitv = 0;
    rxsnp_flit = '0;
    rxrsp_flitv = 0;
    rxrsp_flit = '0;
    rxdat_flitv = 0;
    rxdat_flit = '0;
    txlinkactiveack = 0;
    rxlinkactivereq = 0;
    for (int i = 0; i < 256; i++) begin
      req_open[i] = 0;
      grant_open[i] = 0;
      grant_sent[i] = 0;
      wb_open[i] = 0;
      stray_open[i] = 0;
      cfg_open[i] = 0;
      cfg_acked[i] = 0;
    end
    for (int i = 0; i < SNOOP_IDS; i++) begin
      snoop_open[i] = 0;
      snoop_done[i] = 0;
      snoop_cancelled[i] = 0;
      snoop_sent[i] = 0;
      snoop_uncontended[i] = 0;
    end
    for (int s = 0; s < 256; s++) set_snoop_answered[s] = -100;
  end

  // credit returns owed to the port, one queue per transmit channel
  function automatic void due_push(int ch, longint at);
    case (ch)
      CH_REQ: due_request.push_back(at);
      CH_RSP: due_response.push_back(at);
      default: due_data.push_back(at);
    endcase
  endfunction

  function automatic int due_size(int ch);
    case (ch)
      CH_REQ: return due_request.size();
      CH_RSP: return due_response.size();
      default: return due_data.size();
    endcase
  endfunction

  function automatic bit due_pop(int ch, longint now);
    case (ch)
      CH_REQ: if (due_request.size() != 0 && due_request[0] <= now) begin
        void'(due_request.pop_front());
        return 1;
      end
      CH_RSP: if (due_response.size() != 0 && due_response[0] <= now) begin
        void'(due_response.pop_front());
        return 1;
      end
      default: if (due_data.size() != 0 && due_data[0] <= now) begin
        void'(due_data.pop_front());
        return 1;
      end
    endcase
    return 0;
  endfunction

  // credits held by the port, on their way to it, or owed to it
  function automatic int credits_given(int ch);
    bit on_wire;
    case (ch)
      CH_REQ: on_wire = next_txreq_lcrdv;
      CH_RSP: on_wire = next_txrsp_lcrdv;
      default: on_wire = next_txdat_lcrdv;
    endcase
    return port_credit[ch] + due_size(ch) + int'(on_wire);
  endfunction

  function automatic void due_drop(int ch);
    case (ch)
      CH_REQ: void'(due_request.pop_back());
      CH_RSP: void'(due_response.pop_back());
      default: void'(due_data.pop_back());
    endcase
  endfunction

  function automatic void due_clear();
    due_request.delete();
    due_response.delete();
    due_data.delete();
  endfunction

  // flit fields
  function automatic logic [RSP_W-1:0] rsp_flit(logic [3:0] opcode, logic [7:0] txnid, logic [7:0] dbid, bit pass_dirty,
                                                 logic [1:0] state);
    return {opcode, txnid, dbid, pass_dirty, state};
  endfunction

  function automatic logic [DAT_W-1:0] dat_flit(logic [3:0] opcode, logic [7:0] txnid, logic [7:0] dbid, bit pass_dirty,
                                                 logic [1:0] state, bit dataid, logic [31:0] enables, logic [255:0] data);
    return {opcode, txnid, dbid, pass_dirty, state, dataid, enables, data};
  endfunction

  function automatic bit flag(ref bit map [line_addr_t], input line_addr_t addr);
    if (!map.exists(addr)) return 0;
    return map[addr];
  endfunction

  function automatic bit line_busy_for_snoop(line_addr_t addr);
    return flag(line_grant, addr) || flag(line_writeback, addr) || flag(line_snoop, addr);
  endfunction

  function automatic bit rx_run();
    return rx_req_q && rxlinkactiveack;
  endfunction

  function automatic bit tx_run();
    return txlinkactivereq && tx_ack_q;
  endfunction

  function automatic bit idle();
    if (service_list.size() != 0 || snoop_queue.size() != 0 || response_queue.size() != 0 || data_queue.size() != 0)
      return 0;
    for (int i = 0; i < 256; i++) begin
      if (req_open[i] || grant_open[i] || wb_open[i] || cfg_open[i]) return 0;
    end
    return snoops_outstanding == 0;
  endfunction

  function automatic logic [3:0] open_snoop_op(line_addr_t addr);
    if (!flag(line_snoop, addr)) return 4'd0;
    for (int i = 0; i < SNOOP_IDS; i++) if (snoop_open[i] && snoop_sent[i] && snoop_addr[i] == addr) return snoop_op[i];
    return 4'd0;
  endfunction

  function automatic int count_requests(line_addr_t addr, logic [3:0] opcode);
    int n = 0;
    foreach (log_addr[i]) if (log_addr[i] == addr && log_op[i] == opcode) n++;
    return n;
  endfunction

  function automatic int count_line_requests(line_addr_t addr);
    int n = 0;
    foreach (log_addr[i]) if (log_addr[i] == addr) n++;
    return n;
  endfunction

  function automatic int find_open_request(line_addr_t addr, logic [3:0] opcode);
    for (int i = 0; i < 256; i++) if (req_open[i] && req_addr[i] == addr && req_op[i] == opcode) return i;
    return -1;
  endfunction

  // snoops
  function automatic int snoop_issue(logic [3:0] opcode, line_addr_t addr, int intent);
    int id = -1;
    if (line_busy_for_snoop(addr)) return -1;
    for (int n = 0; n < SNOOP_IDS; n++) begin
      int candidate = (next_snoop_id + n) % SNOOP_IDS;
      if (!snoop_open[candidate]) begin
        id = candidate;
        break;
      end
    end
    if (id < 0) return -1;
    next_snoop_id = (id + 1) % SNOOP_IDS;
    snoop_open[id] = 1;
    snoop_done[id] = 0;
    snoop_cancelled[id] = 0;
    snoop_sent[id] = 0;
    snoop_addr[id] = addr;
    snoop_op[id] = opcode;
    snoop_intent[id] = intent;
    snoop_bounded[id] = latency_bound_on;
    snoop_uncontended[id] = 0;
    trace(addr, $sformatf("snoop %0d issued id %0d intent %0d", opcode, id, intent));
    snoop_queue.push_back({opcode, 8'(id), addr});
    snoop_queue_id.push_back(id);
    line_snoop[addr] = 1;
    snoops_outstanding++;
    return id;
  endfunction

  function automatic int cfg_write(logic [7:0] register, logic [31:0] value);
    int id = next_cfg_id;
    logic [255:0] data = '0;
    next_cfg_id = (next_cfg_id == 255) ? CFG_FIRST : next_cfg_id + 1;
    data[7:0] = register;
    data[63:32] = value;
    cfg_open[id] = 1;
    cfg_acked[id] = 0;
    cfg_order.push_back(id);
    data_queue.push_back(dat_flit(DAT_CFG_WRITE, 8'(id), 8'd0, 1'b0, ST_I, 1'b0, 32'h0000_00FF, data));
    data_queue_tag.push_back(-1);
    return id;
  endfunction

  function automatic int alloc_dbid();
    for (int n = 0; n <= DBID_LAST - DBID_FIRST; n++) begin
      int candidate = DBID_FIRST + (next_dbid - DBID_FIRST + n) % (DBID_LAST - DBID_FIRST + 1);
      if (!grant_open[candidate] && !wb_open[candidate] && !stray_open[candidate]) begin
        next_dbid = candidate + 1 > DBID_LAST ? DBID_FIRST : candidate + 1;
        return candidate;
      end
    end
    fail("home ran out of dbids");
    return DBID_FIRST;
  endfunction

  function automatic line_t other_core_value(line_addr_t addr, int intent);
    line_t value = ccp_ref_model::latest_value(addr);
    if (intent == INTENT_FULL) return random_line();
    return ccp_ref_model::merge(value, random_line(), random_mask());
  endfunction

  // a core reset seen on the links: cancel everything open with the port
  function automatic void port_was_reset();
    int write_ids [$];
    core_resets_seen++;
    recovering = 1;
    recover_until = edge_now + cleanup_cycles;
    tx_ack_at = -1;
    for (int ch = 0; ch < 3; ch++) begin
      hold[ch] = 0;
      port_credit[ch] = 0;
    end
    due_clear();
    snoop_queue.delete();
    snoop_queue_id.delete();
    response_queue.delete();
    response_queue_tag.delete();
    data_queue.delete();
    data_queue_tag.delete();
    just_sent_snoops.delete();
    service_list.delete();
    beat1_expected = 0;
    for (int i = 0; i < SNOOP_IDS; i++) begin
      if (snoop_open[i]) begin
        if (snoop_intent[i] != INTENT_NONE) write_ids.push_back(i);
        snoop_open[i] = 0;
        snoop_done[i] = 1;
        snoop_cancelled[i] = 1;
      end
    end
    snoops_outstanding = 0;
    for (int i = 0; i < 256; i++) begin
      req_open[i] = 0;
      grant_open[i] = 0;
      grant_sent[i] = 0;
      wb_open[i] = 0;
      stray_open[i] = 0;
      cfg_open[i] = 0;
    end
    cfg_order.delete();
    line_request.delete();
    line_grant.delete();
    line_writeback.delete();
    line_snoop.delete();
    ack_snoop_op.delete();
    cover_left = 0;
    fabric_open_now = 0;
    ccp_ref_model::core_reset($realtime);
    foreach (write_ids[i]) begin
      string problem = ccp_ref_model::home_write(snoop_addr[write_ids[i]],
                                                 other_core_value(snoop_addr[write_ids[i]], snoop_intent[write_ids[i]]),
                                                 $realtime);
      if (problem != "") fail(problem);
    end
  endfunction

  function automatic void complete_snoop(int id, bit with_data, logic [1:0] state, bit pass_dirty, line_t value);
    string problem;
    // the last flit sampled at this edge was launched by the port's output register one edge earlier
    int latency = int'(edge_now - snoop_edge0[id]) - 1;
    bit credit_ok = with_data ? snoop_credit_ok_dat[id] : snoop_credit_ok_rsp[id];
    int credits_left = with_data ? snoop_credits_dat[id] : snoop_credits_rsp[id];
    credits_left -= credits_taken(id, with_data);
    if ((snoop_bounded[id] && credit_ok) || (snoop_uncontended[id] && credits_left >= (with_data ? 2 : 1))) begin
      latency_checked++;
      if (latency > latency_max_checked) latency_max_checked = latency;
      snoop_latency_bound : assert (latency <= LATENCY_LIMIT)
        else fail($sformatf("snoop %0d to line %h answered after %0d cycles, beyond the bound of %0d without contention",
                            snoop_op[id], snoop_addr[id], latency, LATENCY_LIMIT));
    end
    set_snoop_answered[snoop_addr[id][7:0]] = edge_now;
    trace(snoop_addr[id], $sformatf("snoop %0d answered data %0d state %0d after %0d cycles, home state %0d", snoop_op[id],
                                    with_data, state, latency, ccp_ref_model::home_state(snoop_addr[id])));
    problem = ccp_ref_model::snoop_response(snoop_addr[id], snoop_op[id], with_data, state, pass_dirty, value, $realtime);
    if (problem != "") fail(problem);
    if (snoop_intent[id] != INTENT_NONE) begin
      problem = ccp_ref_model::home_write(snoop_addr[id], other_core_value(snoop_addr[id], snoop_intent[id]), $realtime);
      if (problem != "") fail(problem);
    end
    snoop_data[id] = with_data;
    snoop_state[id] = state;
    snoop_pass_dirty[id] = pass_dirty;
    snoop_value[id] = value;
    snoop_latency[id] = latency;
    snoop_done[id] = 1;
    snoop_open[id] = 0;
    snoops_outstanding--;
    line_snoop[snoop_addr[id]] = 0;
    snoop_responses++;
    if (measure_on) begin
      if (measure_count == 0) measure_first = edge_now;
      measure_last = edge_now;
      measure_count++;
    end
  endfunction

  // Every snoop is held to the bound when the ports show no contention at edge 0: no older snoop open, no snoop of
  // its set answered in the last four cycles, and no transaction of the port and no fabric request open in its set.
  // Once the response shows its channel, that channel must also have held its credits at edge 0, beside those that a
  // copy-back, CompAck or CfgAck already under way will take. A snoop that may have to invalidate a fabric copy is left
  // to the directed tests, because the ports do not show whether an older word of its line waits to enter the crossing.
  function automatic bit snoop_quiet(int id);
    logic [7:0] set = snoop_addr[id][7:0];
    if (edge_now - set_snoop_answered[set] <= 4 || fabric_set_busy[set]) return 0;
    if (snoop_op[id] != SNP_SHARED && fabric_copy_possible.exists(snoop_addr[id])) return 0;
    for (int i = 0; i < SNOOP_IDS; i++) if (i != id && snoop_open[i] && snoop_sent[i] && snoop_edge0[i] < snoop_edge0[id]) return 0;
    for (int i = 0; i < 256; i++) begin
      if ((req_open[i] && req_addr[i][7:0] == set) || (grant_open[i] && grant_addr[i][7:0] == set) ||
          (wb_open[i] && wb_addr[i][7:0] == set))
        return 0;
    end
    return 1;
  endfunction

  // Credits counted at edge 0 that other senders still take: a flit loaded at edge 0, and beat 1 of a copy-back whose
  // beat 0 was loaded at or before edge 0, since it goes ahead of the snoop's data.
  function automatic int credits_taken(int id, bit with_data);
    longint edge0 = snoop_edge0[id];
    int taken = 0;
    if (with_data) begin
      foreach (copy_first_edges[i]) begin
        if (copy_first_edges[i] == edge0) taken += 2;
        else if (copy_first_edges[i] < edge0 && copy_last_edges[i] >= edge0) taken += 1;
      end
    end else begin
      foreach (ack_edges[i]) if (ack_edges[i] == edge0) taken += 1;
    end
    return taken;
  endfunction

  function automatic bit port_credit_take(int ch, string name);
    if (port_credit[ch] <= 0) begin
      fail($sformatf("%s flit sent without a credit", name));
      return 0;
    end
    port_credit[ch]--;
    if (slow_delay_max[ch] != 0) due_push(ch, edge_now + random_range(slow_delay_min[ch], slow_delay_max[ch]));
    else due_push(ch, edge_now + random_range(credit_delay_min, credit_delay_max));
    return 1;
  endfunction

  // txreq
  function automatic void receive_request();
    logic [3:0] opcode = txreq_flit[49:46];
    logic [7:0] txnid = txreq_flit[45:38];
    line_addr_t addr = txreq_flit[37:0];
    string problem;
    void'(port_credit_take(CH_REQ, "txreq"));
    if (!txlinkactivereq) fail("txreq flit while the transmit link is not requested");
    if (int'(txnid) > txnid_max) txnid_max = int'(txnid);
    if (txnid >= 32) fail($sformatf("request txnid %0d is beyond any tracker depth", txnid));
    if (req_open[txnid]) begin
      fail($sformatf("request txnid %0d reused while open (opcode %0d line %h)", txnid, opcode, addr));
      return;
    end
    if (!(opcode inside {REQ_READ_SHARED, REQ_READ_UNIQUE, REQ_CLEAN_UNIQUE, REQ_WRITE_BACK_FULL, REQ_WRITE_CLEAN_FULL,
                         REQ_EVICT})) begin
      fail($sformatf("unknown request opcode %0d", opcode));
      return;
    end
    if (flag(line_request, addr)) fail($sformatf("second open request for line %h (opcode %0d)", addr, opcode));
    trace(addr, $sformatf("request opcode %0d txnid %0d home state %0d", opcode, txnid, ccp_ref_model::home_state(addr)));
    problem = ccp_ref_model::port_request(addr, opcode, open_snoop_op(addr), $realtime);
    if (problem != "") fail(problem);
    req_open[txnid] = 1;
    req_op[txnid] = opcode;
    req_addr[txnid] = addr;
    req_received[txnid] = edge_now;
    if (opcode inside {REQ_READ_SHARED, REQ_READ_UNIQUE})
      req_due[txnid] = edge_now + random_range(fill_latency_min, fill_latency_max);
    else
      req_due[txnid] = edge_now + random_range(other_latency_min, other_latency_max);
    service_list.push_back(int'(txnid));
    line_request[addr] = 1;
    log_addr.push_back(addr);
    log_op.push_back(opcode);
    if (opcode inside {REQ_READ_SHARED, REQ_READ_UNIQUE, REQ_CLEAN_UNIQUE}) begin
      if (limit_check > 0 && fabric_open_now >= limit_check)
        fail($sformatf("fabric request started with %0d fabric entries open, TRACKER_LIMIT %0d", fabric_open_now,
                       limit_check));
      fabric_open_now++;
      if (fabric_open_now > fabric_open_max) fabric_open_max = fabric_open_now;
    end
  endfunction

  // txrsp
  function automatic void receive_response();
    logic [3:0] opcode = txrsp_flit[22:19];
    logic [7:0] txnid = txrsp_flit[18:11];
    bit pass_dirty = txrsp_flit[2];
    logic [1:0] state = txrsp_flit[1:0];
    void'(port_credit_take(CH_RSP, "txrsp"));
    if (opcode != RSP_SNP_RESP) begin
      ack_edges.push_back(edge_now - 1);
      if (ack_edges.size() > 16) void'(ack_edges.pop_front());
    end
    case (opcode)
      RSP_SNP_RESP: begin
        if (txnid >= SNOOP_IDS || !snoop_open[txnid] || !snoop_sent[txnid])
          fail($sformatf("SnpResp for snoop txnid %0d that is not open", txnid));
        else
          complete_snoop(int'(txnid), 1'b0, state, pass_dirty, '0);
      end
      RSP_COMP_ACK: begin
        if (stray_open[txnid])
          stray_acks++;
        else if (!grant_open[txnid] || !grant_sent[txnid])
          fail($sformatf("CompAck with txnid %0d for no open grant", txnid));
        else if (edge_now <= grant_last_edge[txnid])
          fail($sformatf("CompAck %0d before the port took the grant", txnid));
        else begin
          int port_txnid = grant_txnid[txnid];
          line_addr_t addr = grant_addr[txnid];
          trace(addr, $sformatf("CompAck dbid %0d", txnid));
          ack_edge[addr] = edge_now - 1;
          grant_open[txnid] = 0;
          grant_sent[txnid] = 0;
          line_grant[addr] = 0;
          line_request[addr] = 0;
          if (req_op[port_txnid] inside {REQ_READ_SHARED, REQ_READ_UNIQUE}) begin
            fills_done++;
            fill_round_trip_sum += int'(edge_now - req_received[port_txnid]);
            fill_round_trips++;
          end
          req_open[port_txnid] = 0;
          if (fabric_open_now > 0) fabric_open_now--;
          if (ack_snoop_op.exists(addr)) begin
            cover_left = 0;
            ack_snoop_id[addr] = snoop_issue(ack_snoop_op[addr], addr, ack_snoop_intent[addr]);
            ack_snoop_edge[addr] = edge_now;
            ack_snoop_op.delete(addr);
          end
        end
      end
      RSP_CFG_ACK: begin
        if (!cfg_open[txnid])
          fail($sformatf("CfgAck with txnid %0d for no open CfgWrite", txnid));
        else begin
          if (cfg_order.size() == 0 || cfg_order[0] != int'(txnid))
            fail($sformatf("CfgAck %0d out of order", txnid));
          foreach (cfg_order[i]) begin
            if (cfg_order[i] == int'(txnid)) begin
              cfg_order.delete(i);
              break;
            end
          end
          cfg_open[txnid] = 0;
          cfg_acked[txnid] = 1;
          cfg_ack_edge[txnid] = edge_now - 1;
        end
      end
      default: fail($sformatf("unknown txrsp opcode %0d", opcode));
    endcase
  endfunction

  // txdat, two beats in order on consecutive flits
  function automatic void receive_data();
    logic [3:0] opcode = txdat_flit[311:308];
    logic [7:0] txnid = txdat_flit[307:300];
    bit pass_dirty = txdat_flit[291];
    logic [1:0] state = txdat_flit[290:289];
    bit dataid = txdat_flit[288];
    logic [31:0] enables = txdat_flit[287:256];
    line_t value;
    logic [63:0] all_enables;
    void'(port_credit_take(CH_DAT, "txdat"));
    if (!beat1_expected) begin
      if (dataid != 0) fail($sformatf("txdat beat 1 without beat 0 (opcode %0d txnid %0d)", opcode, txnid));
      beat0_flit = txdat_flit;
      beat0_edge = edge_now - 1;
      beat1_expected = 1;
      return;
    end
    beat1_expected = 0;
    if (dataid != 1 || beat0_flit[311:289] != txdat_flit[311:289]) begin
      fail($sformatf("txdat beats do not pair (opcode %0d txnid %0d dataid %0d)", opcode, txnid, dataid));
      return;
    end
    value = {txdat_flit[255:0], beat0_flit[255:0]};
    all_enables = {enables, beat0_flit[287:256]};
    if (opcode == DAT_COPY_BACK) begin
      copy_first_edges.push_back(beat0_edge);
      copy_last_edges.push_back(edge_now - 1);
      if (copy_first_edges.size() > 16) begin
        void'(copy_first_edges.pop_front());
        void'(copy_last_edges.pop_front());
      end
    end
    case (opcode)
      DAT_SNP_RESP_DATA: begin
        if (txnid >= SNOOP_IDS || !snoop_open[txnid] || !snoop_sent[txnid])
          fail($sformatf("SnpRespData for snoop txnid %0d that is not open", txnid));
        else begin
          if (all_enables != '1) fail("SnpRespData without every byte enabled");
          complete_snoop(int'(txnid), 1'b1, state, pass_dirty, value);
        end
      end
      DAT_COPY_BACK: begin
        if (stray_open[txnid])
          stray_copies++;
        else if (!wb_open[txnid])
          fail($sformatf("CopyBackWrData with txnid %0d for no open write-back", txnid));
        else begin
          string problem;
          trace(wb_addr[txnid], $sformatf("copy-back state %0d pass_dirty %0d", state, pass_dirty));
          problem = ccp_ref_model::copy_back(wb_addr[txnid], wb_op[txnid], state, pass_dirty, all_enables, value, $realtime);
          if (problem != "") fail(problem);
          copy_back_edge[wb_addr[txnid]] = beat0_edge;
          wb_open[txnid] = 0;
          line_writeback[wb_addr[txnid]] = 0;
          line_request[wb_addr[txnid]] = 0;
          req_open[wb_txnid[txnid]] = 0;
        end
      end
      default: fail($sformatf("unknown txdat opcode %0d", opcode));
    endcase
  endfunction

  function automatic logic [1:0] choose_grant(line_addr_t addr, logic [3:0] opcode);
    if (grant_override.exists(addr)) return grant_override[addr];
    if (opcode == REQ_READ_UNIQUE) return chance(unique_dirty_pm) ? ST_UD : ST_UC;
    if (chance(shared_dirty_pm)) return ST_UD;
    if (chance(shared_unique_pm)) return ST_UC;
    return ST_SC;
  endfunction

  function automatic void serve(int txnid);
    line_addr_t addr = req_addr[txnid];
    logic [3:0] opcode = req_op[txnid];
    int dbid;
    trace(addr, $sformatf("home serves opcode %0d txnid %0d", opcode, txnid));
    if (ack_snoop_op.exists(addr)) cover_left = cover_limit;
    if (flag(dbid_for_unique, addr) && opcode inside {REQ_READ_UNIQUE, REQ_CLEAN_UNIQUE}) begin
      dbid = alloc_dbid();
      trace(addr, $sformatf("CompDBIDResp dbid %0d for opcode %0d", dbid, opcode));
      response_queue.push_back(rsp_flit(RSP_COMP_DBID, 8'(txnid), 8'(dbid), 1'b0, ST_I));
      response_queue_tag.push_back(-1);
      stray_open[dbid] = 1;
      stray_answers++;
      req_open[txnid] = 0;
      line_request[addr] = 0;
      if (fabric_open_now > 0) fabric_open_now--;
      return;
    end
    case (opcode)
      REQ_READ_SHARED, REQ_READ_UNIQUE: begin
        logic [1:0] state = choose_grant(addr, opcode);
        line_t value = ccp_ref_model::grant_fill(addr, state, $realtime);
        trace(addr, $sformatf("CompData state %0d", state));
        dbid = alloc_dbid();
        data_queue.push_back(dat_flit(DAT_COMP_DATA, 8'(txnid), 8'(dbid), state == ST_UD, state, 1'b0, '1, value[255:0]));
        data_queue_tag.push_back(-1);
        data_queue.push_back(dat_flit(DAT_COMP_DATA, 8'(txnid), 8'(dbid), state == ST_UD, state, 1'b1, '1, value[511:256]));
        data_queue_tag.push_back(dbid);
        grant_open[dbid] = 1;
        grant_sent[dbid] = 0;
        grant_addr[dbid] = addr;
        grant_txnid[dbid] = txnid;
        line_grant[addr] = 1;
      end
      REQ_CLEAN_UNIQUE: begin
        ccp_ref_model::grant_clean_unique(addr, $realtime);
        dbid = alloc_dbid();
        response_queue.push_back(rsp_flit(RSP_COMP, 8'(txnid), 8'(dbid), 1'b0, ST_UC));
        response_queue_tag.push_back(dbid);
        grant_open[dbid] = 1;
        grant_sent[dbid] = 0;
        grant_addr[dbid] = addr;
        grant_txnid[dbid] = txnid;
        line_grant[addr] = 1;
      end
      REQ_WRITE_BACK_FULL, REQ_WRITE_CLEAN_FULL: begin
        dbid = alloc_dbid();
        response_queue.push_back(rsp_flit(RSP_COMP_DBID, 8'(txnid), 8'(dbid), 1'b0, ST_I));
        response_queue_tag.push_back(-1);
        wb_open[dbid] = 1;
        wb_addr[dbid] = addr;
        wb_txnid[dbid] = txnid;
        wb_op[dbid] = opcode;
        line_writeback[addr] = 1;
      end
      default: begin
        ccp_ref_model::evict_done(addr, $realtime);
        response_queue.push_back(rsp_flit(RSP_COMP, 8'(txnid), 8'd0, 1'b0, ST_I));
        response_queue_tag.push_back(-1);
        req_open[txnid] = 0;
        line_request[addr] = 0;
      end
    endcase
  endfunction

  function automatic void run_service();
    int served = 0;
    for (int i = 0; i < service_list.size() && served < int'(service_per_cycle); i++) begin
      int txnid = service_list[i];
      line_addr_t addr = req_addr[txnid];
      if (req_due[txnid] > edge_now) continue;
      if (flag(hold_line, addr) || flag(line_snoop, addr)) continue;
      if (data_queue.size() > 8 || response_queue.size() > 8) break;
      serve(txnid);
      service_list.delete(i);
      i--;
      served++;
    end
  endfunction

  function automatic void random_snoops();
    logic [3:0] opcode;
    int intent = INTENT_NONE;
    int pick;
    line_addr_t addr;
    if (random_snoop_pm == 0 || snoop_pool.size() == 0 || !rx_run()) return;
    if (snoops_outstanding >= int'(random_snoop_outstanding) || !chance(random_snoop_pm)) return;
    pick = random_range(0, 99);
    opcode = pick < 35 ? SNP_SHARED : pick < 65 ? SNP_UNIQUE : pick < 85 ? SNP_CLEAN_INVALID : SNP_MAKE_INVALID;
    if (opcode == SNP_MAKE_INVALID) intent = INTENT_FULL;
    else if (opcode == SNP_UNIQUE && chance(snoop_write_pm)) intent = INTENT_PARTIAL;
    addr = snoop_pool[random_range(0, snoop_pool.size() - 1)];
    if (follow_pm != 0 && reads_accepted.size() != 0 && chance(follow_pm)) addr = reads_accepted.pop_back();
    void'(snoop_issue(opcode, addr, intent));
  endfunction

  function automatic void cover_snoops();
    if (cover_left == 0 || cover_pool.size() == 0 || snoop_queue.size() != 0 || hold[0] < 2 || !rx_run()) return;
    for (int n = 0; n < cover_pool.size(); n++) begin
      line_addr_t addr = cover_pool[cover_next];
      cover_next = (cover_next + 1) % cover_pool.size();
      if (snoop_issue(SNP_SHARED, addr, INTENT_NONE) >= 0) begin
        cover_left--;
        return;
      end
    end
  endfunction

  // sampled just before each core_clk edge, once the reset has acted
  always @(posedge core_strobe) begin
    if (armed) begin
      bit credit_in [3];
      edge_now++;
      credit_in[CH_REQ] = txreq_lcrdv;
      credit_in[CH_RSP] = txrsp_lcrdv;
      credit_in[CH_DAT] = txdat_lcrdv;

      // core reset seen on the links
      if (reset_check_pending) begin
        reset_check_pending = 0;
        if (txlinkactivereq || rxlinkactiveack) fail("a core reset lowered only one of the two link signals");
      end
      if ((tx_req_prev && !txlinkactivereq) || (rx_ack_prev && !rxlinkactiveack && rx_req_q && !rx_down_request)) begin
        if (!(txlinkactivereq || rxlinkactiveack)) reset_check_pending = 0;
        else reset_check_pending = 1;
        port_was_reset();
        tx_ack_q = 0;
        rx_req_q = 0;
        credit_in[CH_REQ] = 0;
        credit_in[CH_RSP] = 0;
        credit_in[CH_DAT] = 0;
      end
      if (recovering && edge_now >= recover_until) recovering = 0;

      // receive link deactivated by the home
      if (!rx_down_checked) begin
        if (!rxlinkactiveack) begin
          rx_down_checked = 1;
        end else if (edge_now > rx_down_edge + 4) begin
          fail("rxlinkactiveack still high 4 cycles after the receive link was deactivated");
          rx_down_checked = 1;
        end
      end

      // credits granted by the port
      begin
        bit lcrdv [3];
        lcrdv[0] = rxsnp_lcrdv;
        lcrdv[1] = rxrsp_lcrdv;
        lcrdv[2] = rxdat_lcrdv;
        for (int ch = 0; ch < 3; ch++) begin
          if (lcrdv[ch]) begin
            last_activity = edge_now;
            if (!rxlinkactiveack)
              fail($sformatf("receive credit on channel %0d while rxlinkactiveack is low", ch));
            else if (!rx_req_q && !rx_req_prev)
              fail($sformatf("receive credit on channel %0d in DEACTIVATE", ch));
            else if (rx_req_q) begin
              hold[ch]++;
              if (hold[ch] > hold_max[ch])
                fail($sformatf("port granted %0d credits on receive channel %0d", hold[ch], ch));
            end
          end
        end
      end

      // flits from the port
      if (txreq_flitv) begin
        last_activity = edge_now;
        receive_request();
      end
      if (txrsp_flitv) begin
        last_activity = edge_now;
        receive_response();
      end
      if (txdat_flitv) begin
        last_activity = edge_now;
        receive_data();
      end

      // credits returned to the port at this edge
      for (int ch = 0; ch < 3; ch++) begin
        if (credit_in[ch]) begin
          port_credit[ch]++;
          if (port_credit[ch] > 15) fail($sformatf("home gave the port more than 15 credits on channel %0d", ch));
        end
      end

      // conditions of the latency bound at edge 0
      foreach (just_sent_snoops[i]) begin
        snoop_credit_ok_rsp[just_sent_snoops[i]] = port_credit[CH_RSP] >= 1;
        snoop_credit_ok_dat[just_sent_snoops[i]] = port_credit[CH_DAT] >= 2;
        snoop_credits_rsp[just_sent_snoops[i]] = port_credit[CH_RSP];
        snoop_credits_dat[just_sent_snoops[i]] = port_credit[CH_DAT];
        snoop_uncontended[just_sent_snoops[i]] = snoop_quiet(just_sent_snoops[i]);
      end
      just_sent_snoops.delete();

      // transmit link: acknowledge once clean
      if (!txlinkactivereq) begin
        tx_ack_at = -1;
        if (tx_ack_q) begin
          tx_ack_q = 0;
          for (int ch = 0; ch < 3; ch++) port_credit[ch] = 0;
          due_clear();
        end
      end else if (!tx_ack_q && !recovering) begin
        if (tx_ack_at < 0) tx_ack_at = edge_now + tx_ack_delay;
        else if (edge_now >= tx_ack_at) begin
          tx_ack_q = 1;
          tx_links_up++;
          for (int ch = 0; ch < 3; ch++) begin
            for (int n = 0; n < int'(tx_credit_grant[ch]); n++) due_push(ch, edge_now + 1);
          end
        end
      end

      // receive link
      if (rx_down_request) begin
        if (rx_req_q) begin
          rx_req_q = 0;
          rx_down_edge = edge_now + 1;
          rx_down_checked = 0;
          for (int ch = 0; ch < 3; ch++) hold[ch] = 0;
        end
      end else if (!rx_req_q && !recovering && auto_rx_link && !rxlinkactiveack) begin
        rx_req_q = 1;
      end
      if (rx_req_q && rxlinkactiveack && !rx_ack_prev) rx_links_up++;
      if (!rx_run()) begin
        for (int ch = 0; ch < 3; ch++) hold[ch] = 0;
      end

      // home work
      run_service();
      random_snoops();
      cover_snoops();

      // next flits
      next_rxsnp_flitv = 0;
      next_rxrsp_flitv = 0;
      next_rxdat_flitv = 0;
      if (rx_run()) begin
        if (hold[0] > 0 && snoop_queue.size() > 0 && !chance(send_stall_pm)) begin
          int id;
          id = snoop_queue_id.pop_front();
          next_rxsnp_flitv = 1;
          next_rxsnp_flit = snoop_queue.pop_front();
          hold[0]--;
          snoop_sent[id] = 1;
          snoop_edge0[id] = edge_now + 1;
          just_sent_snoops.push_back(id);
        end
        if (hold[1] > 0 && response_queue.size() > 0 && !chance(send_stall_pm)) begin
          int tag;
          tag = response_queue_tag.pop_front();
          next_rxrsp_flitv = 1;
          next_rxrsp_flit = response_queue.pop_front();
          hold[1]--;
          if (tag >= 0) begin
            grant_sent[tag] = 1;
            grant_last_edge[tag] = edge_now + 1;
          end
        end
        if (hold[2] > 0 && data_queue.size() > 0 && !chance(send_stall_pm)) begin
          int tag;
          tag = data_queue_tag.pop_front();
          next_rxdat_flitv = 1;
          next_rxdat_flit = data_queue.pop_front();
          hold[2]--;
          if (tag >= 0) begin
            grant_sent[tag] = 1;
            grant_last_edge[tag] = edge_now + 1;
          end
        end
      end

      // credit returns
      next_txreq_lcrdv = 0;
      next_txrsp_lcrdv = 0;
      next_txdat_lcrdv = 0;
      if (tx_run()) begin
        bit give [3];
        for (int ch = 0; ch < 3; ch++) begin
          while (port_credit[ch] + due_size(ch) > int'(credit_limit[ch]) && due_size(ch) > 0) due_drop(ch);
          while (port_credit[ch] + due_size(ch) < int'(credit_limit[ch])) due_push(ch, edge_now + 1);
          give[ch] = withhold[ch] ? 1'b0 : due_pop(ch, edge_now);
        end
        next_txreq_lcrdv = give[0];
        next_txrsp_lcrdv = give[1];
        next_txdat_lcrdv = give[2];
      end

      // fabric entry occupancy
      fabric_open_sum += fabric_open_now;
      fabric_open_samples++;

      tx_req_prev = txlinkactivereq;
      rx_ack_prev = rxlinkactiveack;
      rx_req_prev = rx_req_q;
    end
  end

  // outputs change after the edge, as from registers
  always @(negedge core_clk) begin
    txreq_lcrdv <= next_txreq_lcrdv;
    txrsp_lcrdv <= next_txrsp_lcrdv;
    txdat_lcrdv <= next_txdat_lcrdv;
    rxsnp_flitv <= next_rxsnp_flitv;
    rxsnp_flit <= next_rxsnp_flit;
    rxrsp_flitv <= next_rxrsp_flitv;
    rxrsp_flit <= next_rxrsp_flit;
    rxdat_flitv <= next_rxdat_flitv;
    rxdat_flit <= next_rxdat_flit;
    txlinkactiveack <= tx_ack_q;
    rxlinkactivereq <= rx_req_q;
  end

endmodule

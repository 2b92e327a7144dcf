module ccp_engine #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic clk_engine,     // engine regional gate output
  input  logic clk_sf,         // sf regional gate output
  input  logic clk_lc,         // lc regional gate output
  input  logic rst,            // core-domain reset, synchronous, active high; gates are open while it is high
  input  logic en_engine_q,    // enable registers of the three gates (high in a cycle => that gated clock rises at its end)
  input  logic en_sf_q,
  input  logic en_lc_q,
  output logic wake_engine,    // registered-flag wake terms, one per gate the engine needs
  output logic wake_sf,
  output logic wake_lc,
  output logic wake_mesh,      // engine has tx flits coming within the next cycles
  output logic wake_bridge,    // engine will push to or pop from the bridge within the next cycles
  input  ccp_pkg::cfg_t cfg,
  output logic init_done,
  // mesh port
  input  logic snp_valid,
  output logic snp_ready,
  input  ccp_pkg::snp_flit_t snp,
  input  logic [3:0] snoops_held,
  input  logic rsp_valid,
  output logic rsp_ready,
  input  ccp_pkg::rsp_flit_t rsp,
  input  logic dat_valid,
  output logic dat_ready,
  input  ccp_pkg::dat_flit_t dat,
  output logic txreq_valid,
  input  logic txreq_ready,
  output ccp_pkg::req_flit_t txreq,
  output logic txrsp_valid,
  input  logic txrsp_ready,
  output ccp_pkg::rsp_flit_t txrsp,
  output logic txdat_valid,
  input  logic txdat_ready,
  output ccp_pkg::dat_flit_t txdat,
  input  logic [4:0] txrsp_credits,
  input  logic [4:0] txdat_credits,
  input  logic [2:0] reserve_rsp,
  input  logic [2:0] reserve_dat,
  output logic cfg_clear,
  // bridge, core side
  input  logic freq_valid,
  output logic freq_ready,
  input  ccp_pkg::freq_t freq,
  input  logic fwdat_valid,
  output logic fwdat_ready,
  input  ccp_pkg::fwdat_t fwdat,
  output logic frsp_valid,
  input  logic frsp_ready,
  output ccp_pkg::frsp_t frsp,
  output logic pace_override,
  input  logic fab_orphan,
  output logic orphans_left
);

  import ccp_pkg::*;

  localparam int D = TRACKER_DEPTH;
  localparam int INDEX_W = $clog2(TRACKER_DEPTH);
  localparam int REPLY_DEPTH = 4;
  localparam int STREAM_DEPTH = 8;
  localparam int INVAL_DEPTH = 4;

  // lookup kinds
  localparam logic [2:0] LOOKUP_SNOOP = 3'd0;
  localparam logic [2:0] LOOKUP_FABRIC = 3'd1;
  localparam logic [2:0] LOOKUP_INSTALL = 3'd2;
  localparam logic [2:0] LOOKUP_COMMIT = 3'd3;
  localparam logic [2:0] LOOKUP_REPLAY = 3'd4;

  // tracker entry kinds
  localparam logic [2:0] ENTRY_FORWARD = 3'd0;
  localparam logic [2:0] ENTRY_FILL = 3'd1;
  localparam logic [2:0] ENTRY_STORE = 3'd2;
  localparam logic [2:0] ENTRY_WRITE_BACK = 3'd3;
  localparam logic [2:0] ENTRY_EVICT = 3'd4;
  localparam logic [2:0] ENTRY_PARKED = 3'd5;

  // words toward the fabric
  localparam logic [1:0] WORD_INVALIDATE = 2'd0;
  localparam logic [1:0] WORD_DATA = 2'd1;
  localparam logic [1:0] WORD_DONE = 2'd2;

  // filter tag word: tag[29:0], valid, cached, fabric copy, spare
  localparam int FILTER_VALID = 30;
  localparam int FILTER_CACHED = 31;
  localparam int FILTER_COPY = 32;

  // cache tag word: tag[29:0], filter way[31:30], MESI[33:32]

  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // tracker state

  logic [D-1:0]        entry_valid;
  logic [D-1:0]        entry_owning;
  logic [D-1:0]        entry_fabric;
  logic [D-1:0]        entry_orphan;
  logic [D-1:0]        entry_store;
  logic [D-1:0]        entry_write_back;
  logic [D-1:0]        entry_evict_pending;
  logic [D-1:0]        entry_held_cache;
  logic [D-1:0]        entry_held_filter;
  logic [D-1:0]        entry_install;
  logic [D-1:0]        entry_parked;
  logic [D-1:0]        entry_replay;
  logic [D-1:0]        entry_commit;
  logic [D-1:0]        entry_ack;
  logic [D-1:0]        entry_copy;
  logic [D-1:0]        entry_copy_beat;
  logic [D-1:0]        entry_line_valid;
  logic [D-1:0]        entry_owned;
  logic [D-1:0]        entry_data_full;
  logic [D-1:0]        entry_mesh_work;
  logic [D-1:0][37:0]  entry_addr;
  logic [D-1:0]        entry_cache_way;
  logic [D-1:0][1:0]   entry_filter_way;
  logic [D-1:0][2:0]   entry_kind;
  logic [D-1:0][1:0]   entry_fabric_op;
  logic [D-1:0][4:0]   entry_fabric_id;
  logic [D-1:0][1:0]   entry_fill_state;
  logic [D-1:0][1:0]   entry_write_back_state;
  logic [D-1:0][7:0]   entry_dbid;
  logic                data_owed;

  logic [2:0]              alloc_valid;
  logic [2:0][INDEX_W-1:0] alloc_index;
  logic [2:0][2:0]         alloc_kind;
  logic [2:0][37:0]        alloc_addr;
  logic [2:0][1:0]         alloc_fabric_op;
  logic [2:0][4:0]         alloc_fabric_id;
  logic [2:0]              alloc_cache_way;
  logic [2:0][1:0]         alloc_filter_way;
  logic [2:0]              alloc_hold_cache;
  logic [2:0]              alloc_hold_filter;
  logic [2:0][3:0]         alloc_request;
  logic [2:0]              alloc_owned;
  logic [2:0]              alloc_accept;
  logic [2:0]              alloc_forward;
  logic                    alloc_owed;

  logic                    update_valid;
  logic                    update_forward;
  logic                    update_done;
  logic                    update_accept;
  logic                    update_owned;
  logic [3:0]              update_request;

  logic                    mark_store_valid;
  logic [INDEX_W-1:0]      mark_store_index;
  logic                    mark_store_lost;
  logic                    mark_write_back_valid;
  logic [INDEX_W-1:0]      mark_write_back_index;
  logic [1:0]              mark_write_back_state;

  logic                    ack_sent;
  logic [INDEX_W-1:0]      ack_index;
  logic                    copy_sent;
  logic [INDEX_W-1:0]      copy_index;

  logic [3:0]              snoops_ahead;
  logic [3:0]              reserved_rsp;
  logic [3:0]              reserved_dat;
  logic                    rsp_clear;
  logic                    dat_clear;

  logic                    forward_done;
  logic [INDEX_W-1:0]      forward_index;

  logic [INDEX_W-1:0]      port_index;
  logic [511:0]            port_data;
  logic [511:0]            port_q;
  logic                    port_c2;
  logic                    port_c3;

  // pipeline registers

  logic                    walk_q;
  logic [7:0]              walk_set_q;
  logic                    walk_step;

  logic                    fabric_valid0_q;
  logic                    fabric_valid1_q;
  freq_t                   fabric_head_q;
  freq_t                   fabric_next_q;

  logic                    c2_valid_q;
  logic [2:0]              c2_kind_q;
  logic [3:0]              c2_op_q;
  logic [7:0]              c2_txnid_q;
  logic [4:0]              c2_fabric_id_q;
  logic [INDEX_W-1:0]      c2_entry_q;
  logic [37:0]             c2_addr_q;
  logic [D-1:0]            c2_store_match_q;
  logic [D-1:0]            c2_write_back_match_q;
  logic                    c2_evict_match_q;

  logic                    c3_valid_q;
  logic [2:0]              c3_kind_q;
  logic [3:0]              c3_op_q;
  logic [7:0]              c3_txnid_q;
  logic [4:0]              c3_fabric_id_q;
  logic [INDEX_W-1:0]      c3_entry_q;
  logic [37:0]             c3_addr_q;
  logic                    c3_killed_q;
  logic [D-1:0]            c3_store_match_q;
  logic [D-1:0]            c3_write_back_match_q;
  logic                    c3_evict_match_q;
  logic [1:0][33:0]        c3_cache_tag_q;
  logic [3:0][33:0]        c3_filter_tag_q;
  logic [1:0]              c3_cache_hit_q;
  logic [3:0]              c3_filter_hit_q;
  logic                    c3_victim_way_q;
  logic                    c3_victim_ok_q;
  logic                    c3_filter_ok_q;
  logic                    c3_port_q;
  logic [INDEX_W-1:0]      c3_port_index_q;
  logic [1:0]              c3_filter_way_q;
  logic                    c3_data_need_q;

  logic                    c4_tag_write_q;
  logic [5:0]              c4_tag_we_q;
  logic [5:0][33:0]        c4_tag_wdata_q;
  logic [7:0]              c4_set_q;
  logic                    c4_read_way_q;
  logic                    c4_from_port_q;
  logic                    c4_load_entry_q;
  logic [INDEX_W-1:0]      c4_load_index_q;
  logic                    c4_load_buffer_q;
  logic                    c4_buffer_index_q;

  // tag walk after reset

  assign walk_step = walk_q && en_engine_q && en_sf_q && en_lc_q;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      walk_q <= 1'b1;
      walk_set_q <= '0;
    end else if (walk_step) begin
      walk_set_q <= walk_set_q + 8'd1;
      if (walk_set_q == 8'hff) begin
        walk_q <= 1'b0;
      end
    end
  end

  assign init_done = !walk_q;

  // fabric request queue, two deep so that ready comes from a register

  logic fabric_issue;
  logic fabric_push;

  assign freq_ready = en_engine_q && init_done && !fabric_valid1_q && !fab_orphan;
  assign fabric_push = freq_valid && freq_ready;

  always_ff @(posedge clk_engine) begin
    if (rst || fab_orphan) begin
      fabric_valid0_q <= 1'b0;
      fabric_valid1_q <= 1'b0;
    end else begin
      if (fabric_issue) begin
        fabric_valid0_q <= fabric_valid1_q || fabric_push;
        fabric_valid1_q <= fabric_valid1_q && fabric_push;
      end else if (fabric_push) begin
        fabric_valid0_q <= 1'b1;
        fabric_valid1_q <= fabric_valid0_q;
      end
    end
  end

  // freq is the slot at the bridge's read pointer, which the fabric side may be writing until
  // freq_valid rises, so it is loaded only on a push
  always_ff @(posedge clk_engine) begin
    if (fabric_issue) begin
      if (fabric_valid1_q) begin
        fabric_head_q <= fabric_next_q;
      end else if (fabric_push) begin
        fabric_head_q <= freq;
      end
    end else if (fabric_push) begin
      if (fabric_valid0_q) begin
        fabric_next_q <= freq;
      end else begin
        fabric_head_q <= freq;
      end
    end
  end

  // C1: arbitration, tracker compare, tag read

  logic [D-1:0][7:0]  entry_set;
  logic [D-1:0]       snoop_line_hit;
  logic [D-1:0]       fabric_line_hit;
  logic [D-1:0]       fabric_set_hit;
  logic [D-1:0]       lookup_request;
  logic               lookup_any;
  logic [INDEX_W-1:0] lookup_next;
  logic [INDEX_W-1:0] lookup_index_q;
  logic               lookup_valid_q;
  logic [37:0]        lookup_addr_q;
  logic [1:0]         held_cache;
  logic [3:0]         held_filter;
  logic [2:0]         held_filter_count;
  logic               snoop_busy;
  logic               lookup_busy;
  logic               fabric_busy;
  logic               snoop_go;
  logic               spaced;
  logic               lookup_go;
  logic               fabric_go;
  logic               issue;
  logic               slot_free;
  logic [1:0]         inflight;
  logic [1:0]         inflight_fabric;
  logic [1:0]         inflight_snoop;
  logic [5:0]         free_entries;
  logic [5:0]         fabric_entries;
  logic [5:0]         free_entries_q;
  logic [5:0]         fabric_entries_q;
  logic               c4_fabric_q;
  logic [1:0]         c4_alloc_q;
  logic [5:0]         inflight_alloc;
  logic               c2_allocates;
  logic               c3_allocates;
  logic               room_replay;
  logic [5:0]         fabric_limit;
  logic [3:0]         stream_count_q;
  logic [2:0]         reply_count_q;
  logic [1:0]         buffer_busy_q;
  logic               c2_write_back_any;
  logic [2:0]         issue_kind;
  logic [37:0]        issue_addr;
  logic               room_stream;
  logic               room_reply;
  logic               room_entries;
  logic               room_limit;

  for (genvar e = 0; e < D; e++) begin : g_entry_set
    assign entry_set[e] = entry_addr[e][7:0];
  end

  always_comb begin
    logic [37:0] line;
    held_cache = '0;
    held_filter = '0;
    for (int e = 0; e < D; e++) begin
      line = entry_addr[e];
      snoop_line_hit[e] = entry_valid[e] && line == snp.addr;
      fabric_line_hit[e] = entry_owning[e] && line == fabric_head_q.addr;
      fabric_set_hit[e] = entry_valid[e] && entry_set[e] == fabric_head_q.addr[7:0];
      if (fabric_set_hit[e] && entry_held_cache[e]) begin
        held_cache[entry_cache_way[e]] = 1'b1;
      end
      if (fabric_set_hit[e] && entry_held_filter[e]) begin
        held_filter[entry_filter_way[e]] = 1'b1;
      end
    end
  end

  // The tracker entry looked up next is chosen a cycle ahead, round robin, and its address is
  // registered, so C1 compares one set.
  always_comb begin
    logic [D-1:0] after;
    logic         found;
    lookup_request = entry_install | entry_commit | (entry_replay & {D{free_entries_q >= 6'd3}});
    for (int e = 0; e < D; e++) begin
      after[e] = lookup_request[e] && INDEX_W'(e) > lookup_index_q;
    end
    lookup_any = |lookup_request;
    found = 1'b0;
    lookup_next = '0;
    for (int e = D - 1; e >= 0; e--) begin
      if (after[e]) begin
        found = 1'b1;
        lookup_next = INDEX_W'(e);
      end
    end
    if (!found) begin
      for (int e = D - 1; e >= 0; e--) begin
        if (lookup_request[e]) begin
          lookup_next = INDEX_W'(e);
        end
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
      lookup_index_q <= '0;
    end else begin
      lookup_valid_q <= lookup_any;
      lookup_index_q <= lookup_next;
    end
  end

  always_ff @(posedge clk_engine) begin
    lookup_addr_q <= entry_addr[lookup_next];
  end

  // Entry counts are registered. They are a cycle old, so the entries taken at the end of the
  // last cycle are counted separately.
  always_comb begin
    free_entries = 6'(D);
    fabric_entries = '0;
    for (int e = 0; e < D; e++) begin
      free_entries = free_entries - 6'(entry_valid[e]);
      fabric_entries = fabric_entries + 6'(entry_fabric[e]);
    end
  end

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      free_entries_q <= 6'(D);
      fabric_entries_q <= '0;
      c4_fabric_q <= 1'b0;
      c4_alloc_q <= '0;
    end else begin
      free_entries_q <= free_entries;
      fabric_entries_q <= fabric_entries;
      c4_fabric_q <= c3_valid_q && c3_kind_q == LOOKUP_FABRIC;
      c4_alloc_q <= 2'(alloc_valid[0]) + 2'(alloc_valid[1]) + 2'(alloc_valid[2]);
    end
  end

  assign held_filter_count = 3'(held_filter[0]) + 3'(held_filter[1]) + 3'(held_filter[2])
                             + 3'(held_filter[3]);
  assign inflight = 2'(c2_valid_q) + 2'(c3_valid_q);
  assign inflight_fabric = 2'(c2_valid_q && c2_kind_q == LOOKUP_FABRIC)
                           + 2'(c3_valid_q && c3_kind_q == LOOKUP_FABRIC) + 2'(c4_fabric_q);
  assign inflight_snoop = 2'(c2_valid_q && c2_kind_q == LOOKUP_SNOOP)
                          + 2'(c3_valid_q && c3_kind_q == LOOKUP_SNOOP);
  assign fabric_limit = (cfg.tracker_limit == 5'd0 || 6'(cfg.tracker_limit) > 6'(D))
                        ? 6'(D) : 6'(cfg.tracker_limit);
  assign c2_write_back_any = c2_valid_q && c2_kind_q == LOOKUP_SNOOP && (|c2_write_back_match_q);

  // Each lookup may add one word toward the fabric at C3 and a snoop one response, so room is
  // counted for the lookups already in C2 and C3. A snoop's invalidation has a queue of its own,
  // as deep as the response queue.
  assign room_stream = 5'(stream_count_q) + 5'(inflight) < 5'(STREAM_DEPTH);
  assign room_reply = (4'(reply_count_q) + 4'(inflight_snoop) < 4'(REPLY_DEPTH))
                      && (3'(buffer_busy_q[0]) + 3'(buffer_busy_q[1]) + 3'(c3_data_need_q)
                          + 3'(c2_valid_q && c2_kind_q == LOOKUP_SNOOP) < 3'd2);
  // A fabric lookup in C2 or C3 may take three entries. A new one needs one free entry, and one
  // looked up again from its parked entry needs two for its victims.
  assign c2_allocates = c2_valid_q && (c2_kind_q == LOOKUP_FABRIC || c2_kind_q == LOOKUP_REPLAY);
  assign c3_allocates = c3_valid_q && (c3_kind_q == LOOKUP_FABRIC || c3_kind_q == LOOKUP_REPLAY);
  assign inflight_alloc = 6'd3 * (6'(c2_allocates) + 6'(c3_allocates)) + 6'(c4_alloc_q);
  assign room_entries = free_entries_q >= 6'd1 + inflight_alloc;
  assign room_replay = free_entries_q >= 6'd2 + inflight_alloc;
  assign room_limit = fabric_entries_q + 6'(inflight_fabric) < fabric_limit;

  assign slot_free = en_engine_q && en_sf_q && en_lc_q && init_done && !c4_tag_write_q;

  // set interlock: a lookup waits while an older one of its set is in C2 or C3
  assign snoop_busy = (c2_valid_q && c2_addr_q[7:0] == snp.addr[7:0])
                      || (c3_valid_q && c3_addr_q[7:0] == snp.addr[7:0]);
  assign lookup_busy = (c2_valid_q && c2_addr_q[7:0] == lookup_addr_q[7:0])
                       || (c3_valid_q && c3_addr_q[7:0] == lookup_addr_q[7:0]);
  assign fabric_busy = (c2_valid_q && c2_addr_q[7:0] == fabric_head_q.addr[7:0])
                       || (c3_valid_q && c3_addr_q[7:0] == fabric_head_q.addr[7:0]);

  assign snoop_go = slot_free && snp_valid && !snoop_busy && room_reply;
  // Lookups other than snoops write tags, so two of them never issue in consecutive cycles and a
  // snoop waits at most one cycle for their tag writes.
  assign spaced = !(c2_valid_q && c2_kind_q != LOOKUP_SNOOP);

  assign lookup_go = slot_free && !snoop_go && spaced && lookup_valid_q
                     && (entry_install[lookup_index_q] || entry_commit[lookup_index_q]
                         || (entry_replay[lookup_index_q] && room_replay))
                     && !lookup_busy && room_stream && !c2_write_back_any;
  assign fabric_go = slot_free && !snoop_go && !lookup_go && spaced && fabric_valid0_q && !(|entry_parked)
                     && !fabric_busy && !(|fabric_line_hit)
                     && held_cache != 2'b11 && held_filter_count < 3'd2
                     && room_entries && room_limit && room_stream && !fab_orphan;
  assign issue = snoop_go || lookup_go || fabric_go;
  assign fabric_issue = fabric_go;
  assign snp_ready = snoop_go;

  always_comb begin
    if (snoop_go) begin
      issue_kind = LOOKUP_SNOOP;
      issue_addr = snp.addr;
    end else if (lookup_go) begin
      issue_kind = entry_install[lookup_index_q] ? LOOKUP_INSTALL
                 : entry_commit[lookup_index_q] ? LOOKUP_COMMIT : LOOKUP_REPLAY;
      issue_addr = lookup_addr_q;
    end else begin
      issue_kind = LOOKUP_FABRIC;
      issue_addr = fabric_head_q.addr;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      c2_valid_q <= 1'b0;
    end else begin
      c2_valid_q <= issue;
    end
  end

  // stage registers load every cycle; the valid bit qualifies them
  always_ff @(posedge clk_engine) begin
    c2_kind_q <= issue_kind;
    c2_addr_q <= issue_addr;
    c2_op_q <= snoop_go ? snp.opcode
             : lookup_go ? {2'b00, entry_fabric_op[lookup_index_q]} : {2'b00, fabric_head_q.opcode};
    c2_txnid_q <= snp.txnid;
    c2_fabric_id_q <= lookup_go ? entry_fabric_id[lookup_index_q] : fabric_head_q.id;
    c2_entry_q <= lookup_index_q;
    c2_store_match_q <= snoop_line_hit & entry_store;
    c2_write_back_match_q <= snoop_line_hit & entry_write_back;
    c2_evict_match_q <= |(snoop_line_hit & entry_evict_pending);
  end

  // tag macros: cache ways 0 and 1, filter ways at 2 to 5

  logic [5:0]        tag_enable;
  logic [5:0]        tag_write;
  logic [7:0]        tag_addr;
  logic [5:0][33:0]  tag_wdata;
  logic [5:0][33:0]  tag_rdata;
  logic [1:0]        cache_hit;
  logic [3:0]        filter_hit;
  logic              lru_way;
  logic [1:0]        pointer;

  logic [1:0]        data_enable;
  logic              data_write;
  logic [511:0]      data_rdata;
  logic              lru_write;
  logic              lru_value;
  logic              pointer_write;
  logic [1:0]        pointer_value;

  always_comb begin
    if (walk_q) begin
      tag_enable = {6{walk_step}};
      tag_write = {6{walk_step}};
      tag_addr = walk_set_q;
      tag_wdata = '0;
    end else if (c4_tag_write_q) begin
      tag_enable = c4_tag_we_q;
      tag_write = c4_tag_we_q;
      tag_addr = c4_set_q;
      tag_wdata = c4_tag_wdata_q;
    end else begin
      tag_enable = {6{issue}};
      tag_write = '0;
      tag_addr = issue_addr[7:0];
      tag_wdata = c4_tag_wdata_q;
    end
  end

  ccp_snoop_filter u_snoop_filter (
    .clk                (clk_sf),
    .tag_enable         (tag_enable[5:2]),
    .tag_write          (tag_write[5:2]),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata[5:2]),
    .tag_rdata          (tag_rdata[5:2]),
    .compare_tag        (c2_addr_q[37:8]),
    .hit                (filter_hit),
    .pointer_read_set   (c2_addr_q[7:0]),
    .pointer            (pointer),
    .pointer_write      (walk_step || pointer_write),
    .pointer_write_set  (walk_q ? walk_set_q : c3_addr_q[7:0]),
    .pointer_write_value(walk_q ? 2'd0 : pointer_value)
  );

  ccp_line_cache u_line_cache (
    .clk            (clk_lc),
    .tag_enable     (tag_enable[1:0]),
    .tag_write      (tag_write[1:0]),
    .tag_addr       (tag_addr),
    .tag_wdata      (tag_wdata[1:0]),
    .tag_rdata      (tag_rdata[1:0]),
    .compare_tag    (c2_addr_q[37:8]),
    .hit            (cache_hit),
    .data_enable    (data_enable),
    .data_write     (data_write),
    .data_addr      (c3_addr_q[7:0]),
    .data_wdata     (port_q),
    .data_read_way  (c4_read_way_q),
    .data_rdata     (data_rdata),
    .lru_read_set   (c2_addr_q[7:0]),
    .lru_way        (lru_way),
    .lru_write      (walk_step || lru_write),
    .lru_write_set  (walk_q ? walk_set_q : c3_addr_q[7:0]),
    .lru_write_value(walk_q ? 1'b0 : lru_value)
  );

  // C2: way compare

  logic c2_snoop;
  logic [3:0] c2_copy_bits;
  logic c2_fabric_copy;
  logic c2_cache_modified;
  logic c2_write_back_dirty;
  logic c2_invalidate_copy;

  assign c2_copy_bits = {tag_rdata[5][FILTER_COPY], tag_rdata[4][FILTER_COPY], tag_rdata[3][FILTER_COPY],
                         tag_rdata[2][FILTER_COPY]};
  assign c2_fabric_copy = |(filter_hit & c2_copy_bits);

  always_comb begin
    c2_cache_modified = (cache_hit[0] && tag_rdata[0][33:32] == MESI_M)
                        || (cache_hit[1] && tag_rdata[1][33:32] == MESI_M);
    c2_write_back_dirty = 1'b0;
    for (int e = 0; e < D; e++) begin
      c2_write_back_dirty = c2_write_back_dirty
                            || (c2_write_back_match_q[e] && entry_write_back_state[e] == ST_UD);
    end
  end

  assign c2_snoop = c2_valid_q && c2_kind_q == LOOKUP_SNOOP;
  assign c2_invalidate_copy = c2_snoop && ((c2_op_q != SNP_SHARED && c2_fabric_copy) || c2_evict_match_q);

  logic [INDEX_W-1:0] c2_write_back_index;

  always_comb begin
    c2_write_back_index = '0;
    for (int e = 0; e < D; e++) begin
      if (c2_write_back_match_q[e]) begin
        c2_write_back_index = INDEX_W'(e);
      end
    end
  end

  // replacement choice, made in C2 from the words just read and the ways that entries hold
  logic [1:0] c2_held_cache;
  logic [3:0] c2_held_filter;
  logic       c2_victim_ok;
  logic       c2_filter_ok;
  logic       c2_victim_way;
  logic [1:0] c2_filter_way;
  logic [3:0] c2_filter_free;
  logic [3:0] c2_filter_candidate;
  logic [3:0] c2_rotated;

  always_comb begin
    c2_held_cache = '0;
    c2_held_filter = '0;
    for (int e = 0; e < D; e++) begin
      if (entry_set[e] == c2_addr_q[7:0] && entry_held_cache[e]) begin
        c2_held_cache[entry_cache_way[e]] = 1'b1;
      end
      if (entry_set[e] == c2_addr_q[7:0] && entry_held_filter[e]) begin
        c2_held_filter[entry_filter_way[e]] = 1'b1;
      end
    end
  end

  // cache: an invalid free way, else the LRU way unless it is held
  always_comb begin
    logic [1:0] empty;
    empty[0] = tag_rdata[0][33:32] == MESI_I && !c2_held_cache[0];
    empty[1] = tag_rdata[1][33:32] == MESI_I && !c2_held_cache[1];
    if (empty[0]) begin
      c2_victim_way = 1'b0;
    end else if (empty[1]) begin
      c2_victim_way = 1'b1;
    end else if (!c2_held_cache[lru_way]) begin
      c2_victim_way = lru_way;
    end else begin
      c2_victim_way = !lru_way;
    end
  end

  // filter: the line's target entry, else an invalid free way, else round robin over uncached
  // free ways
  always_comb begin
    c2_filter_free = ~{tag_rdata[5][FILTER_VALID], tag_rdata[4][FILTER_VALID], tag_rdata[3][FILTER_VALID],
                       tag_rdata[2][FILTER_VALID]} & ~c2_held_filter;
    c2_filter_candidate = ~{tag_rdata[5][FILTER_CACHED], tag_rdata[4][FILTER_CACHED],
                            tag_rdata[3][FILTER_CACHED], tag_rdata[2][FILTER_CACHED]} & ~c2_held_filter;
    c2_rotated = 4'((8'({c2_filter_candidate, c2_filter_candidate}) >> pointer));
    c2_victim_ok = c2_held_cache != 2'b11;
    c2_filter_ok = (|filter_hit) || (|c2_filter_free) || (|c2_filter_candidate);
    if (|filter_hit) begin
      c2_filter_way = lowest4(filter_hit);
    end else if (|c2_filter_free) begin
      c2_filter_way = lowest4(c2_filter_free);
    end else begin
      c2_filter_way = lowest4(c2_rotated) + pointer;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      c3_valid_q <= 1'b0;
      c3_data_need_q <= 1'b0;
    end else begin
      c3_valid_q <= c2_valid_q;
      c3_data_need_q <= c2_snoop && c2_op_q != SNP_MAKE_INVALID
                        && (c2_cache_modified || (cache_hit == 2'b00 && c2_write_back_dirty));
    end
  end

  always_ff @(posedge clk_engine) begin
    c3_kind_q <= c2_kind_q;
    c3_op_q <= c2_op_q;
    c3_txnid_q <= c2_txnid_q;
    c3_fabric_id_q <= c2_fabric_id_q;
    c3_entry_q <= c2_entry_q;
    c3_addr_q <= c2_addr_q;
    c3_killed_q <= fab_orphan;
    c3_store_match_q <= c2_store_match_q;
    c3_write_back_match_q <= c2_write_back_match_q;
    c3_evict_match_q <= c2_evict_match_q;
    c3_cache_tag_q <= tag_rdata[1:0];
    c3_filter_tag_q <= tag_rdata[5:2];
    c3_cache_hit_q <= cache_hit;
    c3_filter_hit_q <= filter_hit;
    c3_port_q <= c2_valid_q && c2_kind_q == LOOKUP_SNOOP && (|c2_write_back_match_q);
    c3_port_index_q <= c2_write_back_index;
    c3_victim_way_q <= c2_victim_way;
    c3_victim_ok_q <= c2_victim_ok;
    c3_filter_ok_q <= c2_filter_ok;
    c3_filter_way_q <= c2_filter_way;
  end

  // C3: decision

  // Free entries for a fabric lookup are chosen in C2. The three that the fabric lookup in C3
  // may take are left out, so the choice needs no result of the C3 decision.
  logic [2:0][INDEX_W-1:0] free_index;
  logic [2:0]              free_valid;
  logic [2:0][INDEX_W-1:0] c3_free_index_q;
  logic [2:0]              c3_free_valid_q;

  always_comb begin
    logic [D-1:0] taken;
    taken = entry_valid;
    if (c3_allocates) begin
      for (int slot = 0; slot < 3; slot++) begin
        taken[c3_free_index_q[slot]] = 1'b1;
      end
    end
    for (int slot = 0; slot < 3; slot++) begin
      free_index[slot] = '0;
      free_valid[slot] = 1'b0;
      for (int e = D - 1; e >= 0; e--) begin
        if (!taken[e]) begin
          free_index[slot] = INDEX_W'(e);
          free_valid[slot] = 1'b1;
        end
      end
      taken[free_index[slot]] = 1'b1;
    end
  end

  always_ff @(posedge clk_engine) begin
    c3_free_index_q <= free_index;
    c3_free_valid_q <= free_valid;
  end

  // decision outputs
  logic [5:0]         next_tag_we;
  logic [5:0][33:0]   next_tag_wdata;
  logic               data_read;
  logic               data_way;
  logic               next_from_port;
  logic               next_load_entry;
  logic [INDEX_W-1:0] next_load_index;
  logic               next_load_buffer;
  logic               buffer_alloc;
  logic               buffer_free_index;
  logic               reply_push;
  logic               reply_push_data;
  logic               reply_push_dirty;
  logic [1:0]         reply_push_state;
  logic               reply_push_wait;
  logic               stream_push;
  logic [1:0]         stream_push_kind;
  logic               stream_push_gating;
  logic               stream_push_release;
  logic [INDEX_W-1:0] stream_push_entry;
  logic [37:0]        stream_push_addr;
  logic [4:0]         stream_push_fabric_id;

  // C3 view of the lookup
  logic               c3_snoop;
  logic               c3_fabric;
  logic               c3_first;
  logic               c3_replay;
  logic [INDEX_W-1:0] primary_index;
  logic [INDEX_W-1:0] victim_index;
  logic [INDEX_W-1:0] filter_victim_index;
  logic               victim_entry_free;
  logic               filter_victim_entry_free;
  logic               victim_needs_entry;
  logic               miss_ok;
  logic               c3_install;
  logic               c3_commit;
  logic               c3_kill;
  logic               cached;
  logic               hit_way;
  logic [1:0]         hit_mesi;
  logic [1:0]         hit_filter_way;
  logic               filtered;
  logic               fabric_copy;
  logic               write_back_any;
  logic [INDEX_W-1:0] write_back_index;
  logic [1:0]         write_back_state;
  logic               store_any;
  logic [INDEX_W-1:0] store_index;
  logic [33:0]        hit_cache_word;
  logic [3:0]         filter_copy_bits;
  logic [29:0]        lookup_tag;
  logic [7:0]         lookup_set;

  // replacement choice
  logic               victim_way;
  logic [1:0]         filter_way;
  logic [33:0]        victim_word;
  logic               victim_valid;
  logic [1:0]         victim_filter_way;
  logic               victim_copy;
  logic [33:0]        filter_victim_word;
  logic               filter_victim_valid;

  // entry looked up by an install or commit
  logic [INDEX_W-1:0] target;
  logic               target_way;
  logic [1:0]         target_filter_way;
  logic               target_orphan;
  logic               target_store;
  logic [1:0]         target_fill_mesi;
  logic               target_copy_old;
  logic               target_store_bytes;
  logic               target_merge;

  assign lookup_tag = c3_addr_q[37:8];
  assign lookup_set = c3_addr_q[7:0];
  assign c3_snoop = c3_valid_q && c3_kind_q == LOOKUP_SNOOP;
  assign c3_kill = c3_killed_q || fab_orphan;
  assign c3_first = c3_valid_q && c3_kind_q == LOOKUP_FABRIC && !c3_kill;
  assign c3_replay = c3_valid_q && c3_kind_q == LOOKUP_REPLAY;
  assign c3_fabric = c3_first || (c3_replay && !target_orphan);
  assign c3_install = c3_valid_q && c3_kind_q == LOOKUP_INSTALL;
  assign c3_commit = c3_valid_q && c3_kind_q == LOOKUP_COMMIT;

  for (genvar way = 0; way < 4; way++) begin : g_filter_bits
    assign filter_copy_bits[way] = c3_filter_tag_q[way][FILTER_COPY];
  end

  assign cached = |c3_cache_hit_q;
  assign hit_way = c3_cache_hit_q[1];
  assign hit_cache_word = c3_cache_tag_q[hit_way];
  assign hit_mesi = hit_cache_word[33:32];
  assign filtered = |c3_filter_hit_q;
  assign hit_filter_way = lowest4(c3_filter_hit_q);
  assign fabric_copy = filtered && filter_copy_bits[hit_filter_way];
  assign buffer_free_index = buffer_busy_q[0];

  always_comb begin
    write_back_any = 1'b0;
    write_back_index = '0;
    store_any = 1'b0;
    store_index = '0;
    for (int e = 0; e < D; e++) begin
      if (c3_write_back_match_q[e]) begin
        write_back_any = 1'b1;
        write_back_index = INDEX_W'(e);
      end
      if (c3_store_match_q[e]) begin
        store_any = 1'b1;
        store_index = INDEX_W'(e);
      end
    end
  end

  assign write_back_state = entry_write_back_state[write_back_index];

  assign victim_way = c3_victim_way_q;
  assign filter_way = c3_filter_way_q;
  assign victim_word = c3_cache_tag_q[victim_way];
  assign victim_valid = victim_word[33:32] != MESI_I;
  assign victim_filter_way = victim_word[31:30];
  assign victim_copy = filter_copy_bits[victim_filter_way];

  // A new fabric lookup takes its first free entry and the next two for victims. One looked up
  // again from its parked entry keeps that entry.
  assign primary_index = c3_first ? c3_free_index_q[0] : target;
  assign victim_index = c3_first ? c3_free_index_q[1] : c3_free_index_q[0];
  assign filter_victim_index = c3_first ? c3_free_index_q[2] : c3_free_index_q[1];
  assign victim_entry_free = c3_first ? c3_free_valid_q[1] : c3_free_valid_q[0];
  assign filter_victim_entry_free = c3_first ? c3_free_valid_q[2] : c3_free_valid_q[1];
  assign victim_needs_entry = victim_valid && (victim_word[33:32] == MESI_M || !victim_copy);
  assign miss_ok = c3_victim_ok_q && c3_filter_ok_q && (!victim_needs_entry || victim_entry_free)
                   && (!filter_victim_valid || filter_victim_entry_free);

  assign filter_victim_word = c3_filter_tag_q[filter_way];
  assign filter_victim_valid = !filtered && filter_victim_word[FILTER_VALID];

  assign target = c3_entry_q;
  assign stream_push_fabric_id = (c3_install || c3_commit) ? entry_fabric_id[target] : c3_fabric_id_q;
  assign target_way = entry_cache_way[target];
  assign target_filter_way = entry_filter_way[target];
  assign target_orphan = entry_orphan[target] || (fab_orphan && entry_fabric[target]);
  assign target_store = entry_kind[target] == ENTRY_STORE;
  assign target_copy_old = c3_filter_hit_q[target_filter_way] && filter_copy_bits[target_filter_way];
  assign target_store_bytes = target_store && entry_data_full[target];
  assign target_merge = target_store_bytes && entry_fill_state[target] != ST_SC;

  always_comb begin
    case (entry_fill_state[target])
      ST_UD:   target_fill_mesi = MESI_M;
      ST_UC:   target_fill_mesi = MESI_E;
      default: target_fill_mesi = MESI_S;
    endcase
  end

  always_comb begin
    logic is_read;
    logic invalidating;
    logic dirty;
    logic clean;
    logic copy_new;

    next_tag_we = '0;
    next_tag_wdata = '0;
    data_read = 1'b0;
    data_write = 1'b0;
    data_way = hit_way;
    next_from_port = 1'b0;
    next_load_entry = 1'b0;
    next_load_index = primary_index;
    next_load_buffer = 1'b0;
    buffer_alloc = 1'b0;
    reply_push = 1'b0;
    reply_push_data = 1'b0;
    reply_push_dirty = 1'b0;
    reply_push_state = ST_I;
    reply_push_wait = 1'b0;
    stream_push = 1'b0;
    stream_push_kind = WORD_INVALIDATE;
    stream_push_gating = 1'b0;
    stream_push_release = 1'b0;
    stream_push_entry = target;
    stream_push_addr = c3_addr_q;
    lru_write = 1'b0;
    lru_value = 1'b0;
    pointer_write = 1'b0;
    pointer_value = 2'd0;

    alloc_valid = '0;
    alloc_index[0] = primary_index;
    alloc_index[1] = victim_index;
    alloc_index[2] = filter_victim_index;
    alloc_owed = 1'b0;
    alloc_kind = '0;
    alloc_addr = {3{c3_addr_q}};
    alloc_fabric_op = {3{c3_op_q[1:0]}};
    alloc_fabric_id = {3{c3_fabric_id_q}};
    alloc_cache_way = '0;
    alloc_filter_way = '0;
    alloc_hold_cache = '0;
    alloc_hold_filter = '0;
    alloc_request = '0;
    alloc_owned = '0;
    alloc_accept = '0;
    alloc_forward = '0;

    update_valid = 1'b0;
    update_forward = 1'b0;
    update_done = 1'b0;
    update_accept = 1'b0;
    update_owned = 1'b0;
    update_request = 4'd0;

    mark_store_valid = 1'b0;
    mark_store_index = store_index;
    mark_store_lost = 1'b0;
    mark_write_back_valid = 1'b0;
    mark_write_back_index = write_back_index;
    mark_write_back_state = ST_I;

    dirty = 1'b0;
    clean = 1'b0;
    is_read = !c3_op_q[1];
    invalidating = c3_op_q != SNP_SHARED;
    copy_new = 1'b0;

    // snoop: answered from the cache, or from a write-back still waiting for CompDBIDResp
    if (c3_snoop) begin
      dirty = cached ? hit_mesi == MESI_M : (write_back_any && write_back_state == ST_UD);
      clean = cached ? hit_mesi != MESI_M : (write_back_any && write_back_state == ST_SC);

      reply_push = 1'b1;
      reply_push_data = dirty && c3_op_q != SNP_MAKE_INVALID;
      reply_push_dirty = reply_push_data;
      if (invalidating) begin
        reply_push_state = ST_I;
      end else if (dirty || clean || fabric_copy) begin
        reply_push_state = ST_SC;
      end else begin
        reply_push_state = ST_I;
      end

      if (reply_push_data) begin
        buffer_alloc = 1'b1;
        next_load_buffer = 1'b1;
        if (cached) begin
          data_read = 1'b1;
          data_way = hit_way;
        end else begin
          next_from_port = 1'b1;
        end
      end

      if (cached) begin
        if (invalidating) begin
          next_tag_we[3'(hit_way)] = 1'b1;
          next_tag_wdata[3'(hit_way)] = '0;
        end else if (hit_mesi == MESI_M || hit_mesi == MESI_E) begin
          next_tag_we[3'(hit_way)] = 1'b1;
          next_tag_wdata[3'(hit_way)] = {MESI_S, hit_cache_word[31:0]};
        end
        if (store_any) begin
          mark_store_valid = 1'b1;
          mark_store_lost = invalidating;
        end
      end else if (write_back_any && write_back_state != ST_I) begin
        mark_write_back_valid = 1'b1;
        mark_write_back_state = invalidating ? ST_I : ST_SC;
      end

      if (invalidating && filtered) begin
        next_tag_we[2 + hit_filter_way] = 1'b1;
        next_tag_wdata[2 + hit_filter_way] = '0;
      end

      // A filter victim's invalidation may still wait in the stream, so the snoop pushes
      // another one and its response waits for it.
      if ((invalidating && fabric_copy) || c3_evict_match_q) begin
        stream_push = 1'b1;
        stream_push_kind = WORD_INVALIDATE;
        stream_push_gating = 1'b1;
        reply_push_wait = 1'b1;
      end
    end

    // fabric request; store data is owed in the order of the first lookups
    if (c3_fabric) begin
      alloc_valid[0] = 1'b1;
      alloc_owed = c3_first && !is_read;
      if (cached) begin
        lru_write = 1'b1;
        lru_value = !hit_way;
        if (is_read) begin
          alloc_kind[0] = ENTRY_FORWARD;
          alloc_forward[0] = 1'b1;
          data_read = 1'b1;
          data_way = hit_way;
          next_load_entry = 1'b1;
          stream_push = 1'b1;
          stream_push_kind = WORD_DATA;
          stream_push_entry = primary_index;
          if (c3_op_q[1:0] == FOP_READ_SHARED && !fabric_copy) begin
            next_tag_we[2 + hit_cache_word[31:30]] = 1'b1;
            next_tag_wdata[2 + hit_cache_word[31:30]] = c3_filter_tag_q[hit_cache_word[31:30]]
                                                        | (34'd1 << FILTER_COPY);
          end
        end else begin
          alloc_kind[0] = ENTRY_STORE;
          alloc_cache_way[0] = hit_way;
          alloc_filter_way[0] = hit_cache_word[31:30];
          alloc_hold_cache[0] = 1'b1;
          alloc_hold_filter[0] = 1'b1;
          alloc_owned[0] = hit_mesi == MESI_M || hit_mesi == MESI_E;
          alloc_request[0] = hit_mesi == MESI_S ? REQ_CLEAN_UNIQUE : 4'd0;
          alloc_accept[0] = 1'b1;
          // the data macros have no byte mask, so a partial store reads the old line first
          if (c3_op_q[1:0] == FOP_WRITE_PARTIAL) begin
            data_read = 1'b1;
            data_way = hit_way;
            next_load_entry = 1'b1;
          end
        end
      end else if (!miss_ok) begin
        // no free way or no entry for a victim: the request waits in its own entry
        if (c3_first) begin
          alloc_kind[0] = ENTRY_PARKED;
        end else begin
          alloc_valid[0] = 1'b0;
          update_valid = 1'b1;
        end
      end else begin
        alloc_kind[0] = is_read ? ENTRY_FILL : ENTRY_STORE;
        alloc_cache_way[0] = victim_way;
        alloc_filter_way[0] = filter_way;
        alloc_hold_cache[0] = 1'b1;
        alloc_hold_filter[0] = 1'b1;
        alloc_request[0] = is_read ? REQ_READ_SHARED : REQ_READ_UNIQUE;

        // cache victim
        if (victim_valid) begin
          next_tag_we[3'(victim_way)] = 1'b1;
          next_tag_wdata[3'(victim_way)] = '0;
          next_tag_we[2 + victim_filter_way] = 1'b1;
          if (victim_copy) begin
            next_tag_wdata[2 + victim_filter_way] = c3_filter_tag_q[victim_filter_way]
                                                    & ~(34'd1 << FILTER_CACHED);
          end else begin
            next_tag_wdata[2 + victim_filter_way] = '0;
          end
          alloc_addr[1] = {victim_word[29:0], lookup_set};
          alloc_filter_way[1] = victim_filter_way;
          if (victim_word[33:32] == MESI_M) begin
            alloc_valid[1] = 1'b1;
            alloc_kind[1] = ENTRY_WRITE_BACK;
            alloc_request[1] = victim_copy ? REQ_WRITE_CLEAN_FULL : REQ_WRITE_BACK_FULL;
            alloc_hold_filter[1] = victim_copy;
            data_read = 1'b1;
            data_way = victim_way;
            next_load_entry = 1'b1;
            next_load_index = victim_index;
          end else if (!victim_copy) begin
            alloc_valid[1] = 1'b1;
            alloc_kind[1] = ENTRY_EVICT;
            alloc_request[1] = REQ_EVICT;
          end
        end

        // filter victim, a fabric copy only
        if (filter_victim_valid) begin
          next_tag_we[2 + filter_way] = 1'b1;
          next_tag_wdata[2 + filter_way] = '0;
          pointer_write = 1'b1;
          pointer_value = filter_way + 2'd1;
          alloc_valid[2] = 1'b1;
          alloc_kind[2] = ENTRY_EVICT;
          alloc_addr[2] = {filter_victim_word[29:0], lookup_set};
          alloc_request[2] = REQ_EVICT;
          alloc_forward[2] = 1'b1;
          stream_push = 1'b1;
          stream_push_kind = WORD_INVALIDATE;
          stream_push_release = 1'b1;
          stream_push_entry = filter_victim_index;
          stream_push_addr = {filter_victim_word[29:0], lookup_set};
        end
      end
    end

    if (c3_replay && target_orphan) begin
      update_valid = 1'b1;
    end

    // install a fill; a store with all its data is merged and becomes M unless granted SC
    if (c3_install) begin
      copy_new = target_copy_old || (entry_kind[target] == ENTRY_FILL
                                  && entry_fabric_op[target] == FOP_READ_SHARED && !target_orphan);
      next_tag_we[3'(target_way)] = 1'b1;
      next_tag_wdata[3'(target_way)] = {target_merge ? MESI_M : target_fill_mesi, target_filter_way, lookup_tag};
      next_tag_we[2 + target_filter_way] = 1'b1;
      next_tag_wdata[2 + target_filter_way] = {1'b0, copy_new, 1'b1, 1'b1, lookup_tag};
      // An SC fill of a store whose bytes are already in its buffer is installed S without
      // writing the data macros, since the buffer no longer holds the fill's bytes under the
      // store's strobes. The store holds the way, and no lookup reads the line before the
      // commit after CleanUnique writes it whole.
      data_write = !target_store_bytes || target_merge;
      data_way = target_way;
      lru_write = 1'b1;
      lru_value = !target_way;
      update_valid = 1'b1;
      if (!target_store) begin
        update_forward = !target_orphan;
        stream_push = !target_orphan;
        stream_push_kind = WORD_DATA;
      end else if (target_merge) begin
        update_done = 1'b1;
        stream_push = !target_orphan;
        stream_push_kind = WORD_DONE;
      end else if (target_orphan && !target_store_bytes) begin
        update_done = 1'b1;
      end else begin
        update_accept = 1'b1;
        update_owned = entry_fill_state[target] != ST_SC;
      end
    end

    // commit a store whose data is complete
    if (c3_commit) begin
      update_valid = 1'b1;
      if (entry_owned[target]) begin
        next_tag_we[3'(target_way)] = 1'b1;
        next_tag_wdata[3'(target_way)] = {MESI_M, target_filter_way, lookup_tag};
        data_write = 1'b1;
        data_way = target_way;
        lru_write = 1'b1;
        lru_value = !target_way;
        update_done = 1'b1;
        stream_push = !target_orphan;
        stream_push_kind = WORD_DONE;
      end else if (c3_cache_hit_q[target_way]) begin
        update_request = REQ_CLEAN_UNIQUE;
      end else begin
        update_request = REQ_READ_UNIQUE;
      end
    end
  end

  assign data_enable[0] = (data_read || data_write) && !data_way;
  assign data_enable[1] = (data_read || data_write) && data_way;

  // C4: tag write, line load

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      c4_tag_write_q <= 1'b0;
      c4_from_port_q <= 1'b0;
      c4_load_entry_q <= 1'b0;
      c4_load_buffer_q <= 1'b0;
    end else begin
      c4_tag_write_q <= |next_tag_we;
      c4_from_port_q <= next_from_port;
      c4_load_entry_q <= next_load_entry;
      c4_load_buffer_q <= next_load_buffer;
    end
  end

  always_ff @(posedge clk_engine) begin
    c4_tag_we_q <= next_tag_we;
    c4_tag_wdata_q <= next_tag_wdata;
    c4_set_q <= lookup_set;
    c4_read_way_q <= data_way;
    c4_load_index_q <= next_load_index;
    c4_buffer_index_q <= buffer_free_index;
  end

  logic [511:0] c4_line;
  assign c4_line = c4_from_port_q ? port_q : data_rdata;

  // snoop line buffers

  logic [1:0]         buffer_loaded_q;
  logic [1:0][511:0]  buffer_line_q;
  logic               buffer_release;
  logic               buffer_release_index;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      buffer_busy_q <= '0;
      buffer_loaded_q <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (buffer_alloc && buffer_free_index == 1'(i)) begin
          buffer_busy_q[i] <= 1'b1;
          buffer_loaded_q[i] <= 1'b0;
        end else if (buffer_release && buffer_release_index == 1'(i)) begin
          buffer_busy_q[i] <= 1'b0;
        end
        if (c4_load_buffer_q && c4_buffer_index_q == 1'(i)) begin
          buffer_loaded_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (c4_load_buffer_q) begin
      buffer_line_q[c4_buffer_index_q] <= c4_line;
    end
  end

  // snoop responses, in lookup order

  logic [REPLY_DEPTH-1:0]       reply_data_q;
  logic [REPLY_DEPTH-1:0]       reply_dirty_q;
  logic [REPLY_DEPTH-1:0][1:0]  reply_state_q;
  logic [REPLY_DEPTH-1:0][7:0]  reply_txnid_q;
  logic [REPLY_DEPTH-1:0]       reply_buffer_q;
  logic [REPLY_DEPTH-1:0]       reply_wait_q;
  logic [1:0]                 reply_head_q;
  logic [1:0]                 reply_tail_q;
  logic                       reply_beat_q;
  logic                       reply_pop;
  logic [3:0]                 credit_q;
  logic                       credit_take;
  logic                       credit_give;

  logic                       reply_any;
  logic                       reply_head_data;
  logic                       reply_head_wait;
  logic                       reply_head_buffer;
  logic [511:0]               reply_head_line;
  logic                       reply_head_clear;
  logic                       reply_ready;
  logic                       reply_data_ready;
  logic                       reply_bypass;

  assign reply_any = reply_count_q != 3'd0;
  assign reply_head_data = reply_data_q[reply_head_q];
  assign reply_head_wait = reply_wait_q[reply_head_q];
  assign reply_head_buffer = reply_buffer_q[reply_head_q];
  assign reply_head_line = buffer_line_q[reply_head_buffer];
  // a reply may leave in the cycle in which its invalidation is taken by the bridge
  assign reply_head_clear = !reply_head_wait || credit_q != 4'd0 || credit_give;
  assign reply_ready = reply_any && !reply_head_data && reply_head_clear;
  // Beat 0 of a line read at C4 leaves straight from the macros when its reply is at the head,
  // which leaves the bound a cycle of margin. The line is still loaded for beat 1.
  assign reply_bypass = c4_load_buffer_q && c4_buffer_index_q == reply_head_buffer && !reply_beat_q;
  assign reply_data_ready = reply_any && reply_head_data
                            && (buffer_loaded_q[reply_head_buffer] || reply_bypass)
                            && (reply_beat_q || reply_head_clear);

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      reply_head_q <= '0;
      reply_tail_q <= '0;
      reply_count_q <= '0;
    end else begin
      if (reply_push) begin
        reply_tail_q <= reply_tail_q + 2'd1;
      end
      if (reply_pop) begin
        reply_head_q <= reply_head_q + 2'd1;
      end
      if (reply_push && !reply_pop) begin
        reply_count_q <= reply_count_q + 3'd1;
      end else if (reply_pop && !reply_push) begin
        reply_count_q <= reply_count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (reply_push) begin
      reply_data_q[reply_tail_q] <= reply_push_data;
      reply_dirty_q[reply_tail_q] <= reply_push_dirty;
      reply_state_q[reply_tail_q] <= reply_push_state;
      reply_txnid_q[reply_tail_q] <= c3_txnid_q;
      reply_buffer_q[reply_tail_q] <= buffer_free_index;
      reply_wait_q[reply_tail_q] <= reply_push_wait;
    end
  end

  // txrsp: snoop responses first, then CompAck

  logic               ack_any;
  logic [INDEX_W-1:0] ack_pick;

  always_comb begin
    ack_any = 1'b0;
    ack_pick = '0;
    for (int e = D - 1; e >= 0; e--) begin
      if (entry_ack[e]) begin
        ack_any = 1'b1;
        ack_pick = INDEX_W'(e);
      end
    end
  end

  assign txrsp_valid = en_engine_q && (reply_ready || (ack_any && rsp_clear));

  always_comb begin
    if (reply_ready) begin
      txrsp.opcode = RSP_SNP_RESP;
      txrsp.txnid = reply_txnid_q[reply_head_q];
      txrsp.dbid = '0;
      txrsp.pass_dirty = 1'b0;
      txrsp.state = reply_state_q[reply_head_q];
    end else begin
      txrsp.opcode = RSP_COMP_ACK;
      txrsp.txnid = entry_dbid[ack_pick];
      txrsp.dbid = '0;
      txrsp.pass_dirty = 1'b0;
      txrsp.state = ST_I;
    end
  end

  assign ack_sent = txrsp_valid && txrsp_ready && !reply_ready;
  assign ack_index = ack_pick;

  // txdat: the two beats of a line go out back to back

  logic               lock_reply_q;
  logic               lock_copy_q;
  logic [D-1:0]       copy_blocked;
  logic               copy_any;
  logic [INDEX_W-1:0] copy_first;
  logic [INDEX_W-1:0] copy_pick;
  logic [INDEX_W-1:0] copy_pick_q;
  logic               copy_turn_q;
  logic               lock_copy_next;
  logic               copy_go;
  logic               copy_port;
  logic               copy_port_q;
  logic               copy_line_held;
  logic               reply_go;
  logic               copy_beat;
  logic [1:0]         copy_state;
  logic               txdat_fire;

  // The line port is read a stage early into port_q: in C2 for an install or commit, whose
  // line is written to the data macros at C3, and in C3 for a snoop of a write-back, whose
  // line is loaded at C4. Beats toward the mesh and the fabric take it when it is free.
  assign port_c2 = c2_valid_q && (c2_kind_q == LOOKUP_INSTALL || c2_kind_q == LOOKUP_COMMIT);
  assign port_c3 = c3_port_q;

  // a write-back that a snoop in C2 or C3 has matched waits for the snoop to set its state
  assign copy_blocked = (c2_write_back_match_q & {D{c2_valid_q && c2_kind_q == LOOKUP_SNOOP}})
                        | (c3_write_back_match_q & {D{c3_snoop}});

  // The copy-back that may use the line port is chosen a cycle ahead, so the port select
  // comes from registers.
  always_comb begin
    copy_any = 1'b0;
    copy_first = '0;
    for (int e = D - 1; e >= 0; e--) begin
      if (entry_copy[e] && !copy_blocked[e]) begin
        copy_any = 1'b1;
        copy_first = INDEX_W'(e);
      end
    end
  end

  assign copy_pick = copy_pick_q;
  assign lock_copy_next = copy_sent ? !copy_beat : lock_copy_q;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      copy_turn_q <= 1'b0;
    end else begin
      copy_turn_q <= lock_copy_next || copy_any;
    end
  end

  always_ff @(posedge clk_engine) begin
    copy_pick_q <= lock_copy_next ? copy_pick_q : copy_first;
  end

  // Beat 1 of a copy-back is taken from port_q, which holds the line read for beat 0, so an
  // install, commit or write-back snoop that takes the line port cannot hold it back. A
  // copy-back that starts while a data snoop is in C2 then sends beat 1 in the snoop's C3,
  // ahead of the snoop's own beats.
  assign copy_port = copy_turn_q && !port_c2 && !port_c3;
  assign copy_line_held = lock_copy_q && copy_port_q;
  assign reply_go = lock_reply_q || (!lock_copy_q && reply_data_ready);
  // a copy-back does not start while a snoop in C3 will want txdat for its data at C4
  assign copy_go = copy_turn_q && !reply_go && (copy_port || copy_line_held) && entry_copy[copy_pick]
                   && !copy_blocked[copy_pick] && (lock_copy_q || (!c3_data_need_q && dat_clear));
  assign txdat_valid = en_engine_q && (reply_go || copy_go);
  assign txdat_fire = txdat_valid && txdat_ready;
  assign copy_beat = entry_copy_beat[copy_pick];
  assign copy_state = entry_write_back_state[copy_pick];

  always_comb begin
    txdat.dbid = '0;
    if (reply_go) begin
      txdat.opcode = DAT_SNP_RESP_DATA;
      txdat.txnid = reply_txnid_q[reply_head_q];
      txdat.pass_dirty = reply_dirty_q[reply_head_q];
      txdat.state = reply_state_q[reply_head_q];
      txdat.dataid = reply_beat_q;
      txdat.be = '1;
      txdat.data = reply_bypass ? c4_line[255:0] : reply_head_line[reply_beat_q*256 +: 256];
    end else begin
      // after a snoop took the dirty data, the copy-back is clean or empty
      txdat.opcode = DAT_COPY_BACK;
      txdat.txnid = entry_dbid[copy_pick];
      txdat.pass_dirty = copy_state == ST_UD;
      txdat.state = copy_state;
      txdat.dataid = copy_beat;
      txdat.be = (copy_state == ST_I) ? '0 : '1;
      txdat.data = (copy_state == ST_I) ? '0
                 : copy_line_held ? port_q[511:256] : port_data[copy_beat*256 +: 256];
    end
  end

  assign copy_sent = txdat_fire && copy_go;
  assign copy_index = copy_pick;

  // senders beside the snoops
  // A copy-back, CompAck or CfgAck starts only into credits that no reserving snoop still needs.
  // Snoops are answered in order, so the reserving snoops still open are among the newest, and
  // no more of them are counted than snoops remain unanswered.
  assign snoops_ahead = snoops_held + 4'(c2_snoop) + 4'(c3_snoop) + 4'(reply_count_q);
  assign reserved_rsp = (4'(reserve_rsp) < snoops_ahead) ? 4'(reserve_rsp) : snoops_ahead;
  assign reserved_dat = (4'(reserve_dat) < snoops_ahead) ? 4'(reserve_dat) : snoops_ahead;
  assign rsp_clear = (reserved_rsp == 4'd0) || (6'(txrsp_credits) >= 6'd1 + 6'(reserved_rsp));
  assign dat_clear = (reserved_dat == 4'd0) || (6'(txdat_credits) >= 6'd2 + 6'({reserved_dat, 1'b0}));
  assign cfg_clear = rsp_clear;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      lock_reply_q <= 1'b0;
      lock_copy_q <= 1'b0;
      copy_port_q <= 1'b0;
      reply_beat_q <= 1'b0;
    end else begin
      copy_port_q <= copy_port;
      if (txdat_fire && reply_go) begin
        reply_beat_q <= !reply_beat_q;
        lock_reply_q <= !reply_beat_q;
      end
      lock_copy_q <= lock_copy_next;
    end
  end

  assign reply_pop = (txrsp_valid && txrsp_ready && reply_ready)
                   || (txdat_fire && reply_go && reply_beat_q);
  assign buffer_release = txdat_fire && reply_go && reply_beat_q;
  assign buffer_release_index = reply_head_buffer;
  assign credit_take = reply_head_wait && ((txrsp_valid && txrsp_ready && reply_ready)
                                     || (txdat_fire && reply_go && !reply_beat_q));

  // words toward the fabric, in lookup order

  logic [STREAM_DEPTH-1:0][1:0]          stream_kind_q;
  logic [STREAM_DEPTH-1:0]               stream_gating_q;
  logic [STREAM_DEPTH-1:0]               stream_release_q;
  logic [STREAM_DEPTH-1:0]               stream_dead_q;
  logic [STREAM_DEPTH-1:0][4:0]          stream_fabric_id_q;
  logic [STREAM_DEPTH-1:0][INDEX_W-1:0]  stream_entry_q;
  logic [STREAM_DEPTH-1:0][37:0]         stream_addr_q;
  logic [2:0]                         stream_head_q;
  logic [2:0]                         stream_tail_q;
  logic                               stream_beat_q;
  logic [3:0]                         gating_q;
  logic [3:0]                         gating_next;
  logic                               stream_pop;
  logic                               stream_any;
  logic                               stream_store;
  logic [1:0]                         stream_head_kind;
  logic                               stream_head_dead;
  logic [INDEX_W-1:0]                 stream_head_entry;
  logic [INDEX_W-1:0]                 stream_head_entry_q;
  logic [2:0]                         stream_head_next;
  logic                               stream_port;
  logic                               frsp_fire;

  // snoop invalidations, which may pass older words of other lines
  logic [INVAL_DEPTH-1:0][37:0]       inval_addr_q;
  logic [INVAL_DEPTH-1:0][3:0]        inval_older_q;
  logic [1:0]                         inval_head_q;
  logic [1:0]                         inval_tail_q;
  logic [2:0]                         inval_count_q;
  logic                               inval_push;
  logic                               inval_store;
  logic                               inval_ready;
  logic                               inval_load;
  logic                               inval_direct;
  logic [3:0]                         inval_older;
  logic                               same_line;
  logic                               plain_push;

  // output register toward the bridge
  logic                               out_valid_q;
  logic                               out_dead_q;
  logic                               out_gating_q;
  logic                               out_retire_q;
  logic [INDEX_W-1:0]                 out_entry_q;
  frsp_t                              out_q;
  logic                               out_leave;
  logic                               out_free;
  logic                               head_ready;
  logic                               move;
  logic                               direct;
  frsp_t                              head_word;

  assign stream_any = stream_count_q != 4'd0;
  assign stream_head_kind = stream_kind_q[stream_head_q];
  assign stream_head_dead = stream_dead_q[stream_head_q];
  assign stream_head_entry = stream_head_entry_q;
  assign stream_port = !port_c2 && !port_c3 && !copy_turn_q;

  assign frsp_valid = en_engine_q && out_valid_q && !out_dead_q;
  assign frsp = out_q;
  assign frsp_fire = frsp_valid && frsp_ready;
  assign out_leave = frsp_fire || (out_valid_q && out_dead_q);
  assign out_free = !out_valid_q || out_leave;

  // A snoop's invalidation goes ahead of the words in the stream unless one of them belongs to
  // its line, in which case it waits until every word older than it has left. It goes to the
  // output register straight from C3 when nothing is ahead of it, so it is offered to the bridge
  // at C4. Other words keep their order; a completion or a filter victim's invalidation also
  // goes straight to the output register when both queues are empty.
  always_comb begin
    same_line = 1'b0;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if (3'(i - int'(stream_head_q)) < stream_count_q[2:0] || stream_count_q[3]) begin
        same_line = same_line || stream_addr_q[i] == c3_addr_q;
      end
    end
  end

  assign inval_push = stream_push && stream_push_gating;
  assign plain_push = stream_push && !stream_push_gating;
  assign inval_older = same_line ? stream_count_q - 4'(stream_pop) : 4'd0;
  assign inval_ready = inval_count_q != 3'd0 && inval_older_q[inval_head_q] == 4'd0;
  assign inval_load = inval_ready && out_free;
  assign inval_direct = inval_push && inval_count_q == 3'd0 && !same_line && out_free;
  assign inval_store = inval_push && !inval_direct;

  assign head_ready = stream_any && (stream_head_dead || stream_head_kind != WORD_DATA
                                  || (entry_line_valid[stream_head_entry] && stream_port));
  assign move = head_ready && out_free && !inval_ready && !inval_direct;
  assign direct = plain_push && stream_push_kind != WORD_DATA && !stream_any && inval_count_q == 3'd0
                  && out_free;
  assign stream_store = plain_push && !direct;
  assign stream_pop = move && (stream_head_dead || stream_head_kind != WORD_DATA || stream_beat_q);

  always_comb begin
    head_word.id = '0;
    head_word.data = '0;
    head_word.last = 1'b1;
    case (stream_head_kind)
      WORD_DATA: begin
        head_word.kind = FRSP_READ_DATA;
        head_word.id = stream_fabric_id_q[stream_head_q];
        head_word.data = port_data[stream_beat_q*256 +: 256];
        head_word.last = stream_beat_q;
      end
      WORD_DONE: begin
        head_word.kind = FRSP_WRITE_DONE;
        head_word.id = stream_fabric_id_q[stream_head_q];
      end
      default: begin
        head_word.kind = FRSP_INVALIDATE;
        head_word.data[ADDR_W-1:0] = stream_addr_q[stream_head_q];
      end
    endcase
  end

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_dead_q <= 1'b0;
      out_retire_q <= 1'b0;
      out_gating_q <= 1'b0;
    end else begin
      if (inval_load || inval_direct) begin
        out_valid_q <= 1'b1;
        out_dead_q <= 1'b0;
        out_retire_q <= 1'b0;
        out_gating_q <= 1'b1;
      end else if (move) begin
        out_valid_q <= 1'b1;
        out_dead_q <= stream_head_dead || (fab_orphan && stream_head_kind != WORD_INVALIDATE);
        out_retire_q <= stream_head_dead ? stream_head_kind == WORD_DATA
                      : stream_head_kind == WORD_DATA ? stream_beat_q : stream_release_q[stream_head_q];
        out_gating_q <= stream_gating_q[stream_head_q] && !stream_head_dead;
      end else if (direct) begin
        out_valid_q <= 1'b1;
        out_dead_q <= fab_orphan && stream_push_kind != WORD_INVALIDATE;
        out_retire_q <= stream_push_release;
        out_gating_q <= stream_push_gating;
      end else if (out_leave) begin
        out_valid_q <= 1'b0;
      end else if (fab_orphan && out_q.kind != FRSP_INVALIDATE) begin
        out_dead_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (inval_load || inval_direct) begin
      out_q.kind <= FRSP_INVALIDATE;
      out_q.id <= '0;
      out_q.data <= 256'(inval_load ? inval_addr_q[inval_head_q] : stream_push_addr);
      out_q.last <= 1'b1;
    end else if (move) begin
      out_q <= head_word;
      out_entry_q <= stream_head_entry;
    end else if (direct) begin
      out_q.kind <= stream_push_kind == WORD_DONE ? FRSP_WRITE_DONE : FRSP_INVALIDATE;
      out_q.id <= stream_push_kind == WORD_DONE ? stream_push_fabric_id : 5'd0;
      out_q.data <= stream_push_kind == WORD_DONE ? 256'd0 : 256'(stream_push_addr);
      out_q.last <= 1'b1;
      out_entry_q <= stream_push_entry;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      inval_head_q <= '0;
      inval_tail_q <= '0;
      inval_count_q <= '0;
    end else begin
      if (inval_store) begin
        inval_tail_q <= inval_tail_q + 2'd1;
      end
      if (inval_load) begin
        inval_head_q <= inval_head_q + 2'd1;
      end
      if (inval_store && !inval_load) begin
        inval_count_q <= inval_count_q + 3'd1;
      end else if (inval_load && !inval_store) begin
        inval_count_q <= inval_count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    for (int i = 0; i < INVAL_DEPTH; i++) begin
      if (stream_pop && inval_older_q[i] != 4'd0) begin
        inval_older_q[i] <= inval_older_q[i] - 4'd1;
      end
    end
    if (inval_store) begin
      inval_addr_q[inval_tail_q] <= stream_push_addr;
      inval_older_q[inval_tail_q] <= inval_older;
    end
  end

  // a read's entry retires after its data, a filter victim's Evict waits for its invalidation
  assign forward_done = out_leave && out_retire_q;
  assign forward_index = out_entry_q;
  assign credit_give = frsp_fire && out_gating_q;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      stream_head_q <= '0;
      stream_tail_q <= '0;
      stream_count_q <= '0;
      stream_beat_q <= 1'b0;
      stream_dead_q <= '0;
    end else begin
      if (stream_store) begin
        stream_tail_q <= stream_tail_q + 3'd1;
      end
      if (stream_pop) begin
        stream_head_q <= stream_head_q + 3'd1;
      end
      if (stream_store && !stream_pop) begin
        stream_count_q <= stream_count_q + 4'd1;
      end else if (stream_pop && !stream_store) begin
        stream_count_q <= stream_count_q - 4'd1;
      end
      if (stream_pop) begin
        stream_beat_q <= 1'b0;
      end else if (move && stream_head_kind == WORD_DATA) begin
        stream_beat_q <= 1'b1;
      end

      // words for a fabric in reset are dropped, but invalidations still leave
      for (int i = 0; i < STREAM_DEPTH; i++) begin
        if (fab_orphan && stream_kind_q[i] != WORD_INVALIDATE) begin
          stream_dead_q[i] <= 1'b1;
        end
      end
      if (stream_store) begin
        stream_dead_q[stream_tail_q] <= fab_orphan && stream_push_kind != WORD_INVALIDATE;
      end
    end
  end

  // the head's entry index is kept in its target register because it selects the line port
  assign stream_head_next = stream_head_q + 3'(stream_pop);

  always_ff @(posedge clk_engine) begin
    if (stream_store && stream_tail_q == stream_head_next) begin
      stream_head_entry_q <= stream_push_entry;
    end else begin
      stream_head_entry_q <= stream_entry_q[stream_head_next];
    end
  end

  always_ff @(posedge clk_engine) begin
    if (stream_store) begin
      stream_kind_q[stream_tail_q] <= stream_push_kind;
      stream_gating_q[stream_tail_q] <= stream_push_gating;
      stream_release_q[stream_tail_q] <= stream_push_release;
      stream_fabric_id_q[stream_tail_q] <= stream_push_fabric_id;
      stream_entry_q[stream_tail_q] <= stream_push_entry;
      stream_addr_q[stream_tail_q] <= stream_push_addr;
    end
  end

  // invalidation credits and the pace override
  assign gating_next = gating_q + 4'(stream_push && stream_push_gating) - 4'(credit_give);

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      credit_q <= '0;
      gating_q <= '0;
      pace_override <= 1'b0;
    end else begin
      credit_q <= credit_q + 4'(credit_give) - 4'(credit_take);
      gating_q <= gating_next;
      pace_override <= c2_invalidate_copy || gating_next != 4'd0;
    end
  end

  // tracker

  assign port_index = port_c2 ? c2_entry_q
                    : port_c3 ? c3_port_index_q
                    : copy_turn_q ? copy_pick
                    : stream_head_entry;

  always_ff @(posedge clk_engine) begin
    port_q <= port_data;
  end

  ccp_tracker #(
    .DEPTH(D)
  ) u_tracker (
    .clk                    (clk_engine),
    .rst                    (rst),
    .enable                 (en_engine_q),
    .alloc_valid            (alloc_valid),
    .alloc_index            (alloc_index),
    .alloc_kind             (alloc_kind),
    .alloc_addr             (alloc_addr),
    .alloc_fabric_op              (alloc_fabric_op),
    .alloc_fabric_id              (alloc_fabric_id),
    .alloc_cache_way             (alloc_cache_way),
    .alloc_filter_way             (alloc_filter_way),
    .alloc_hold_cache       (alloc_hold_cache),
    .alloc_hold_filter      (alloc_hold_filter),
    .alloc_request          (alloc_request),
    .alloc_owned            (alloc_owned),
    .alloc_accept           (alloc_accept),
    .alloc_forward          (alloc_forward),
    .alloc_owed             (alloc_owed),
    .update_valid           (update_valid),
    .update_index           (target),
    .update_forward         (update_forward),
    .update_done            (update_done),
    .update_accept          (update_accept),
    .update_owned           (update_owned),
    .update_request         (update_request),
    .mark_store_valid       (mark_store_valid),
    .mark_store_index       (mark_store_index),
    .mark_store_lost        (mark_store_lost),
    .mark_write_back_valid  (mark_write_back_valid),
    .mark_write_back_index  (mark_write_back_index),
    .mark_write_back_state  (mark_write_back_state),
    .issue_valid            (lookup_go),
    .issue_index            (lookup_index_q),
    .load_valid             (c4_load_entry_q),
    .load_index             (c4_load_index_q),
    .load_data              (c4_line),
    .ack_sent               (ack_sent),
    .ack_index              (ack_index),
    .copy_sent              (copy_sent),
    .copy_index             (copy_index),
    .forward_done           (forward_done),
    .forward_index          (forward_index),
    .orphan                 (fab_orphan),
    .rsp_valid              (rsp_valid),
    .rsp_ready              (rsp_ready),
    .rsp                    (rsp),
    .dat_valid              (dat_valid),
    .dat_ready              (dat_ready),
    .dat                    (dat),
    .txreq_valid            (txreq_valid),
    .txreq_ready            (txreq_ready),
    .txreq                  (txreq),
    .fwdat_valid            (fwdat_valid),
    .fwdat_ready            (fwdat_ready),
    .fwdat                  (fwdat),
    .port_index             (port_index),
    .port_data              (port_data),
    .entry_valid            (entry_valid),
    .entry_owning           (entry_owning),
    .entry_fabric           (entry_fabric),
    .entry_orphan           (entry_orphan),
    .entry_store            (entry_store),
    .entry_write_back       (entry_write_back),
    .entry_evict_pending    (entry_evict_pending),
    .entry_held_cache       (entry_held_cache),
    .entry_held_filter      (entry_held_filter),
    .entry_install          (entry_install),
    .entry_parked           (entry_parked),
    .entry_replay           (entry_replay),
    .entry_commit           (entry_commit),
    .entry_ack              (entry_ack),
    .entry_copy             (entry_copy),
    .entry_copy_beat        (entry_copy_beat),
    .entry_line_valid       (entry_line_valid),
    .entry_owned            (entry_owned),
    .entry_data_full        (entry_data_full),
    .entry_mesh_work        (entry_mesh_work),
    .entry_addr             (entry_addr),
    .entry_cache_way             (entry_cache_way),
    .entry_filter_way             (entry_filter_way),
    .entry_kind             (entry_kind),
    .entry_fabric_op              (entry_fabric_op),
    .entry_fabric_id              (entry_fabric_id),
    .entry_fill_state       (entry_fill_state),
    .entry_write_back_state (entry_write_back_state),
    .entry_dbid             (entry_dbid),
    .data_owed              (data_owed)
  );

  assign orphans_left = |entry_orphan;

  // wake terms for the gate enables, all from registers

  logic pipeline_busy;
  logic issue_pending;

  assign pipeline_busy = c2_valid_q || c3_valid_q || c4_tag_write_q || c4_load_entry_q
                         || c4_load_buffer_q;
  assign issue_pending = snp_valid || fabric_valid0_q || (|entry_install) || (|entry_commit)
                         || (|entry_replay);

  assign wake_engine = walk_q || pipeline_busy || issue_pending || (|entry_valid) || reply_any
                       || stream_any || inval_count_q != 3'd0 || out_valid_q || (|buffer_busy_q) || lock_copy_q
                       || pace_override;
  assign wake_sf = walk_q || c2_valid_q || c3_valid_q || issue_pending;
  assign wake_lc = walk_q || c2_valid_q || c3_valid_q || issue_pending;
  assign wake_mesh = reply_any || (c2_valid_q && c2_kind_q == LOOKUP_SNOOP)
                     || (c3_valid_q && c3_kind_q == LOOKUP_SNOOP) || (|entry_mesh_work)
                     || lock_copy_q;
  assign wake_bridge = stream_any || inval_count_q != 3'd0 || out_valid_q || c2_valid_q || c3_valid_q || data_owed || pace_override;

endmodule

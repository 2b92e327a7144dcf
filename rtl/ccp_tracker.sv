module ccp_tracker #(
  parameter int DEPTH = 16,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          enable,

  // allocation at C3, up to three entries per lookup
  input  logic [2:0]                    alloc_valid,
  input  logic [2:0][INDEX_W-1:0]       alloc_index,
  input  logic [2:0][2:0]               alloc_kind,
  input  logic [2:0][37:0]              alloc_addr,
  input  logic [2:0][1:0]               alloc_fabric_op,
  input  logic [2:0][4:0]               alloc_fabric_id,
  input  logic [2:0]                    alloc_cache_way,
  input  logic [2:0][1:0]               alloc_filter_way,
  input  logic [2:0]                    alloc_hold_cache,
  input  logic [2:0]                    alloc_hold_filter,
  input  logic [2:0][3:0]               alloc_request,
  input  logic [2:0]                    alloc_owned,
  input  logic [2:0]                    alloc_accept,
  input  logic [2:0]                    alloc_forward,
  input  logic                          alloc_owed,

  // outcome of an install or commit lookup at C3
  input  logic                          update_valid,
  input  logic [INDEX_W-1:0]            update_index,
  input  logic                          update_forward,
  input  logic                          update_done,
  input  logic                          update_accept,
  input  logic                          update_owned,
  input  logic [3:0]                    update_request,

  // snoop effects at C3
  input  logic                          mark_store_valid,
  input  logic [INDEX_W-1:0]            mark_store_index,
  input  logic                          mark_store_lost,
  input  logic                          mark_write_back_valid,
  input  logic [INDEX_W-1:0]            mark_write_back_index,
  input  logic [1:0]                    mark_write_back_state,

  input  logic                          issue_valid,
  input  logic [INDEX_W-1:0]            issue_index,

  // line read from the data macros at C4
  input  logic                          load_valid,
  input  logic [INDEX_W-1:0]            load_index,
  input  logic [511:0]                  load_data,

  input  logic                          ack_sent,
  input  logic [INDEX_W-1:0]            ack_index,
  input  logic                          copy_sent,
  input  logic [INDEX_W-1:0]            copy_index,
  input  logic                          forward_done,
  input  logic [INDEX_W-1:0]            forward_index,

  input  logic                          orphan,

  // mesh port
  input  logic                          rsp_valid,
  output logic                          rsp_ready,
  input  ccp_pkg::rsp_flit_t            rsp,
  input  logic                          dat_valid,
  output logic                          dat_ready,
  input  ccp_pkg::dat_flit_t            dat,
  output logic                          txreq_valid,
  input  logic                          txreq_ready,
  output ccp_pkg::req_flit_t            txreq,

  // store data from the bridge
  input  logic                          fwdat_valid,
  output logic                          fwdat_ready,
  input  ccp_pkg::fwdat_t               fwdat,

  // line read port
  input  logic [INDEX_W-1:0]            port_index,
  output logic [511:0]                  port_data,

  // entry state
  output logic [DEPTH-1:0]              entry_valid,
  output logic [DEPTH-1:0]              entry_owning,
  output logic [DEPTH-1:0]              entry_fabric,
  output logic [DEPTH-1:0]              entry_orphan,
  output logic [DEPTH-1:0]              entry_store,
  output logic [DEPTH-1:0]              entry_write_back,
  output logic [DEPTH-1:0]              entry_evict_pending,
  output logic [DEPTH-1:0]              entry_held_cache,
  output logic [DEPTH-1:0]              entry_held_filter,
  output logic [DEPTH-1:0]              entry_install,
  output logic [DEPTH-1:0]              entry_parked,
  output logic [DEPTH-1:0]              entry_replay,
  output logic [DEPTH-1:0]              entry_commit,
  output logic [DEPTH-1:0]              entry_ack,
  output logic [DEPTH-1:0]              entry_copy,
  output logic [DEPTH-1:0]              entry_copy_beat,
  output logic [DEPTH-1:0]              entry_line_valid,
  output logic [DEPTH-1:0]              entry_owned,
  output logic [DEPTH-1:0]              entry_data_full,
  output logic [DEPTH-1:0]              entry_mesh_work,
  output logic [DEPTH-1:0][37:0]        entry_addr,
  output logic [DEPTH-1:0]              entry_cache_way,
  output logic [DEPTH-1:0][1:0]         entry_filter_way,
  output logic [DEPTH-1:0][2:0]         entry_kind,
  output logic [DEPTH-1:0][1:0]         entry_fabric_op,
  output logic [DEPTH-1:0][4:0]         entry_fabric_id,
  output logic [DEPTH-1:0][1:0]         entry_fill_state,
  output logic [DEPTH-1:0][1:0]         entry_write_back_state,
  output logic [DEPTH-1:0][7:0]         entry_dbid,
  output logic                          data_owed
);

  import ccp_pkg::*;

  localparam logic [2:0] ENTRY_FORWARD = 3'd0;
  localparam logic [2:0] ENTRY_FILL = 3'd1;
  localparam logic [2:0] ENTRY_STORE = 3'd2;
  localparam logic [2:0] ENTRY_WRITE_BACK = 3'd3;
  localparam logic [2:0] ENTRY_EVICT = 3'd4;
  localparam logic [2:0] ENTRY_PARKED = 3'd5;

  // control flags
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] hold_cache_q;
  logic [DEPTH-1:0] hold_filter_q;
  logic [DEPTH-1:0] need_request_q;
  logic [DEPTH-1:0] wait_response_q;
  logic [DEPTH-1:0] wait_fill_q;
  logic [DEPTH-1:0] fill_done_q;
  logic [DEPTH-1:0] need_ack_q;
  logic [DEPTH-1:0] need_copy_q;
  logic [DEPTH-1:0] copy_beat_q;
  logic [DEPTH-1:0] need_forward_q;
  logic [DEPTH-1:0] done_q;
  logic [DEPTH-1:0] owned_q;
  logic [DEPTH-1:0] lost_q;
  logic [DEPTH-1:0] accept_q;
  logic [DEPTH-1:0] data_full_q;
  logic [DEPTH-1:0] orphan_q;
  logic [DEPTH-1:0] line_valid_q;
  logic [DEPTH-1:0] in_pipe_q;

  // fields
  logic [DEPTH-1:0][2:0]   kind_q;
  logic [DEPTH-1:0][37:0]  addr_q;
  logic [DEPTH-1:0][1:0]   fabric_op_q;
  logic [DEPTH-1:0][4:0]   fabric_id_q;
  logic [DEPTH-1:0]        cache_way_q;
  logic [DEPTH-1:0][1:0]   filter_way_q;
  logic [DEPTH-1:0][3:0]   request_q;
  logic [DEPTH-1:0][7:0]   dbid_q;
  logic [DEPTH-1:0][1:0]   fill_state_q;
  logic [DEPTH-1:0][1:0]   write_back_state_q;

  // line buffers
  logic [DEPTH-1:0][511:0] buffer;

  // data owed by the bridge, in store order
  logic [DEPTH-1:0][INDEX_W-1:0] owed_q;
  logic [INDEX_W-1:0]            owed_head_q;
  logic [INDEX_W-1:0]            owed_tail_q;
  logic [INDEX_W:0]              owed_count_q;
  logic                          owed_beat_q;
  logic [INDEX_W-1:0]            owed_entry_q;
  logic [INDEX_W-1:0]            owed_head_next;
  logic                          owed_push;
  logic [INDEX_W-1:0]            owed_push_entry;
  logic                          owed_pop;

  // per-entry events
  logic [DEPTH-1:0] alloc_hit;
  logic [DEPTH-1:0] update_hit;
  logic [DEPTH-1:0] request_sent;
  logic [DEPTH-1:0] response_hit;
  logic [DEPTH-1:0] fill_hit;
  logic [DEPTH-1:0] retire;
  logic [DEPTH-1:0][1:0] alloc_slot;

  // One write per cycle into the buffers: a line read at C4, else a fill beat, else a store beat.
  logic               fill_take;
  logic               store_take;
  logic               beat_half;
  logic               write_valid;
  logic [INDEX_W-1:0] write_index;
  logic [511:0]       write_data;
  logic [63:0]        write_strobe;
  logic               write_keep_mask;
  logic [31:0]        store_strobe;
  logic               store_last;

  logic [INDEX_W-1:0] request_index;
  logic               request_any;

  // allocation decode
  always_comb begin
    alloc_hit = '0;
    alloc_slot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (alloc_valid[slot] && alloc_index[slot] == INDEX_W'(e)) begin
          alloc_hit[e] = 1'b1;
          alloc_slot[e] = 2'(slot);
        end
      end
    end
  end

  // request to the home, lowest entry first
  always_comb begin
    request_any = 1'b0;
    request_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (valid_q[e] && need_request_q[e] && !need_forward_q[e]) begin
        request_any = 1'b1;
        request_index = INDEX_W'(e);
      end
    end
  end

  assign txreq_valid = enable && request_any;
  assign txreq.opcode = request_q[request_index];
  assign txreq.txnid = TXNID_W'(request_index);
  assign txreq.addr = addr_q[request_index];

  // mesh responses are always taken, fill beats when no line is loaded
  assign rsp_ready = enable;
  assign dat_ready = enable && !load_valid;
  assign fill_take = dat_valid && dat_ready;

  // store beats
  assign fwdat_ready = enable && (owed_count_q != '0) && accept_q[owed_entry_q] && !dat_valid && !load_valid
                       && !orphan;
  assign store_take = fwdat_valid && fwdat_ready;
  assign store_strobe = (fabric_op_q[owed_entry_q] == FOP_WRITE_LINE) ? '1 : fwdat.strb;
  assign store_last = store_take && owed_beat_q;
  assign beat_half = fill_take ? dat.dataid : owed_beat_q;

  always_comb begin
    logic [31:0] strobe;
    strobe = fill_take ? '1 : store_strobe;
    write_valid = load_valid || (|fill_hit) || store_take;
    write_index = load_valid ? load_index : fill_take ? dat.txnid[INDEX_W-1:0] : owed_entry_q;
    write_data = load_valid ? load_data : fill_take ? {2{dat.data}} : {2{fwdat.data}};
    write_strobe = load_valid ? '1 : beat_half ? {strobe, 32'd0} : {32'd0, strobe};
    write_keep_mask = !store_take;
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      update_hit[e] = update_valid && update_index == INDEX_W'(e);
      request_sent[e] = txreq_valid && txreq_ready && request_index == INDEX_W'(e);
      response_hit[e] = rsp_valid && enable && rsp.txnid == TXNID_W'(e);
      fill_hit[e] = fill_take && dat.txnid == TXNID_W'(e);
      retire[e] = valid_q[e] && !need_request_q[e] && !wait_response_q[e] && !wait_fill_q[e]
                  && !fill_done_q[e] && !need_ack_q[e] && !need_copy_q[e] && !need_forward_q[e]
                  && !in_pipe_q[e]
                  && ((kind_q[e] != ENTRY_STORE && kind_q[e] != ENTRY_PARKED) || done_q[e]);
    end
  end

  // control flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      hold_cache_q <= '0;
      hold_filter_q <= '0;
      need_request_q <= '0;
      wait_response_q <= '0;
      wait_fill_q <= '0;
      fill_done_q <= '0;
      need_ack_q <= '0;
      need_copy_q <= '0;
      copy_beat_q <= '0;
      need_forward_q <= '0;
      done_q <= '0;
      owned_q <= '0;
      lost_q <= '0;
      accept_q <= '0;
      data_full_q <= '0;
      orphan_q <= '0;
      line_valid_q <= '0;
      in_pipe_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (alloc_hit[e]) begin
          valid_q[e] <= 1'b1;
          hold_cache_q[e] <= alloc_hold_cache[alloc_slot[e]];
          hold_filter_q[e] <= alloc_hold_filter[alloc_slot[e]];
          need_request_q[e] <= alloc_request[alloc_slot[e]] != 4'd0;
          wait_response_q[e] <= 1'b0;
          wait_fill_q[e] <= 1'b0;
          fill_done_q[e] <= 1'b0;
          need_ack_q[e] <= 1'b0;
          need_copy_q[e] <= 1'b0;
          copy_beat_q[e] <= 1'b0;
          need_forward_q[e] <= alloc_forward[alloc_slot[e]];
          done_q[e] <= 1'b0;
          owned_q[e] <= alloc_owned[alloc_slot[e]];
          lost_q[e] <= 1'b0;
          accept_q[e] <= alloc_accept[alloc_slot[e]];
          data_full_q[e] <= 1'b0;
          orphan_q[e] <= 1'b0;
          line_valid_q[e] <= 1'b0;
          in_pipe_q[e] <= 1'b0;
        end else if (valid_q[e]) begin
          // request sent
          if (request_sent[e]) begin
            need_request_q[e] <= 1'b0;
            if (request_q[e] == REQ_READ_SHARED || request_q[e] == REQ_READ_UNIQUE) begin
              wait_fill_q[e] <= 1'b1;
            end else begin
              wait_response_q[e] <= 1'b1;
            end
          end

          // Comp and CompDBIDResp
          if (response_hit[e]) begin
            wait_response_q[e] <= 1'b0;
            if (rsp.opcode == RSP_COMP_DBID) begin
              need_copy_q[e] <= 1'b1;
              copy_beat_q[e] <= 1'b0;
            end else if (kind_q[e] == ENTRY_STORE) begin
              need_ack_q[e] <= 1'b1;
              owned_q[e] <= !lost_q[e];
            end
          end

          // CompData beats
          if (fill_hit[e]) begin
            if (dat.dataid) begin
              line_valid_q[e] <= 1'b1;
              wait_fill_q[e] <= 1'b0;
              fill_done_q[e] <= 1'b1;
            end
          end

          if (store_last && owed_entry_q == INDEX_W'(e)) begin
            data_full_q[e] <= 1'b1;
          end

          if (issue_valid && issue_index == INDEX_W'(e)) begin
            in_pipe_q[e] <= 1'b1;
          end

          // install or commit outcome
          if (update_hit[e]) begin
            in_pipe_q[e] <= 1'b0;
            if (fill_done_q[e]) begin
              fill_done_q[e] <= 1'b0;
              need_ack_q[e] <= 1'b1;
            end
            if (update_forward) begin
              need_forward_q[e] <= 1'b1;
            end
            if (update_done) begin
              done_q[e] <= 1'b1;
            end
            if (update_accept) begin
              accept_q[e] <= 1'b1;
              owned_q[e] <= update_owned;
            end
            if (update_request != 4'd0) begin
              need_request_q[e] <= 1'b1;
              lost_q[e] <= 1'b0;
            end
          end

          // snoop took the line of an open store
          if (mark_store_valid && mark_store_index == INDEX_W'(e)) begin
            owned_q[e] <= 1'b0;
            if (mark_store_lost) begin
              lost_q[e] <= 1'b1;
            end
          end

          if (load_valid && load_index == INDEX_W'(e)) begin
            line_valid_q[e] <= 1'b1;
          end

          if (ack_sent && ack_index == INDEX_W'(e)) begin
            need_ack_q[e] <= 1'b0;
            if (kind_q[e] == ENTRY_FILL) begin
              hold_cache_q[e] <= 1'b0;
              hold_filter_q[e] <= 1'b0;
            end
          end

          if (copy_sent && copy_index == INDEX_W'(e)) begin
            copy_beat_q[e] <= !copy_beat_q[e];
            if (copy_beat_q[e]) begin
              need_copy_q[e] <= 1'b0;
            end
          end

          if (forward_done && forward_index == INDEX_W'(e)) begin
            need_forward_q[e] <= 1'b0;
          end

          // A fabric reset ends a store that still waits for data. An unsent request is
          // dropped, and one already sent is finished first.
          if (orphan && kind_q[e] != ENTRY_WRITE_BACK && kind_q[e] != ENTRY_EVICT) begin
            orphan_q[e] <= 1'b1;
            if ((kind_q[e] == ENTRY_STORE && !data_full_q[e]) || kind_q[e] == ENTRY_PARKED) begin
              done_q[e] <= 1'b1;
              accept_q[e] <= 1'b0;
              need_request_q[e] <= 1'b0;
            end
          end

          if (retire[e]) begin
            valid_q[e] <= 1'b0;
          end
        end
      end
    end
  end

  // fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (alloc_hit[e]) begin
        kind_q[e] <= alloc_kind[alloc_slot[e]];
        addr_q[e] <= alloc_addr[alloc_slot[e]];
        fabric_op_q[e] <= alloc_fabric_op[alloc_slot[e]];
        fabric_id_q[e] <= alloc_fabric_id[alloc_slot[e]];
        cache_way_q[e] <= alloc_cache_way[alloc_slot[e]];
        filter_way_q[e] <= alloc_filter_way[alloc_slot[e]];
        request_q[e] <= alloc_request[alloc_slot[e]];
        write_back_state_q[e] <= ST_UD;
      end else begin
        if (update_hit[e] && update_request != 4'd0) begin
          request_q[e] <= update_request;
        end
        if (response_hit[e]) begin
          dbid_q[e] <= rsp.dbid;
        end
        if (fill_hit[e]) begin
          dbid_q[e] <= dat.dbid;
          fill_state_q[e] <= dat.state;
        end
        if (mark_write_back_valid && mark_write_back_index == INDEX_W'(e)) begin
          write_back_state_q[e] <= mark_write_back_state;
        end
      end
    end
  end

  // Buffers take store bytes by strobe. Fill beats and lines read from the data macros keep
  // the bytes that a store has already written.
  for (genvar e = 0; e < DEPTH; e++) begin : g_buffer
    logic [63:0]  mask_q;
    logic [511:0] line_q;
    logic         selected;

    assign selected = write_valid && write_index == INDEX_W'(e);

    always_ff @(posedge clk) begin
      if (alloc_hit[e]) begin
        mask_q <= '0;
      end else if (selected && !write_keep_mask) begin
        mask_q <= mask_q | write_strobe;
      end
      for (int b = 0; b < 64; b++) begin
        if (selected && write_strobe[b] && !(write_keep_mask && mask_q[b])) begin
          line_q[b*8 +: 8] <= write_data[b*8 +: 8];
        end
      end
    end

    assign buffer[e] = line_q;
  end

  // data-owed queue
  assign owed_push = alloc_valid[0] && alloc_owed;
  assign owed_push_entry = alloc_index[0];
  assign owed_pop = store_last;

  always_ff @(posedge clk) begin
    if (rst || orphan) begin
      owed_head_q <= '0;
      owed_tail_q <= '0;
      owed_count_q <= '0;
      owed_beat_q <= 1'b0;
    end else begin
      if (owed_push) begin
        owed_tail_q <= (owed_tail_q == INDEX_W'(DEPTH - 1)) ? '0 : owed_tail_q + 1'b1;
      end
      owed_head_q <= owed_head_next;
      if (owed_push && !owed_pop) begin
        owed_count_q <= owed_count_q + 1'b1;
      end else if (owed_pop && !owed_push) begin
        owed_count_q <= owed_count_q - 1'b1;
      end
      if (store_take) begin
        owed_beat_q <= !owed_beat_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (owed_push) begin
      owed_q[owed_tail_q] <= owed_push_entry;
    end
  end

  // the head entry is kept in its target register because it steers the buffer write
  assign owed_head_next = !owed_pop ? owed_head_q
                        : (owed_head_q == INDEX_W'(DEPTH - 1)) ? '0 : owed_head_q + 1'b1;

  always_ff @(posedge clk) begin
    if (owed_push && owed_tail_q == owed_head_next) begin
      owed_entry_q <= owed_push_entry;
    end else begin
      owed_entry_q <= owed_q[owed_head_next];
    end
  end

  assign data_owed = owed_count_q != '0;
  assign port_data = buffer[port_index];

  // entry state
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_owning[e] = valid_q[e] && kind_q[e] != ENTRY_FORWARD;
      entry_fabric[e] = valid_q[e] && (kind_q[e] == ENTRY_FORWARD || kind_q[e] == ENTRY_FILL
                                       || kind_q[e] == ENTRY_STORE || kind_q[e] == ENTRY_PARKED);
      entry_parked[e] = valid_q[e] && kind_q[e] == ENTRY_PARKED;
      entry_replay[e] = valid_q[e] && kind_q[e] == ENTRY_PARKED && !in_pipe_q[e] && !orphan_q[e];
      entry_store[e] = valid_q[e] && kind_q[e] == ENTRY_STORE;
      entry_write_back[e] = valid_q[e] && kind_q[e] == ENTRY_WRITE_BACK
                            && (need_request_q[e] || wait_response_q[e]);
      entry_evict_pending[e] = valid_q[e] && kind_q[e] == ENTRY_EVICT && need_forward_q[e];
      entry_install[e] = valid_q[e] && fill_done_q[e] && !in_pipe_q[e];
      entry_commit[e] = valid_q[e] && kind_q[e] == ENTRY_STORE && data_full_q[e] && !done_q[e]
                        && !in_pipe_q[e] && !need_request_q[e] && !wait_response_q[e]
                        && !wait_fill_q[e] && !fill_done_q[e] && !need_ack_q[e];
    end
  end

  assign entry_valid = valid_q;
  assign entry_orphan = valid_q & orphan_q;
  assign entry_held_cache = valid_q & hold_cache_q;
  assign entry_held_filter = valid_q & hold_filter_q;
  assign entry_ack = valid_q & need_ack_q;
  assign entry_copy = valid_q & need_copy_q;
  assign entry_copy_beat = copy_beat_q;
  assign entry_line_valid = line_valid_q;
  assign entry_owned = owned_q;
  assign entry_data_full = data_full_q;
  assign entry_mesh_work = valid_q & (need_request_q | need_ack_q | need_copy_q);
  assign entry_addr = addr_q;
  assign entry_cache_way = cache_way_q;
  assign entry_filter_way = filter_way_q;
  assign entry_kind = kind_q;
  assign entry_fabric_op = fabric_op_q;
  assign entry_fabric_id = fabric_id_q;
  assign entry_fill_state = fill_state_q;
  assign entry_write_back_state = write_back_state_q;
  assign entry_dbid = dbid_q;

endmodule

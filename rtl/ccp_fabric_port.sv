module ccp_fabric_port (
  input  logic clk_fab,
  input  logic clk_fab_gated,
  input  logic rst,

  input  logic fab_req_valid,
  output logic fab_req_ready,
  input  logic [1:0] fab_req_opcode,
  input  logic [4:0] fab_req_id,
  input  logic [37:0] fab_req_addr,
  input  logic fab_wdat_valid,
  output logic fab_wdat_ready,
  input  logic [255:0] fab_wdat_data,
  input  logic [31:0] fab_wdat_strb,
  input  logic fab_wdat_last,
  output logic fab_rsp_valid,
  input  logic fab_rsp_ready,
  output logic [1:0] fab_rsp_kind,
  output logic [4:0] fab_rsp_id,
  output logic [37:0] fab_rsp_addr,
  output logic [255:0] fab_rsp_data,
  output logic fab_rsp_last,

  input  logic fab_run,
  input  logic core_reset_seen,
  input  logic init_done_seen,
  input  logic orphans_seen,
  output logic rq_push,
  output ccp_pkg::freq_t rq_word,
  input  logic [4:0] rq_used,
  output logic wd_push,
  output logic [255:0] wd_data,
  output logic [31:0] wd_strb,
  output logic wd_partial,
  output logic wd_last,
  input  logic wd_room,
  input  logic rs_valid,
  input  ccp_pkg::frsp_t rs_word,
  output logic rs_pop,

  output logic wake_fab
);

  import ccp_pkg::*;

  logic req_take;
  logic req_valid_q;
  freq_t req_q;
  logic req_ready_q;
  logic req_room;
  logic req_store;

  logic [6:0] owed_q;
  logic [6:0] discard_q;
  logic [6:0] owed_add;
  logic [31:0] kind_q;
  logic [5:0] kind_write_q;
  logic [5:0] kind_read_q;
  logic kind_partial;
  logic group_open_q;
  logic beat_take;
  logic beat_drop;
  logic beat_keep;
  logic partial_end;
  logic [6:0] owed_d;
  logic [6:0] discard_d;
  logic group_open_d;
  logic wdat_ready_q;

  logic status_core_q;
  logic status_fab_q;
  logic init_done_last_q;
  logic core_event;
  logic status_taken;
  logic status_pending;
  logic out_core_status;
  logic out_any_status;

  logic out_valid_q;
  logic out_status_q;
  logic [1:0] out_kind_q;
  logic [4:0] out_id_q;
  logic [37:0] out_addr_q;
  logic [255:0] out_data_q;
  logic out_last_q;
  logic out_free;
  logic load_status;
  logic load_word;
  logic word_has_id;

  // request input stage, free running
  assign req_take = fab_req_valid && req_ready_q;
  // a word in the stage and one more transfer may still arrive before the count sees them
  assign req_room = ({2'd0, rq_used} + {6'd0, req_valid_q} + {6'd0, req_ready_q}) <= 7'd15;

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      req_ready_q <= 1'b0;
    end else begin
      req_valid_q <= req_take;
      req_ready_q <= fab_run && !status_pending && init_done_seen && !orphans_seen && req_room;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (req_take) begin
      req_q.opcode <= fab_req_opcode;
      req_q.id <= fab_req_id;
      req_q.addr <= fab_req_addr;
    end
  end

  assign rq_push = req_valid_q;
  assign rq_word = req_q;
  assign req_store = req_valid_q && req_q.opcode[1];

  // beats owed for accepted stores, in order, with the kind of each store
  assign owed_add = req_store ? 7'd2 : 7'd0;
  assign beat_take = fab_wdat_valid && wdat_ready_q;
  assign beat_drop = beat_take && ((discard_q != 7'd0) || status_core_q);
  assign beat_keep = beat_take && !beat_drop;
  assign kind_partial = kind_q[kind_read_q[4:0]];
  assign partial_end = beat_keep && fab_wdat_last && kind_partial;

  // after a core reset every beat still owed belongs to a cancelled store
  always_comb begin
    if (status_core_q) begin
      owed_d = 7'd0;
      discard_d = discard_q + owed_q + owed_add - {6'd0, beat_take};
      group_open_d = 1'b0;
    end else begin
      owed_d = owed_q + owed_add - {6'd0, beat_keep};
      discard_d = discard_q - {6'd0, beat_drop};
      group_open_d = beat_keep ? !fab_wdat_last : group_open_q;
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (rst) begin
      owed_q <= 7'd0;
      discard_q <= 7'd0;
      group_open_q <= 1'b0;
      wdat_ready_q <= 1'b0;
    end else begin
      owed_q <= owed_d;
      discard_q <= discard_d;
      group_open_q <= group_open_d;
      // one idle cycle after a WritePartial, while its strobe word is written
      wdat_ready_q <= (discard_d != 7'd0) || ((owed_d != 7'd0) && fab_run && !partial_end && (group_open_d || wd_room));
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (rst || status_core_q) begin
      kind_write_q <= 6'd0;
      kind_read_q <= 6'd0;
    end else begin
      if (req_store) begin
        kind_write_q <= kind_write_q + 6'd1;
      end
      if (beat_keep && fab_wdat_last) begin
        kind_read_q <= kind_read_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (req_store) begin
      kind_q[kind_write_q[4:0]] <= req_q.opcode[0];
    end
  end

  // store data stage toward the bridge
  always_ff @(posedge clk_fab_gated) begin
    if (rst) begin
      wd_push <= 1'b0;
    end else begin
      wd_push <= beat_keep;
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (beat_keep) begin
      wd_data <= fab_wdat_data;
      wd_strb <= fab_wdat_strb;
      wd_partial <= kind_partial;
      wd_last <= fab_wdat_last;
    end
  end

  // status words
  assign core_event = core_reset_seen || (init_done_last_q && !init_done_seen);
  assign status_taken = out_valid_q && out_status_q && fab_rsp_ready;
  assign status_pending = status_core_q || status_fab_q;

  always_ff @(posedge clk_fab_gated) begin
    if (rst) begin
      status_fab_q <= 1'b1;
      // a core reset that overlaps the fab reset, or its tag walk, is reported in place of the fab reset
      status_core_q <= status_core_q || core_reset_seen || !init_done_seen;
      init_done_last_q <= init_done_seen;
    end else begin
      status_fab_q <= status_fab_q && !status_taken;
      status_core_q <= (status_core_q && !(status_taken && out_data_q[0])) || core_event;
      init_done_last_q <= init_done_seen;
    end
  end

  // Response register, the status word goes ahead of the stream. A code 1 word waits for the end of the tag walk,
  // because a short core reset during the walk is seen only as a walk that is still running.
  assign out_free = !out_valid_q || fab_rsp_ready;
  assign out_any_status = out_valid_q && out_status_q;
  assign out_core_status = out_any_status && out_data_q[0];
  assign load_status = fab_run && out_free && (status_core_q ? (!out_core_status && init_done_seen) : (status_fab_q && !out_any_status));
  assign load_word = fab_run && out_free && !status_pending && rs_valid;
  assign rs_pop = load_word;
  assign word_has_id = (rs_word.kind == FRSP_READ_DATA) || (rs_word.kind == FRSP_WRITE_DONE);

  always_ff @(posedge clk_fab_gated) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_status_q <= 1'b0;
      out_kind_q <= 2'd0;
      out_id_q <= 5'd0;
      out_addr_q <= 38'd0;
      out_last_q <= 1'b0;
    end else if (load_status) begin
      out_valid_q <= 1'b1;
      out_status_q <= 1'b1;
      out_kind_q <= FRSP_STATUS;
      out_id_q <= 5'd0;
      out_addr_q <= 38'd0;
      out_last_q <= 1'b1;
    end else if (load_word) begin
      out_valid_q <= 1'b1;
      out_status_q <= 1'b0;
      out_kind_q <= rs_word.kind;
      out_id_q <= word_has_id ? rs_word.id : 5'd0;
      out_addr_q <= (rs_word.kind == FRSP_INVALIDATE) ? rs_word.data[37:0] : 38'd0;
      out_last_q <= (rs_word.kind == FRSP_READ_DATA) ? rs_word.last : 1'b1;
    end else if (fab_rsp_ready) begin
      out_valid_q <= 1'b0;
      out_status_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (load_status) begin
      out_data_q <= {248'd0, status_core_q ? STATUS_CORE_RESET : STATUS_COPIES_DROPPED};
    end else if (load_word) begin
      out_data_q <= (rs_word.kind == FRSP_READ_DATA) ? rs_word.data : 256'd0;
    end
  end

  // handshake outputs, dropped at once by the fab reset
  assign fab_req_ready = req_ready_q && !rst;
  assign fab_wdat_ready = wdat_ready_q && !rst;
  assign fab_rsp_valid = out_valid_q && !rst;
  assign fab_rsp_kind = out_kind_q;
  assign fab_rsp_id = out_id_q;
  assign fab_rsp_addr = out_addr_q;
  assign fab_rsp_data = out_data_q;
  assign fab_rsp_last = out_last_q;

  assign wake_fab = req_take || req_valid_q || (owed_q != 7'd0) || (discard_q != 7'd0) || wdat_ready_q || wd_push || out_valid_q || status_pending || (init_done_last_q != init_done_seen);

endmodule

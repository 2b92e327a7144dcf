module ccp_bridge_wdat (
  input  logic clk_core,
  input  logic clk_bridge,
  input  logic clk_fab,
  input  logic clk_fab_gated,
  input  logic en_bridge_q,
  input  logic core_run,
  input  logic core_clear,
  input  logic fab_run,
  input  logic fab_clear,

  input  logic wd_push,
  input  logic [255:0] wd_data,
  input  logic [31:0] wd_strb,
  input  logic wd_partial,
  input  logic wd_last,
  output logic wd_room,

  output logic fwdat_valid,
  input  logic fwdat_ready,
  output ccp_pkg::fwdat_t fwdat,

  output logic fab_pending,
  output logic core_pending,
  output logic core_pointer_zero
);

  logic [6:0] base_q;
  logic [6:0] publish_q;
  logic [6:0] publish_next;
  logic [6:0] publish_gray_q;
  logic [6:0] publish_gray_seen;
  logic [6:0] release_gray_q;
  logic [6:0] release_gray_seen;
  logic [6:0] release_seen;
  logic [6:0] used;
  logic strobe_pending_q;
  logic [31:0] strobe_low_q;
  logic [31:0] strobe_high_q;
  logic push;
  logic write;
  logic [5:0] write_offset;
  logic [5:0] write_ptr;
  logic [255:0] write_data;
  logic side_q [64];

  logic [6:0] next_q;
  logic [6:0] next_gray_q;
  logic [6:0] next_after;
  logic [6:0] current_q;
  logic held_q;
  logic skid_valid_q;
  logic [255:0] skid_data_q;
  logic skid_strobe_q;
  logic [63:0] strobe_q;
  logic beat_q;
  logic unread;
  logic available;
  logic issue;
  logic read;
  logic [5:0] read_addr;
  logic [255:0] ram_data;
  logic ram_strobe;
  logic head_valid;
  logic [255:0] head_data;
  logic head_strobe;
  logic take_strobe;
  logic take_beat;
  logic pop;
  logic ram_head;
  logic to_skid;
  logic [6:0] next_d;
  logic [6:0] current_d;
  logic held_d;
  logic [6:0] release_d;

  // fab side, a WritePartial is written as its two beats at base+1 and base+2 and then its strobe word at base
  ccp_sync #(.WIDTH(7)) u_release_sync (
    .clk (clk_fab),
    .d   (release_gray_q),
    .q   (release_gray_seen)
  );

  ccp_gray_to_binary #(.WIDTH(7)) u_release_binary (
    .gray   (release_gray_seen),
    .binary (release_seen)
  );

  assign used = base_q - release_seen;
  // room for an open group and a whole new one
  assign wd_room = (used <= 7'd58);

  assign push = wd_push && fab_run && !strobe_pending_q;
  assign write = push || strobe_pending_q;

  always_comb begin
    write_offset = 6'd0;
    if (wd_partial && wd_last) begin
      write_offset = 6'd2;
    end else if (wd_partial) begin
      write_offset = 6'd1;
    end
  end

  assign write_ptr = strobe_pending_q ? base_q[5:0] : base_q[5:0] + write_offset;
  assign write_data = strobe_pending_q ? {192'd0, strobe_high_q, strobe_low_q} : wd_data;
  assign publish_next = publish_q + 7'd1;

  always_ff @(posedge clk_fab_gated) begin
    if (fab_clear) begin
      base_q <= 7'd0;
      strobe_pending_q <= 1'b0;
    end else if (strobe_pending_q) begin
      base_q <= base_q + 7'd3;
      strobe_pending_q <= 1'b0;
    end else if (push && !wd_partial) begin
      base_q <= base_q + 7'd1;
    end else if (push && wd_last) begin
      strobe_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (push && wd_partial && wd_last) begin
      strobe_high_q <= wd_strb;
    end else if (push && wd_partial) begin
      strobe_low_q <= wd_strb;
    end
  end

  // the published pointer moves one step a cycle, so its Gray code changes one bit at a time
  always_ff @(posedge clk_fab_gated) begin
    if (fab_clear) begin
      publish_q <= 7'd0;
      publish_gray_q <= 7'd0;
    end else if (publish_q != base_q) begin
      publish_q <= publish_next;
      publish_gray_q <= publish_next ^ (publish_next >> 1);
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (write) begin
      side_q[write_ptr] <= strobe_pending_q;
    end
  end

  ccp_fifo_ram_64x64 u_ram_0 (
    .write_clk  (clk_fab_gated),
    .write      (write),
    .write_addr (write_ptr),
    .write_data (write_data[63:0]),
    .read_clk   (clk_bridge),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (ram_data[63:0])
  );

  ccp_fifo_ram_64x64 u_ram_1 (
    .write_clk  (clk_fab_gated),
    .write      (write),
    .write_addr (write_ptr),
    .write_data (write_data[127:64]),
    .read_clk   (clk_bridge),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (ram_data[127:64])
  );

  ccp_fifo_ram_64x64 u_ram_2 (
    .write_clk  (clk_fab_gated),
    .write      (write),
    .write_addr (write_ptr),
    .write_data (write_data[191:128]),
    .read_clk   (clk_bridge),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (ram_data[191:128])
  );

  ccp_fifo_ram_64x64 u_ram_3 (
    .write_clk  (clk_fab_gated),
    .write      (write),
    .write_addr (write_ptr),
    .write_data (write_data[255:192]),
    .read_clk   (clk_bridge),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (ram_data[255:192])
  );

  // core side, macro output as one stage with a skid register behind it
  ccp_sync #(.WIDTH(7)) u_publish_sync (
    .clk (clk_core),
    .d   (publish_gray_q),
    .q   (publish_gray_seen)
  );

  // the read address and enable depend on registers only, so fwdat_ready never reaches the macro pins
  assign unread = (next_gray_q != publish_gray_seen);
  assign available = unread && core_run;
  assign issue = available && !(skid_valid_q && held_q);
  assign read = issue || held_q;
  assign read_addr = issue ? next_q[5:0] : current_q[5:0];
  assign next_after = next_q + 7'd1;

  assign ram_strobe = side_q[current_q[5:0]];
  assign head_valid = skid_valid_q || held_q;
  assign head_data = skid_valid_q ? skid_data_q : ram_data;
  assign head_strobe = skid_valid_q ? skid_strobe_q : ram_strobe;

  assign take_strobe = en_bridge_q && core_run && head_valid && head_strobe;
  assign fwdat_valid = en_bridge_q && core_run && head_valid && !head_strobe;
  assign take_beat = fwdat_valid && fwdat_ready;
  assign pop = take_strobe || take_beat;

  assign ram_head = held_q && !skid_valid_q;
  assign to_skid = ram_head && issue && !pop;

  always_comb begin
    next_d = next_q;
    current_d = current_q;
    held_d = held_q && !(ram_head && pop);
    if (issue) begin
      next_d = next_after;
      current_d = next_q;
      held_d = 1'b1;
    end
    release_d = held_d ? current_d : next_d;
  end

  always_ff @(posedge clk_bridge) begin
    if (core_clear) begin
      next_q <= 7'd0;
      next_gray_q <= 7'd0;
      current_q <= 7'd0;
      held_q <= 1'b0;
      skid_valid_q <= 1'b0;
      release_gray_q <= 7'd0;
    end else begin
      next_q <= next_d;
      next_gray_q <= next_d ^ (next_d >> 1);
      current_q <= current_d;
      held_q <= held_d;
      release_gray_q <= release_d ^ (release_d >> 1);
      if (skid_valid_q) begin
        skid_valid_q <= !pop;
      end else begin
        skid_valid_q <= to_skid;
      end
    end
  end

  always_ff @(posedge clk_bridge) begin
    if (to_skid) begin
      skid_data_q <= ram_data;
      skid_strobe_q <= ram_strobe;
    end
  end

  // strobe word unpacked per beat, with every byte of a WriteLine written
  always_ff @(posedge clk_bridge) begin
    if (core_clear) begin
      strobe_q <= {64{1'b1}};
      beat_q <= 1'b0;
    end else if (take_strobe) begin
      strobe_q <= head_data[63:0];
    end else if (take_beat) begin
      beat_q <= !beat_q;
      if (beat_q) begin
        strobe_q <= {64{1'b1}};
      end
    end
  end

  assign fwdat.data = head_data;
  assign fwdat.strb = beat_q ? strobe_q[63:32] : strobe_q[31:0];
  assign fwdat.last = beat_q;

  assign fab_pending = strobe_pending_q || (publish_q != base_q);
  assign core_pending = unread || head_valid;
  assign core_pointer_zero = (release_gray_seen == 7'd0);

endmodule

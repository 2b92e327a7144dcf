module ccp_bridge_rsp (
  input  logic clk_core,
  input  logic clk_bridge,
  input  logic clk_fab,
  input  logic clk_fab_gated,
  input  logic core_rst,
  input  logic en_bridge_q,
  input  logic core_run,
  input  logic core_clear,
  input  logic fab_run,
  input  logic fab_clear,

  input  logic frsp_valid,
  output logic frsp_ready,
  input  ccp_pkg::frsp_t frsp,

  output logic rs_valid,
  output ccp_pkg::frsp_t rs_word,
  input  logic rs_pop,

  output logic fab_pending,
  output logic core_pointer_zero
);

  logic [6:0] write_q;
  logic [6:0] write_next;
  logic [6:0] write_gray_q;
  logic [6:0] write_gray_seen;
  logic [6:0] release_gray_q;
  logic [6:0] release_gray_seen;
  logic full;
  logic take;
  logic push;
  logic group_open_q;
  logic skip_q;
  logic [7:0] side_q [64];

  logic [6:0] next_q;
  logic [6:0] next_gray_q;
  logic [6:0] next_after;
  logic [6:0] current_q;
  logic held_q;
  logic available;
  logic hold;
  logic issue;
  logic read;
  logic [5:0] read_addr;
  logic [6:0] next_d;
  logic [6:0] current_d;
  logic held_d;
  logic [6:0] release_d;
  logic [7:0] head_side;
  logic [255:0] head_data;

  // core side, push
  ccp_sync #(.WIDTH(7)) u_release_sync (
    .clk (clk_core),
    .d   (release_gray_q),
    .q   (release_gray_seen)
  );

  assign full = (write_gray_q == {~release_gray_seen[6:5], release_gray_seen[4:0]});
  // words are taken and dropped while the bridge is stopped, so snoops never wait for the fabric
  assign frsp_ready = en_bridge_q && (!core_run || !full);
  assign take = frsp_valid && frsp_ready;
  assign push = take && core_run && !skip_q;

  // A read whose first word was dropped while the bridge was stopped loses the rest of its words too. Both flags are
  // cleared with the pointers, because after a fabric reset the engine drops the rest of an open read unoffered.
  always_ff @(posedge clk_bridge) begin
    if (core_rst || core_clear) begin
      group_open_q <= 1'b0;
    end else if (take) begin
      group_open_q <= !frsp.last;
    end
  end

  always_ff @(posedge clk_bridge) begin
    if (core_rst || core_clear || (take && frsp.last)) begin
      skip_q <= 1'b0;
    end else if (!core_run && (group_open_q || (take && !frsp.last))) begin
      skip_q <= 1'b1;
    end
  end
  assign write_next = write_q + 7'd1;

  always_ff @(posedge clk_bridge) begin
    if (core_clear) begin
      write_q <= 7'd0;
      write_gray_q <= 7'd0;
    end else if (push) begin
      write_q <= write_next;
      write_gray_q <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_bridge) begin
    if (push) begin
      side_q[write_q[5:0]] <= {frsp.kind, frsp.id, frsp.last};
    end
  end

  // storage, written on the core side and read on the fab side
  ccp_fifo_ram_64x64 u_ram_0 (
    .write_clk  (clk_bridge),
    .write      (push),
    .write_addr (write_q[5:0]),
    .write_data (frsp.data[63:0]),
    .read_clk   (clk_fab_gated),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (head_data[63:0])
  );

  ccp_fifo_ram_64x64 u_ram_1 (
    .write_clk  (clk_bridge),
    .write      (push),
    .write_addr (write_q[5:0]),
    .write_data (frsp.data[127:64]),
    .read_clk   (clk_fab_gated),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (head_data[127:64])
  );

  ccp_fifo_ram_64x64 u_ram_2 (
    .write_clk  (clk_bridge),
    .write      (push),
    .write_addr (write_q[5:0]),
    .write_data (frsp.data[191:128]),
    .read_clk   (clk_fab_gated),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (head_data[191:128])
  );

  ccp_fifo_ram_64x64 u_ram_3 (
    .write_clk  (clk_bridge),
    .write      (push),
    .write_addr (write_q[5:0]),
    .write_data (frsp.data[255:192]),
    .read_clk   (clk_fab_gated),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (head_data[255:192])
  );

  // fab side, the macro output is the head and is read again while it waits
  ccp_sync #(.WIDTH(7)) u_write_sync (
    .clk (clk_fab),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  assign available = (next_gray_q != write_gray_seen);
  // rs_pop follows fab_rsp_ready in the same cycle, so the address mux sits on the port's input path
  assign hold = held_q && !rs_pop;
  assign issue = !hold && available && fab_run;
  assign read = hold || issue;
  assign read_addr = hold ? current_q[5:0] : next_q[5:0];
  assign next_after = next_q + 7'd1;

  always_comb begin
    next_d = next_q;
    current_d = current_q;
    held_d = hold;
    if (issue) begin
      next_d = next_after;
      current_d = next_q;
      held_d = 1'b1;
    end
    release_d = held_d ? current_d : next_d;
  end

  always_ff @(posedge clk_fab_gated) begin
    if (fab_clear) begin
      next_q <= 7'd0;
      next_gray_q <= 7'd0;
      current_q <= 7'd0;
      held_q <= 1'b0;
      release_gray_q <= 7'd0;
    end else begin
      next_q <= next_d;
      next_gray_q <= next_d ^ (next_d >> 1);
      current_q <= current_d;
      held_q <= held_d;
      release_gray_q <= release_d ^ (release_d >> 1);
    end
  end

  assign head_side = side_q[current_q[5:0]];
  assign rs_valid = held_q;
  assign rs_word.kind = head_side[7:6];
  assign rs_word.id = head_side[5:1];
  assign rs_word.data = head_data;
  assign rs_word.last = head_side[0];

  assign fab_pending = available || held_q;
  assign core_pointer_zero = (write_gray_seen == 7'd0);

endmodule

module ccp_bridge_req (
  input  logic clk_core,
  input  logic clk_bridge,
  input  logic clk_fab,
  input  logic clk_fab_gated,
  input  logic en_bridge_q,
  input  logic core_run,
  input  logic core_clear,
  input  logic fab_run,
  input  logic fab_clear,

  input  logic rq_push,
  input  ccp_pkg::freq_t rq_word,
  output logic [4:0] rq_used,

  output logic freq_valid,
  input  logic freq_ready,
  output ccp_pkg::freq_t freq,

  output logic core_pending,
  output logic core_pointer_zero
);

  ccp_pkg::freq_t entry_q [16];
  logic [4:0] write_q;
  logic [4:0] write_next;
  logic [4:0] write_gray_q;
  logic [4:0] write_gray_seen;
  logic [4:0] read_q;
  logic [4:0] read_next;
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_seen;
  logic [4:0] read_seen;
  logic push;
  logic pop;
  logic available;

  // fab side, push
  ccp_sync #(.WIDTH(5)) u_read_sync (
    .clk (clk_fab),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  ccp_gray_to_binary #(.WIDTH(5)) u_read_binary (
    .gray   (read_gray_seen),
    .binary (read_seen)
  );

  assign push = rq_push && fab_run;
  assign write_next = write_q + 5'd1;
  assign rq_used = write_q - read_seen;

  always_ff @(posedge clk_fab_gated) begin
    if (fab_clear) begin
      write_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else if (push) begin
      write_q <= write_next;
      write_gray_q <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_fab_gated) begin
    if (push) begin
      entry_q[write_q[3:0]] <= rq_word;
    end
  end

  // core side, pop on open bridge cycles
  ccp_sync #(.WIDTH(5)) u_write_sync (
    .clk (clk_core),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  assign available = (read_gray_q != write_gray_seen);
  assign freq_valid = en_bridge_q && core_run && available;
  assign freq = entry_q[read_q[3:0]];
  assign pop = freq_valid && freq_ready;
  assign read_next = read_q + 5'd1;

  always_ff @(posedge clk_bridge) begin
    if (core_clear) begin
      read_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else if (pop) begin
      read_q <= read_next;
      read_gray_q <= read_next ^ (read_next >> 1);
    end
  end

  assign core_pending = available;
  assign core_pointer_zero = (read_gray_seen == 5'd0);

endmodule

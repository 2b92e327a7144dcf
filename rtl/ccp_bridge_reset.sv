module ccp_bridge_reset (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic core_rst,
  input  logic fab_rst,
  input  logic core_rst_n_pin,
  input  logic fab_rst_n_pin,
  input  logic en_bridge_q,
  input  logic en_fab_q,
  input  logic core_pointers_zero,

  output logic core_run,
  output logic core_clear,
  output logic core_busy,
  output logic fab_orphan,

  output logic fab_run,
  output logic fab_clear,
  output logic fab_busy,
  output logic core_reset_seen
);

  localparam logic [1:0] CORE_RUN = 2'b00;
  localparam logic [1:0] CORE_HALT = 2'b01;
  localparam logic [1:0] CORE_CLEAR = 2'b11;
  localparam logic [1:0] CORE_RELEASE = 2'b10;

  localparam logic [1:0] FAB_RUN = 2'b00;
  localparam logic [1:0] FAB_HALT = 2'b01;
  localparam logic [1:0] FAB_ACK = 2'b11;

  logic [1:0] core_state_q;
  logic [1:0] core_state_next;
  logic [1:0] clear_count_q;
  logic stop_q;
  logic fab_cause_q;
  logic fab_rst_n_seen;
  logic fab_reset_seen;
  logic fab_request_seen;
  logic fab_ack_seen;
  logic fab_cause_now;
  logic core_cause;

  logic [1:0] fab_state_q;
  logic [1:0] fab_state_next;
  logic fab_request_q;
  logic core_rst_n_seen;
  logic core_stop_seen;
  logic fab_cause;

  // other domain's pin and flags, taken in through synchronizers on both edges
  ccp_sync u_fab_pin_sync (
    .clk (clk_core),
    .d   (fab_rst_n_pin),
    .q   (fab_rst_n_seen)
  );

  ccp_sync u_fab_request_sync (
    .clk (clk_core),
    .d   (fab_request_q),
    .q   (fab_request_seen)
  );

  ccp_sync u_fab_ack_sync (
    .clk (clk_core),
    .d   (fab_state_q[1]),
    .q   (fab_ack_seen)
  );

  ccp_sync u_core_pin_sync (
    .clk (clk_fab),
    .d   (core_rst_n_pin),
    .q   (core_rst_n_seen)
  );

  ccp_sync u_core_stop_sync (
    .clk (clk_fab),
    .d   (stop_q),
    .q   (core_stop_seen)
  );

  assign fab_reset_seen = ~fab_rst_n_seen;
  assign core_reset_seen = ~core_rst_n_seen;

  // core side stops, clears once the fab side has stopped, releases and runs
  assign fab_cause_now = fab_reset_seen | fab_request_seen;
  assign core_cause = core_rst | fab_cause_now;

  always_comb begin
    core_state_next = core_state_q;
    case (core_state_q)
      CORE_RUN: begin
        if (core_cause) begin
          core_state_next = CORE_HALT;
        end
      end
      CORE_HALT: begin
        if (stop_q && fab_ack_seen) begin
          core_state_next = CORE_CLEAR;
        end
      end
      CORE_CLEAR: begin
        if (en_bridge_q && (clear_count_q == 2'd3) && fab_ack_seen && !core_cause) begin
          core_state_next = CORE_RELEASE;
        end
      end
      default: begin
        if (!fab_ack_seen) begin
          core_state_next = CORE_RUN;
        end
      end
    endcase
  end

  // The handshake is four-phase across a core reset too. A reset in CORE_RELEASE, while the acknowledge of the
  // previous stop is still high, raises stop only after that acknowledge has fallen, because a slow fab_clk can
  // miss a stop that is dropped again on the stale acknowledge.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      stop_q <= stop_q || !fab_ack_seen;
    end else begin
      stop_q <= (core_state_next == CORE_HALT || core_state_next == CORE_CLEAR) && (stop_q || !fab_ack_seen);
    end
  end

  // the clear is held for four clocked edges
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_state_q <= CORE_HALT;
      clear_count_q <= 2'd0;
      fab_cause_q <= 1'b0;
    end else begin
      core_state_q <= core_state_next;
      if (core_state_q != CORE_CLEAR) begin
        clear_count_q <= 2'd0;
      end else if (en_bridge_q && (clear_count_q != 2'd3)) begin
        clear_count_q <= clear_count_q + 2'd1;
      end
      fab_cause_q <= (core_state_next != CORE_RUN) && (fab_cause_q || fab_cause_now);
    end
  end

  assign core_run = (core_state_q == CORE_RUN) && !core_cause;
  assign core_clear = (core_state_q == CORE_CLEAR);
  assign core_busy = (core_state_q != CORE_RUN);
  // Orphans are marked from the cycle in which the fab reset is seen until the bridge runs again, while the bridge
  // drops every word. A level is used because the engine clock can still be gated in the first cycles.
  assign fab_orphan = fab_cause_now || fab_cause_q;

  // fab side stops, clears once the core side has stopped, acknowledges and runs
  assign fab_cause = fab_rst | core_reset_seen | core_stop_seen;

  always_comb begin
    fab_state_next = fab_state_q;
    case (fab_state_q)
      FAB_RUN: begin
        if (fab_cause) begin
          fab_state_next = FAB_HALT;
        end
      end
      FAB_HALT: begin
        if (core_stop_seen && en_fab_q) begin
          fab_state_next = FAB_ACK;
        end
      end
      default: begin
        if (!core_stop_seen && core_pointers_zero && !core_reset_seen) begin
          fab_state_next = FAB_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      fab_state_q <= FAB_HALT;
      fab_request_q <= 1'b1;
    end else begin
      fab_state_q <= fab_state_next;
      fab_request_q <= 1'b0;
    end
  end

  assign fab_run = (fab_state_q == FAB_RUN) && !fab_rst && !core_reset_seen;
  assign fab_clear = (fab_state_q == FAB_HALT) && core_stop_seen;
  assign fab_busy = (fab_state_q != FAB_RUN);

endmodule

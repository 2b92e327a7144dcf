module ccp_clock_ctrl (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic fab_rst_n,

  output logic clk_core,
  output logic clk_fab,
  output logic clk_mesh,
  output logic clk_engine,
  output logic clk_sf,
  output logic clk_lc,
  output logic clk_bridge,
  output logic clk_fab_gated,
  output logic core_rst,
  output logic fab_rst,

  output logic en_mesh_q,
  output logic en_engine_q,
  output logic en_sf_q,
  output logic en_lc_q,
  output logic en_bridge_q,
  output logic en_fab_q,

  input  logic [3:0] pace_num,
  input  logic [3:0] pace_den,
  input  logic [5:0] gate_force,

  input  logic wake_mesh_port,
  input  logic rx_pending,
  input  logic wake_mesh,
  input  logic wake_engine,
  input  logic wake_sf,
  input  logic wake_lc,
  input  logic wake_bridge,
  input  logic pace_override,
  input  logic bridge_core_pending,
  input  logic bridge_core_busy,
  input  logic wake_fab_port,
  input  logic bridge_fab_pending,
  input  logic bridge_fab_busy
);

  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic [3:0] pace_count_q;
  logic pace_every_cycle;
  logic pace_open;
  logic pace_wrap;
  logic fab_force;
  logic core_wake_rx;

  // scan clock muxes at the domain roots
  ccp_clock_mux u_mux_core (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .test_mode      (scan_mode),
    .clk            (clk_core)
  );

  ccp_clock_mux u_mux_fab (
    .functional_clk (fab_clk),
    .test_clk       (scan_clk),
    .test_mode      (scan_mode),
    .clk            (clk_fab)
  );

  // domain resets
  ccp_reset_sync u_core_rst_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  ccp_reset_sync u_fab_rst_sync (
    .clk        (clk_fab),
    .rst_n      (fab_rst_n),
    .rst_n_sync (fab_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign fab_rst = ~fab_rst_n_sync;

  // bridge pace pattern, num open cycles out of every den
  assign pace_every_cycle = (pace_num == 4'd0) || (pace_den == 4'd0) || (pace_num >= pace_den);
  assign pace_open = pace_every_cycle || (pace_count_q < pace_num);
  assign pace_wrap = (pace_count_q >= pace_den - 4'd1) || (pace_den == 4'd0);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pace_count_q <= 4'd0;
    end else if (pace_wrap) begin
      pace_count_q <= 4'd0;
    end else begin
      pace_count_q <= pace_count_q + 4'd1;
    end
  end

  // gate enables, one cycle ahead of the gated edge
  assign core_wake_rx = rx_pending | bridge_core_pending;

  always_ff @(posedge clk_core) begin
    en_mesh_q <= core_rst | gate_force[0] | wake_mesh | wake_mesh_port;
    // the engine also runs while the bridge restarts, so that it sees fab_orphan
    en_engine_q <= core_rst | gate_force[1] | wake_engine | core_wake_rx | bridge_core_busy;
    en_sf_q <= core_rst | gate_force[2] | wake_sf | core_wake_rx;
    en_lc_q <= core_rst | gate_force[3] | wake_lc | core_wake_rx;
    // the bridge reset and the override come after the pattern, so neither waits for an open cycle
    en_bridge_q <= core_rst | bridge_core_busy | pace_override | ((wake_bridge | bridge_core_pending | gate_force[4]) & pace_open);
  end

  ccp_sync u_fab_force_sync (
    .clk (clk_fab),
    .d   (gate_force[5]),
    .q   (fab_force)
  );

  always_ff @(posedge clk_fab) begin
    en_fab_q <= fab_rst | fab_force | wake_fab_port | bridge_fab_pending | bridge_fab_busy;
  end

  // regional gates, held open in shift by scan_en
  ccp_clock_gate u_gate_mesh (
    .clk         (clk_core),
    .enable      (en_mesh_q),
    .test_enable (scan_en),
    .gated_clk   (clk_mesh)
  );

  ccp_clock_gate u_gate_engine (
    .clk         (clk_core),
    .enable      (en_engine_q),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  ccp_clock_gate u_gate_sf (
    .clk         (clk_core),
    .enable      (en_sf_q),
    .test_enable (scan_en),
    .gated_clk   (clk_sf)
  );

  ccp_clock_gate u_gate_lc (
    .clk         (clk_core),
    .enable      (en_lc_q),
    .test_enable (scan_en),
    .gated_clk   (clk_lc)
  );

  ccp_clock_gate u_gate_bridge (
    .clk         (clk_core),
    .enable      (en_bridge_q),
    .test_enable (scan_en),
    .gated_clk   (clk_bridge)
  );

  ccp_clock_gate u_gate_fab (
    .clk         (clk_fab),
    .enable      (en_fab_q),
    .test_enable (scan_en),
    .gated_clk   (clk_fab_gated)
  );

endmodule

module ccp #(
  parameter int TRACKER_DEPTH = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic fab_clk,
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

  output logic mesh_txreq_flitv,
  output logic [49:0] mesh_txreq_flit,
  input  logic mesh_txreq_lcrdv,
  input  logic mesh_rxsnp_flitv,
  input  logic [49:0] mesh_rxsnp_flit,
  output logic mesh_rxsnp_lcrdv,
  input  logic mesh_rxrsp_flitv,
  input  logic [22:0] mesh_rxrsp_flit,
  output logic mesh_rxrsp_lcrdv,
  output logic mesh_txrsp_flitv,
  output logic [22:0] mesh_txrsp_flit,
  input  logic mesh_txrsp_lcrdv,
  input  logic mesh_rxdat_flitv,
  input  logic [311:0] mesh_rxdat_flit,
  output logic mesh_rxdat_lcrdv,
  output logic mesh_txdat_flitv,
  output logic [311:0] mesh_txdat_flit,
  input  logic mesh_txdat_lcrdv,
  output logic mesh_txlinkactivereq,
  input  logic mesh_txlinkactiveack,
  input  logic mesh_rxlinkactivereq,
  output logic mesh_rxlinkactiveack
);

  import ccp_pkg::*;

  logic clk_core;
  logic clk_fab;
  logic clk_mesh;
  logic clk_engine;
  logic clk_sf;
  logic clk_lc;
  logic clk_bridge;
  logic clk_fab_gated;
  logic core_rst;
  logic fab_rst;
  logic en_mesh_q;
  logic en_engine_q;
  logic en_sf_q;
  logic en_lc_q;
  logic en_bridge_q;
  logic en_fab_q;

  cfg_t cfg;
  logic init_done;
  logic wake_mesh_port;
  logic rx_pending;
  logic wake_mesh;
  logic wake_engine;
  logic wake_sf;
  logic wake_lc;
  logic wake_bridge;
  logic wake_fab;
  logic pace_override;

  logic snp_valid;
  logic snp_ready;
  snp_flit_t snp;
  logic rsp_valid;
  logic rsp_ready;
  rsp_flit_t rsp;
  logic dat_valid;
  logic dat_ready;
  dat_flit_t dat;
  logic txreq_valid;
  logic txreq_ready;
  req_flit_t txreq;
  logic txrsp_valid;
  logic txrsp_ready;
  rsp_flit_t txrsp;
  logic txdat_valid;
  logic txdat_ready;
  dat_flit_t txdat;
  logic [3:0] snoops_held;
  logic [4:0] txrsp_credits;
  logic [4:0] txdat_credits;
  logic [2:0] reserve_rsp;
  logic [2:0] reserve_dat;
  logic cfg_clear;

  logic freq_valid;
  logic freq_ready;
  freq_t freq;
  logic fwdat_valid;
  logic fwdat_ready;
  fwdat_t fwdat;
  logic frsp_valid;
  logic frsp_ready;
  frsp_t frsp;
  logic fab_orphan;
  logic orphans_left;
  logic bridge_core_pending;
  logic bridge_core_busy;

  logic fab_run;
  logic core_reset_seen;
  logic init_done_seen;
  logic orphans_seen;
  logic rq_push;
  freq_t rq_word;
  logic [4:0] rq_used;
  logic wd_push;
  logic [255:0] wd_data;
  logic [31:0] wd_strb;
  logic wd_partial;
  logic wd_last;
  logic wd_room;
  logic rs_valid;
  frsp_t rs_word;
  logic rs_pop;
  logic bridge_fab_pending;
  logic bridge_fab_busy;

  // chains are stitched after placement, with each output gated by scan_mode
  assign scan_out = 8'd0;

  ccp_clock_ctrl u_clock_ctrl (
    .core_clk            (core_clk),
    .fab_clk             (fab_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .core_rst_n          (core_rst_n),
    .fab_rst_n           (fab_rst_n),
    .clk_core            (clk_core),
    .clk_fab             (clk_fab),
    .clk_mesh            (clk_mesh),
    .clk_engine          (clk_engine),
    .clk_sf              (clk_sf),
    .clk_lc              (clk_lc),
    .clk_bridge          (clk_bridge),
    .clk_fab_gated       (clk_fab_gated),
    .core_rst            (core_rst),
    .fab_rst             (fab_rst),
    .en_mesh_q           (en_mesh_q),
    .en_engine_q         (en_engine_q),
    .en_sf_q             (en_sf_q),
    .en_lc_q             (en_lc_q),
    .en_bridge_q         (en_bridge_q),
    .en_fab_q            (en_fab_q),
    .pace_num            (cfg.pace_num),
    .pace_den            (cfg.pace_den),
    .gate_force          (cfg.gate_force),
    .wake_mesh_port      (wake_mesh_port),
    .rx_pending          (rx_pending),
    .wake_mesh           (wake_mesh),
    .wake_engine         (wake_engine),
    .wake_sf             (wake_sf),
    .wake_lc             (wake_lc),
    .wake_bridge         (wake_bridge),
    .pace_override       (pace_override),
    .bridge_core_pending (bridge_core_pending),
    .bridge_core_busy    (bridge_core_busy),
    .wake_fab_port       (wake_fab),
    .bridge_fab_pending  (bridge_fab_pending),
    .bridge_fab_busy     (bridge_fab_busy)
  );

  ccp_mesh_port u_mesh_port (
    .clk_core             (clk_core),
    .clk_mesh             (clk_mesh),
    .rst                  (core_rst),
    .en_mesh_q            (en_mesh_q),
    .init_done            (init_done),
    .mesh_txreq_flitv     (mesh_txreq_flitv),
    .mesh_txreq_flit      (mesh_txreq_flit),
    .mesh_txreq_lcrdv     (mesh_txreq_lcrdv),
    .mesh_rxsnp_flitv     (mesh_rxsnp_flitv),
    .mesh_rxsnp_flit      (mesh_rxsnp_flit),
    .mesh_rxsnp_lcrdv     (mesh_rxsnp_lcrdv),
    .mesh_rxrsp_flitv     (mesh_rxrsp_flitv),
    .mesh_rxrsp_flit      (mesh_rxrsp_flit),
    .mesh_rxrsp_lcrdv     (mesh_rxrsp_lcrdv),
    .mesh_txrsp_flitv     (mesh_txrsp_flitv),
    .mesh_txrsp_flit      (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv     (mesh_txrsp_lcrdv),
    .mesh_rxdat_flitv     (mesh_rxdat_flitv),
    .mesh_rxdat_flit      (mesh_rxdat_flit),
    .mesh_rxdat_lcrdv     (mesh_rxdat_lcrdv),
    .mesh_txdat_flitv     (mesh_txdat_flitv),
    .mesh_txdat_flit      (mesh_txdat_flit),
    .mesh_txdat_lcrdv     (mesh_txdat_lcrdv),
    .mesh_txlinkactivereq (mesh_txlinkactivereq),
    .mesh_txlinkactiveack (mesh_txlinkactiveack),
    .mesh_rxlinkactivereq (mesh_rxlinkactivereq),
    .mesh_rxlinkactiveack (mesh_rxlinkactiveack),
    .snp_valid            (snp_valid),
    .snp_ready            (snp_ready),
    .snp                  (snp),
    .snoops_held          (snoops_held),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp                  (rsp),
    .dat_valid            (dat_valid),
    .dat_ready            (dat_ready),
    .dat                  (dat),
    .txreq_valid          (txreq_valid),
    .txreq_ready          (txreq_ready),
    .txreq                (txreq),
    .txrsp_valid          (txrsp_valid),
    .txrsp_ready          (txrsp_ready),
    .txrsp                (txrsp),
    .txdat_valid          (txdat_valid),
    .txdat_ready          (txdat_ready),
    .txdat                (txdat),
    .txrsp_credits        (txrsp_credits),
    .txdat_credits        (txdat_credits),
    .reserve_rsp          (reserve_rsp),
    .reserve_dat          (reserve_dat),
    .cfg_clear            (cfg_clear),
    .cfg                  (cfg),
    .wake_mesh_port       (wake_mesh_port),
    .rx_pending           (rx_pending)
  );

  ccp_engine #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_engine (
    .clk_engine    (clk_engine),
    .clk_sf        (clk_sf),
    .clk_lc        (clk_lc),
    .rst           (core_rst),
    .en_engine_q   (en_engine_q),
    .en_sf_q       (en_sf_q),
    .en_lc_q       (en_lc_q),
    .wake_engine   (wake_engine),
    .wake_sf       (wake_sf),
    .wake_lc       (wake_lc),
    .wake_mesh     (wake_mesh),
    .wake_bridge   (wake_bridge),
    .cfg           (cfg),
    .init_done     (init_done),
    .snp_valid     (snp_valid),
    .snp_ready     (snp_ready),
    .snp           (snp),
    .snoops_held   (snoops_held),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp           (rsp),
    .dat_valid     (dat_valid),
    .dat_ready     (dat_ready),
    .dat           (dat),
    .txreq_valid   (txreq_valid),
    .txreq_ready   (txreq_ready),
    .txreq         (txreq),
    .txrsp_valid   (txrsp_valid),
    .txrsp_ready   (txrsp_ready),
    .txrsp         (txrsp),
    .txdat_valid   (txdat_valid),
    .txdat_ready   (txdat_ready),
    .txdat         (txdat),
    .txrsp_credits (txrsp_credits),
    .txdat_credits (txdat_credits),
    .reserve_rsp   (reserve_rsp),
    .reserve_dat   (reserve_dat),
    .cfg_clear     (cfg_clear),
    .freq_valid    (freq_valid),
    .freq_ready    (freq_ready),
    .freq          (freq),
    .fwdat_valid   (fwdat_valid),
    .fwdat_ready   (fwdat_ready),
    .fwdat         (fwdat),
    .frsp_valid    (frsp_valid),
    .frsp_ready    (frsp_ready),
    .frsp          (frsp),
    .pace_override (pace_override),
    .fab_orphan    (fab_orphan),
    .orphans_left  (orphans_left)
  );

  ccp_bridge u_bridge (
    .clk_core        (clk_core),
    .clk_bridge      (clk_bridge),
    .clk_fab         (clk_fab),
    .clk_fab_gated   (clk_fab_gated),
    .core_rst        (core_rst),
    .fab_rst         (fab_rst),
    .core_rst_n_pin  (core_rst_n),
    .fab_rst_n_pin   (fab_rst_n),
    .en_bridge_q     (en_bridge_q),
    .en_fab_q        (en_fab_q),
    .freq_valid      (freq_valid),
    .freq_ready      (freq_ready),
    .freq            (freq),
    .fwdat_valid     (fwdat_valid),
    .fwdat_ready     (fwdat_ready),
    .fwdat           (fwdat),
    .frsp_valid      (frsp_valid),
    .frsp_ready      (frsp_ready),
    .frsp            (frsp),
    .fab_orphan      (fab_orphan),
    .orphans_left    (orphans_left),
    .init_done       (init_done),
    .core_pending    (bridge_core_pending),
    .core_busy       (bridge_core_busy),
    .fab_run         (fab_run),
    .core_reset_seen (core_reset_seen),
    .init_done_seen  (init_done_seen),
    .orphans_seen    (orphans_seen),
    .rq_push         (rq_push),
    .rq_word         (rq_word),
    .rq_used         (rq_used),
    .wd_push         (wd_push),
    .wd_data         (wd_data),
    .wd_strb         (wd_strb),
    .wd_partial      (wd_partial),
    .wd_last         (wd_last),
    .wd_room         (wd_room),
    .rs_valid        (rs_valid),
    .rs_word         (rs_word),
    .rs_pop          (rs_pop),
    .fab_pending     (bridge_fab_pending),
    .fab_busy        (bridge_fab_busy)
  );

  ccp_fabric_port u_fabric_port (
    .clk_fab         (clk_fab),
    .clk_fab_gated   (clk_fab_gated),
    .rst             (fab_rst),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_opcode  (fab_req_opcode),
    .fab_req_id      (fab_req_id),
    .fab_req_addr    (fab_req_addr),
    .fab_wdat_valid  (fab_wdat_valid),
    .fab_wdat_ready  (fab_wdat_ready),
    .fab_wdat_data   (fab_wdat_data),
    .fab_wdat_strb   (fab_wdat_strb),
    .fab_wdat_last   (fab_wdat_last),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_kind    (fab_rsp_kind),
    .fab_rsp_id      (fab_rsp_id),
    .fab_rsp_addr    (fab_rsp_addr),
    .fab_rsp_data    (fab_rsp_data),
    .fab_rsp_last    (fab_rsp_last),
    .fab_run         (fab_run),
    .core_reset_seen (core_reset_seen),
    .init_done_seen  (init_done_seen),
    .orphans_seen    (orphans_seen),
    .rq_push         (rq_push),
    .rq_word         (rq_word),
    .rq_used         (rq_used),
    .wd_push         (wd_push),
    .wd_data         (wd_data),
    .wd_strb         (wd_strb),
    .wd_partial      (wd_partial),
    .wd_last         (wd_last),
    .wd_room         (wd_room),
    .rs_valid        (rs_valid),
    .rs_word         (rs_word),
    .rs_pop          (rs_pop),
    .wake_fab        (wake_fab)
  );

endmodule

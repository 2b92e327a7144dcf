module ccp_mesh_port (
  input  logic clk_core,
  input  logic clk_mesh,
  input  logic rst,
  input  logic en_mesh_q,
  input  logic init_done,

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
  output logic mesh_rxlinkactiveack,

  output logic snp_valid,
  input  logic snp_ready,
  output ccp_pkg::snp_flit_t snp,
  output logic [3:0] snoops_held,
  output logic rsp_valid,
  input  logic rsp_ready,
  output ccp_pkg::rsp_flit_t rsp,
  output logic dat_valid,
  input  logic dat_ready,
  output ccp_pkg::dat_flit_t dat,
  input  logic txreq_valid,
  output logic txreq_ready,
  input  ccp_pkg::req_flit_t txreq,
  input  logic txrsp_valid,
  output logic txrsp_ready,
  input  ccp_pkg::rsp_flit_t txrsp,
  input  logic txdat_valid,
  output logic txdat_ready,
  input  ccp_pkg::dat_flit_t txdat,
  output logic [4:0] txrsp_credits,
  output logic [4:0] txdat_credits,
  output logic [2:0] reserve_rsp,
  output logic [2:0] reserve_dat,
  input  logic cfg_clear,

  output ccp_pkg::cfg_t cfg,
  output logic wake_mesh_port,
  output logic rx_pending
);

  import ccp_pkg::*;

  logic rx_request_q;
  logic rx_ack_q;
  logic tx_request_q;
  logic tx_ack_q;
  logic rx_run;
  logic tx_run;

  logic snp_in_valid;
  logic snp_head_valid;
  logic [SNP_W-1:0] snp_head;
  logic snp_pop;
  logic [3:0] snp_queued;
  logic rsp_in_valid;
  logic rsp_head_valid;
  logic [RSP_W-1:0] rsp_head;
  logic rsp_pop;
  logic dat_in_valid;
  logic dat_head_valid;
  logic [DAT_W-1:0] dat_head;
  dat_flit_t dat_head_flit;
  logic dat_pop;

  logic cfg_head;
  logic cfg_take;
  logic [7:0] cfg_addr;
  logic [7:0] cfg_value;
  rsp_flit_t cfg_ack;
  cfg_t cfg_q;

  logic txreq_load;
  logic txrsp_channel_ready;
  logic txrsp_load;
  rsp_flit_t txrsp_flit;
  logic txdat_load;
  logic snoop_first;
  logic reserve_rsp_now;
  logic reserve_dat_now;
  logic [5:0] reserve_rsp_q;
  logic [5:0] reserve_dat_q;
  logic [2:0] reserve_rsp_count_q;
  logic [2:0] reserve_dat_count_q;
  logic link_change;

  // link activation, free running
  always_ff @(posedge clk_core) begin
    if (rst) begin
      rx_request_q <= 1'b0;
      tx_ack_q <= 1'b0;
      rx_ack_q <= 1'b0;
      tx_request_q <= 1'b0;
    end else begin
      rx_request_q <= mesh_rxlinkactivereq;
      tx_ack_q <= mesh_txlinkactiveack;
      rx_ack_q <= init_done && rx_request_q;
      tx_request_q <= init_done;
    end
  end

  assign rx_run = rx_request_q && rx_ack_q;
  assign tx_run = tx_request_q && tx_ack_q;
  assign mesh_txlinkactivereq = tx_request_q && !rst;
  assign mesh_rxlinkactiveack = rx_ack_q && !rst;

  // receive channels
  ccp_mesh_rx_channel #(.WIDTH(SNP_W), .INDEX_W(3)) u_rxsnp (
    .clk_core   (clk_core),
    .clk_mesh   (clk_mesh),
    .rst        (rst),
    .link_run   (rx_run),
    .flitv      (mesh_rxsnp_flitv),
    .flit       (mesh_rxsnp_flit),
    .lcrdv      (mesh_rxsnp_lcrdv),
    .in_valid   (snp_in_valid),
    .head_valid (snp_head_valid),
    .queued     (snp_queued),
    .head       (snp_head),
    .pop        (snp_pop)
  );

  ccp_mesh_rx_channel #(.WIDTH(RSP_W), .INDEX_W(2)) u_rxrsp (
    .clk_core   (clk_core),
    .clk_mesh   (clk_mesh),
    .rst        (rst),
    .link_run   (rx_run),
    .flitv      (mesh_rxrsp_flitv),
    .flit       (mesh_rxrsp_flit),
    .lcrdv      (mesh_rxrsp_lcrdv),
    .in_valid   (rsp_in_valid),
    .head_valid (rsp_head_valid),
    .queued     (),
    .head       (rsp_head),
    .pop        (rsp_pop)
  );

  ccp_mesh_rx_channel #(.WIDTH(DAT_W), .INDEX_W(2)) u_rxdat (
    .clk_core   (clk_core),
    .clk_mesh   (clk_mesh),
    .rst        (rst),
    .link_run   (rx_run),
    .flitv      (mesh_rxdat_flitv),
    .flit       (mesh_rxdat_flit),
    .lcrdv      (mesh_rxdat_lcrdv),
    .in_valid   (dat_in_valid),
    .head_valid (dat_head_valid),
    .queued     (),
    .head       (dat_head),
    .pop        (dat_pop)
  );

  // queue heads toward the engine, valid only on clocked mesh cycles
  assign snp_valid = en_mesh_q && snp_head_valid;
  assign snp = snp_head;
  assign snp_pop = snp_valid && snp_ready;
  assign snoops_held = 4'(snp_in_valid) + snp_queued;

  assign rsp_valid = en_mesh_q && rsp_head_valid;
  assign rsp = rsp_head;
  assign rsp_pop = rsp_valid && rsp_ready;

  // configuration writes are taken here, in their place in the rxdat order
  assign dat_head_flit = dat_head;
  assign cfg_head = dat_head_valid && (dat_head_flit.opcode == DAT_CFG_WRITE);
  assign dat_valid = en_mesh_q && dat_head_valid && !cfg_head;
  assign dat = dat_head_flit;
  assign cfg_take = cfg_head && txrsp_channel_ready && cfg_clear;
  assign dat_pop = (dat_valid && dat_ready) || cfg_take;

  assign cfg_addr = dat_head_flit.data[7:0];
  assign cfg_value = dat_head_flit.data[39:32];

  always_ff @(posedge clk_mesh) begin
    if (rst) begin
      cfg_q.pace_num <= 4'd1;
      cfg_q.pace_den <= 4'd1;
      cfg_q.gate_force <= 6'd0;
      cfg_q.tracker_limit <= 5'd0;
    end else if (cfg_take) begin
      if (cfg_addr == CFG_PACE) begin
        cfg_q.pace_num <= cfg_value[3:0];
        cfg_q.pace_den <= cfg_value[7:4];
      end
      if (cfg_addr == CFG_GATE_FORCE) begin
        cfg_q.gate_force <= cfg_value[5:0];
      end
      if (cfg_addr == CFG_TRACKER_LIMIT) begin
        cfg_q.tracker_limit <= cfg_value[4:0];
      end
    end
  end

  assign cfg = cfg_q;

  assign cfg_ack.opcode = RSP_CFG_ACK;
  assign cfg_ack.txnid = dat_head_flit.txnid;
  assign cfg_ack.dbid = '0;
  assign cfg_ack.pass_dirty = 1'b0;
  assign cfg_ack.state = ST_I;

  // transmit channels
  assign txreq_load = txreq_valid && txreq_ready;

  ccp_mesh_tx_channel #(.WIDTH(REQ_W)) u_txreq (
    .clk_core  (clk_core),
    .clk_mesh  (clk_mesh),
    .rst       (rst),
    .en_mesh_q (en_mesh_q),
    .link_up   (tx_request_q),
    .link_run  (tx_run),
    .lcrdv     (mesh_txreq_lcrdv),
    .flitv     (mesh_txreq_flitv),
    .flit      (mesh_txreq_flit),
    .ready     (txreq_ready),
    .credits   (),
    .load      (txreq_load),
    .load_flit (txreq)
  );

  // CfgAck goes ahead of the engine unless it waits for older snoops
  assign txrsp_ready = txrsp_channel_ready && !(cfg_head && cfg_clear);
  assign txrsp_load = cfg_take || (txrsp_valid && txrsp_ready);
  assign txrsp_flit = cfg_take ? cfg_ack : txrsp;

  ccp_mesh_tx_channel #(.WIDTH(RSP_W)) u_txrsp (
    .clk_core  (clk_core),
    .clk_mesh  (clk_mesh),
    .rst       (rst),
    .en_mesh_q (en_mesh_q),
    .link_up   (tx_request_q),
    .link_run  (tx_run),
    .lcrdv     (mesh_txrsp_lcrdv),
    .flitv     (mesh_txrsp_flitv),
    .flit      (mesh_txrsp_flit),
    .ready     (txrsp_channel_ready),
    .credits   (txrsp_credits),
    .load      (txrsp_load),
    .load_flit (txrsp_flit)
  );

  assign txdat_load = txdat_valid && txdat_ready;

  ccp_mesh_tx_channel #(.WIDTH(DAT_W)) u_txdat (
    .clk_core  (clk_core),
    .clk_mesh  (clk_mesh),
    .rst       (rst),
    .en_mesh_q (en_mesh_q),
    .link_up   (tx_request_q),
    .link_run  (tx_run),
    .lcrdv     (mesh_txdat_lcrdv),
    .flitv     (mesh_txdat_flitv),
    .flit      (mesh_txdat_flit),
    .ready     (txdat_ready),
    .credits   (txdat_credits),
    .load      (txdat_load),
    .load_flit (txdat)
  );

  // snoop credit reservations
  // A snoop sampled with no older snoop queued keeps the credits it found at edge 0 for the seven
  // cycles of its bound. The reservation then lapses, because a later answer was contended anyway,
  // and a sender that waited longer could wait on a snoop that is itself waiting for that sender.
  assign snoop_first = snp_in_valid && (snp_queued == '0);
  assign reserve_rsp_now = snoop_first && (txrsp_credits != 5'd0);
  assign reserve_dat_now = snoop_first && (txdat_credits >= 5'd2);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      reserve_rsp_q <= '0;
      reserve_dat_q <= '0;
      reserve_rsp_count_q <= '0;
      reserve_dat_count_q <= '0;
    end else begin
      reserve_rsp_q <= {reserve_rsp_q[4:0], reserve_rsp_now};
      reserve_dat_q <= {reserve_dat_q[4:0], reserve_dat_now};
      reserve_rsp_count_q <= reserve_rsp_count_q + 3'(reserve_rsp_now) - 3'(reserve_rsp_q[5]);
      reserve_dat_count_q <= reserve_dat_count_q + 3'(reserve_dat_now) - 3'(reserve_dat_q[5]);
    end
  end

  assign reserve_rsp = reserve_rsp_count_q + 3'(reserve_rsp_now);
  assign reserve_dat = reserve_dat_count_q + 3'(reserve_dat_now);

  // wake terms, with raw inputs from mesh registers so that a flit captured at one edge is queued at the next
  assign link_change = (mesh_rxlinkactivereq != rx_request_q) || (mesh_txlinkactiveack != tx_ack_q);
  assign rx_pending = snp_in_valid || rsp_in_valid || dat_in_valid || snp_head_valid || rsp_head_valid || dat_head_valid;
  assign wake_mesh_port = mesh_rxsnp_flitv || mesh_rxrsp_flitv || mesh_rxdat_flitv || mesh_txreq_lcrdv || mesh_txrsp_lcrdv || mesh_txdat_lcrdv || link_change || rx_pending;

endmodule

module ccp_port_checks
  import ccp_pkg::*;
  import ccp_bench_pkg::*;
(
  input logic core_clk,
  input logic fab_clk,
  input logic core_rst_n,
  input logic fab_rst_n,
  input logic mesh_txreq_flitv,
  input logic [REQ_W-1:0] mesh_txreq_flit,
  input logic mesh_txreq_lcrdv,
  input logic mesh_rxsnp_flitv,
  input logic mesh_rxsnp_lcrdv,
  input logic mesh_rxrsp_flitv,
  input logic mesh_rxrsp_lcrdv,
  input logic mesh_txrsp_flitv,
  input logic [RSP_W-1:0] mesh_txrsp_flit,
  input logic mesh_txrsp_lcrdv,
  input logic mesh_rxdat_flitv,
  input logic mesh_rxdat_lcrdv,
  input logic mesh_txdat_flitv,
  input logic [DAT_W-1:0] mesh_txdat_flit,
  input logic mesh_txdat_lcrdv,
  input logic mesh_txlinkactivereq,
  input logic mesh_txlinkactiveack,
  input logic mesh_rxlinkactivereq,
  input logic mesh_rxlinkactiveack,
  input logic fab_req_valid,
  input logic fab_req_ready,
  input logic fab_wdat_valid,
  input logic fab_wdat_ready,
  input logic fab_rsp_valid,
  input logic fab_rsp_ready,
  input logic [1:0] fab_rsp_kind,
  input logic [FID_W-1:0] fab_rsp_id,
  input logic [ADDR_W-1:0] fab_rsp_addr,
  input logic [BEAT_W-1:0] fab_rsp_data,
  input logic fab_rsp_last,
  input logic [7:0] scan_out
);

  localparam int INIT_CYCLES = 256;

  // set once the resets have acted, so that a random start is not judged
  logic armed /* verilator public_flat_rw */ = 1'b0;

  // core domain: reset and initialization
  logic core_low_seen = 1'b1;
  int core_init_edges = 0;
  logic core_recent_reset = 1'b1;
  logic core_quiet;
  logic tx_link_run;
  logic rx_link_run;
  int transmit_credits [3] = '{0, 0, 0};
  int receive_credits [3] = '{0, 0, 0};
  logic [2:0] transmit_flits;
  logic [2:0] transmit_returns;
  logic [2:0] receive_flits;
  logic [2:0] receive_grants;

  assign core_quiet = core_low_seen || core_init_edges < INIT_CYCLES;
  assign tx_link_run = mesh_txlinkactivereq && mesh_txlinkactiveack;
  assign rx_link_run = mesh_rxlinkactivereq && mesh_rxlinkactiveack;
  assign transmit_flits = {mesh_txdat_flitv, mesh_txrsp_flitv, mesh_txreq_flitv};
  assign transmit_returns = {mesh_txdat_lcrdv, mesh_txrsp_lcrdv, mesh_txreq_lcrdv};
  assign receive_flits = {mesh_rxdat_flitv, mesh_rxrsp_flitv, mesh_rxsnp_flitv};
  assign receive_grants = {mesh_rxdat_lcrdv, mesh_rxrsp_lcrdv, mesh_rxsnp_lcrdv};

  always @(posedge core_clk) begin
    core_recent_reset <= !core_rst_n || core_low_seen;
    if (!core_rst_n) begin
      core_low_seen <= 1'b1;
      core_init_edges <= 0;
    end else begin
      core_low_seen <= 1'b0;
      if (core_init_edges < 100000) core_init_edges <= core_init_edges + 1;
    end
    for (int ch = 0; ch < 3; ch++) begin
      if (!tx_link_run) transmit_credits[ch] <= 0;
      else transmit_credits[ch] <= transmit_credits[ch] + int'(transmit_returns[ch]) - int'(transmit_flits[ch]);
      if (!rx_link_run) receive_credits[ch] <= 0;
      else receive_credits[ch] <= receive_credits[ch] + int'(receive_grants[ch]) - int'(receive_flits[ch]);
    end
  end

  // link layer
  transmit_request_credit : assert property (@(posedge core_clk) disable iff (!armed)
                                             mesh_txreq_flitv |-> tx_link_run && transmit_credits[0] > 0)
    else fail("txreq flit without a credit or outside RUN");
  transmit_response_credit : assert property (@(posedge core_clk) disable iff (!armed)
                                              mesh_txrsp_flitv |-> tx_link_run && transmit_credits[1] > 0)
    else fail("txrsp flit without a credit or outside RUN");
  transmit_data_credit : assert property (@(posedge core_clk) disable iff (!armed)
                                          mesh_txdat_flitv |-> tx_link_run && transmit_credits[2] > 0)
    else fail("txdat flit without a credit or outside RUN");
  receive_snoop_credits : assert property (@(posedge core_clk) disable iff (!armed) receive_credits[0] <= 8)
    else fail("more than 8 snoop credits granted");
  receive_response_credits : assert property (@(posedge core_clk) disable iff (!armed) receive_credits[1] <= 4)
    else fail("more than 4 response credits granted");
  receive_data_credits : assert property (@(posedge core_clk) disable iff (!armed) receive_credits[2] <= 4)
    else fail("more than 4 data credits granted");
  receive_snoop_flit : assert property (@(posedge core_clk) disable iff (!armed)
                                        mesh_rxsnp_flitv |-> receive_credits[0] > 0)
    else fail("bench sent a snoop without a credit");
  receive_response_flit : assert property (@(posedge core_clk) disable iff (!armed)
                                           mesh_rxrsp_flitv |-> receive_credits[1] > 0)
    else fail("bench sent a response without a credit");
  receive_data_flit : assert property (@(posedge core_clk) disable iff (!armed)
                                       mesh_rxdat_flitv |-> receive_credits[2] > 0)
    else fail("bench sent data without a credit");
  link_held : assert property (@(posedge core_clk) disable iff (!armed || core_recent_reset || !core_rst_n)
                               $past(mesh_txlinkactivereq) |-> mesh_txlinkactivereq)
    else fail("transmit link deactivated without a core reset");
  receive_ack_follows_request : assert property (@(posedge core_clk) disable iff (!armed)
                                                 $rose(mesh_rxlinkactiveack) |-> $past(mesh_rxlinkactivereq))
    else fail("rxlinkactiveack raised without a request");

  // core reset and initialization
  core_reset_quiet : assert property (@(posedge core_clk) disable iff (!armed)
                                      core_quiet |-> !(mesh_txlinkactivereq || mesh_rxlinkactiveack ||
                                                       (|transmit_flits) || (|receive_grants)))
    else fail("mesh port active during core reset or initialization");
  core_known : assert property (@(posedge core_clk) disable iff (!armed)
                                !core_quiet |-> !$isunknown({mesh_txlinkactivereq, mesh_rxlinkactiveack, transmit_flits,
                                                             receive_grants}))
    else fail("unknown mesh control output after reset");
  scan_quiet : assert property (@(posedge core_clk) disable iff (!armed) scan_out == 8'd0)
    else fail("scan_out is not 0 in functional mode");

  // fabric domain
  logic fab_low_seen = 1'b1;
  int core_low_fab_edges = 0;
  int core_fall_fab_edges = 0;
  logic core_reset_window = 1'b0;

  always @(posedge fab_clk) begin
    fab_low_seen <= !fab_rst_n;
    if (!core_rst_n) core_low_fab_edges <= core_low_fab_edges + 1;
    else core_low_fab_edges <= 0;
    if (core_fall_fab_edges < 100) core_fall_fab_edges <= core_fall_fab_edges + 1;
    if (!core_rst_n) core_reset_window <= 1'b1;
    else if (fab_rsp_valid && fab_rsp_ready && fab_rsp_kind == FRSP_STATUS) core_reset_window <= 1'b0;
  end

  always @(negedge core_rst_n) core_fall_fab_edges <= 0;

  // the core reset reaches the fabric side through a synchronizer, so fab_req_ready is judged from the fourth edge
  fabric_reset_quiet : assert property (@(posedge fab_clk) disable iff (!armed)
                                        fab_low_seen |-> !(fab_req_ready || fab_wdat_ready || fab_rsp_valid))
    else fail("fabric port active during fabric reset");
  core_init_request_quiet : assert property (@(posedge fab_clk) disable iff (!armed)
                                             core_rst_n && core_init_edges < INIT_CYCLES && core_fall_fab_edges > 3
                                             |-> !fab_req_ready)
    else fail("fab_req_ready high before the tags were cleared");
  core_reset_request_quiet : assert property (@(posedge fab_clk) disable iff (!armed)
                                              core_low_fab_edges > 3 |-> !fab_req_ready)
    else fail("fab_req_ready high during core reset");
  response_held : assert property (@(posedge fab_clk) disable iff (!armed || fab_low_seen || !fab_rst_n || core_reset_window)
                                   $past(fab_rsp_valid && !fab_rsp_ready) |->
                                   fab_rsp_valid && $stable({fab_rsp_kind, fab_rsp_id, fab_rsp_addr, fab_rsp_data,
                                                             fab_rsp_last}))
    else fail("fab_rsp word changed while valid and not ready");
  fabric_known : assert property (@(posedge fab_clk) disable iff (!armed)
                                  !fab_low_seen && fab_rst_n |-> !$isunknown({fab_req_ready, fab_wdat_ready, fab_rsp_valid}))
    else fail("unknown fabric control output after reset");
  response_known : assert property (@(posedge fab_clk) disable iff (!armed)
                                    !fab_low_seen && fab_rst_n && fab_rsp_valid |->
                                    !$isunknown({fab_rsp_kind, fab_rsp_id, fab_rsp_last}))
    else fail("unknown fab_rsp field while valid");

endmodule

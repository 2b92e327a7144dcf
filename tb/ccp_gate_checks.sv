module ccp_gate_checks
  import ccp_pkg::*;
  import ccp_bench_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic fab_rst_n,
  input logic armed,
  input int rest_points,
  input logic mesh_rxsnp_flitv,
  input logic mesh_rxrsp_flitv,
  input logic mesh_rxdat_flitv,
  input logic [DAT_W-1:0] mesh_rxdat_flit,
  input logic mesh_txreq_lcrdv,
  input logic mesh_txrsp_lcrdv,
  input logic mesh_txrsp_flitv,
  input logic [RSP_W-1:0] mesh_txrsp_flit,
  input logic mesh_txdat_lcrdv,
  input logic [5:0] enables,
  input logic lookup_in_c2,
  input logic walk,
  input logic [5:0] tag_enable,
  input logic [5:0] tag_write,
  input logic fabric_push,
  input logic fabric_issue,
  input logic fabric_valid1,
  input logic [FREQ_W-1:0] fabric_head,
  input logic [FREQ_W-1:0] fabric_next
);

  localparam int MESH = 0;
  localparam int SF = 2;
  localparam int LC = 3;
  localparam int BRIDGE = 4;

  string gate_names [6] = '{"mesh", "engine", "sf", "lc", "bridge", "fab"};
  string macro_names [6] = '{"cache way 0", "cache way 1", "filter way 0", "filter way 1", "filter way 2",
                             "filter way 3"};

  // GATE_FORCE as written on the port, in force from its CfgAck
  dat_flit_t rxdat;
  rsp_flit_t txrsp;
  logic [5:0] force_bits = '0;
  logic [5:0] force_written [int];
  int bridge_closed_edges = 0;
  int rest_judged = 0;
  int tag_accesses = 0;

  assign rxdat = dat_flit_t'(mesh_rxdat_flit);
  assign txrsp = rsp_flit_t'(mesh_txrsp_flit);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      force_bits <= '0;
      force_written.delete();
    end else begin
      if (mesh_rxdat_flitv && rxdat.opcode == DAT_CFG_WRITE) begin
        if (rxdat.data[7:0] == CFG_GATE_FORCE) force_written[int'(rxdat.txnid)] = rxdat.data[37:32];
        else force_written.delete(int'(rxdat.txnid));
      end
      if (mesh_txrsp_flitv && txrsp.opcode == RSP_CFG_ACK && force_written.exists(int'(txrsp.txnid))) begin
        force_bits <= force_written[int'(txrsp.txnid)];
        force_written.delete(int'(txrsp.txnid));
      end
    end
    if (armed) for (int m = 0; m < 6; m++) tag_accesses += int'((m < 2 ? enables[LC] : enables[SF]) && tag_enable[m]);
    bridge_closed_edges <= enables[BRIDGE] ? 0 : (bridge_closed_edges < 1000 ? bridge_closed_edges + 1 : 1000);
  end

  // Each enable register is the OR of wake flags made from registers, the force bit and the reset, so once every
  // transaction has ended and the port has been quiet, only a set force bit keeps a gate open. With its force bit set,
  // the bridge gate opens in the cycles that PACE lets through, at least one in every 15.
  always @(rest_points) begin
    if (armed && core_rst_n && fab_rst_n) begin
      rest_judged++;
      for (int gate = 0; gate < 6; gate++) begin
        if (gate == BRIDGE && force_bits[gate])
          check(bridge_closed_edges < 15, $sformatf("port at rest: the bridge gate, forced open, has been closed for %0d cycles",
                                                    bridge_closed_edges));
        else
          check(enables[gate] == force_bits[gate],
                $sformatf("port at rest: the %s gate enable is %b with its GATE_FORCE bit %b", gate_names[gate],
                          enables[gate], force_bits[gate]));
      end
    end
  end

  // the mesh enable takes the flit and credit inputs, so that a flit captured at one edge is queued at the next
  mesh_wake : assert property (@(posedge core_clk) disable iff (!armed || !core_rst_n)
                               mesh_rxsnp_flitv || mesh_rxrsp_flitv || mesh_rxdat_flitv || mesh_txreq_lcrdv
                               || mesh_txrsp_lcrdv || mesh_txdat_lcrdv |=> enables[MESH])
    else fail("mesh flit or credit taken while the mesh gate stays closed at the next edge");

  // tag macros: read in C1 of a lookup, written in C4 of a lookup or by the tag walk
  for (genvar m = 0; m < 6; m++) begin : g_tag
    logic clocked;

    assign clocked = m < 2 ? enables[LC] : enables[SF];

    tag_read : assert property (@(posedge core_clk) disable iff (!armed || !core_rst_n)
                                clocked && tag_enable[m] && !tag_write[m] |=> lookup_in_c2)
      else fail($sformatf("tag macro of %s read with no lookup in C1", macro_names[m]));

    tag_written : assert property (@(posedge core_clk) disable iff (!armed || !core_rst_n)
                                   clocked && tag_enable[m] && tag_write[m] |-> walk || $past(lookup_in_c2, 2))
      else fail($sformatf("tag macro of %s written outside the tag walk and C4", macro_names[m]));
  end

  // The request FIFO's read slot may be written by the fabric side until its word has crossed, so the engine's
  // request registers load from it only on a push.
  fabric_next_loaded : assert property (@(posedge core_clk) disable iff (!armed || !core_rst_n || !fab_rst_n)
                                        $changed(fabric_next) |-> $past(fabric_push))
    else fail("fabric_next_q loaded from the request FIFO without a pushed word");
  fabric_head_loaded : assert property (@(posedge core_clk) disable iff (!armed || !core_rst_n || !fab_rst_n)
                                        $changed(fabric_head) |-> $past(fabric_push || (fabric_issue && fabric_valid1)))
    else fail("fabric_head_q loaded from the request FIFO without a pushed word");

  final $display("gate checks: %0d rest points, %0d tag macro accesses", rest_judged, tag_accesses);

endmodule

// The sign-off bench may not reach inside the design, so design.json leaves this file out and only the bench selftest
// builds it.
bind ccp_tb ccp_gate_checks gate_checks (
  .core_clk         (core_clk),
  .core_rst_n       (core_rst_n),
  .fab_rst_n        (fab_rst_n),
  .armed            (checks.armed),
  .rest_points      (rest_points),
  .mesh_rxsnp_flitv (mesh_rxsnp_flitv),
  .mesh_rxrsp_flitv (mesh_rxrsp_flitv),
  .mesh_rxdat_flitv (mesh_rxdat_flitv),
  .mesh_rxdat_flit  (mesh_rxdat_flit),
  .mesh_txreq_lcrdv (mesh_txreq_lcrdv),
  .mesh_txrsp_lcrdv (mesh_txrsp_lcrdv),
  .mesh_txrsp_flitv (mesh_txrsp_flitv),
  .mesh_txrsp_flit  (mesh_txrsp_flit),
  .mesh_txdat_lcrdv (mesh_txdat_lcrdv),
  .enables          ({dut.u_clock_ctrl.en_fab_q, dut.u_clock_ctrl.en_bridge_q, dut.u_clock_ctrl.en_lc_q,
                      dut.u_clock_ctrl.en_sf_q, dut.u_clock_ctrl.en_engine_q, dut.u_clock_ctrl.en_mesh_q}),
  .lookup_in_c2     (dut.u_engine.c2_valid_q),
  .walk             (dut.u_engine.walk_q),
  .tag_enable       ({dut.u_engine.u_snoop_filter.g_way[3].u_tag.u_ram.ce_in,
                      dut.u_engine.u_snoop_filter.g_way[2].u_tag.u_ram.ce_in,
                      dut.u_engine.u_snoop_filter.g_way[1].u_tag.u_ram.ce_in,
                      dut.u_engine.u_snoop_filter.g_way[0].u_tag.u_ram.ce_in,
                      dut.u_engine.u_line_cache.g_way[1].u_tag.u_ram.ce_in,
                      dut.u_engine.u_line_cache.g_way[0].u_tag.u_ram.ce_in}),
  .tag_write        ({dut.u_engine.u_snoop_filter.g_way[3].u_tag.u_ram.we_in,
                      dut.u_engine.u_snoop_filter.g_way[2].u_tag.u_ram.we_in,
                      dut.u_engine.u_snoop_filter.g_way[1].u_tag.u_ram.we_in,
                      dut.u_engine.u_snoop_filter.g_way[0].u_tag.u_ram.we_in,
                      dut.u_engine.u_line_cache.g_way[1].u_tag.u_ram.we_in,
                      dut.u_engine.u_line_cache.g_way[0].u_tag.u_ram.we_in}),
  .fabric_push      (dut.u_engine.fabric_push),
  .fabric_issue     (dut.u_engine.fabric_issue),
  .fabric_valid1    (dut.u_engine.fabric_valid1_q),
  .fabric_head      (dut.u_engine.fabric_head_q),
  .fabric_next      (dut.u_engine.fabric_next_q)
);

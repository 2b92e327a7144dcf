`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 768;
  localparam int CONTROLS = 14;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic [7:0] scan_out;
  logic fab_req_ready;
  logic fab_wdat_ready;
  logic fab_rsp_valid;
  logic [1:0] fab_rsp_kind;
  logic [4:0] fab_rsp_id;
  logic [37:0] fab_rsp_addr;
  logic [255:0] fab_rsp_data;
  logic fab_rsp_last;
  logic mesh_txreq_flitv;
  logic [49:0] mesh_txreq_flit;
  logic mesh_rxsnp_lcrdv;
  logic mesh_rxrsp_lcrdv;
  logic mesh_txrsp_flitv;
  logic [22:0] mesh_txrsp_flit;
  logic mesh_rxdat_lcrdv;
  logic mesh_txdat_flitv;
  logic [311:0] mesh_txdat_flit;
  logic mesh_txlinkactivereq;
  logic mesh_rxlinkactiveack;

  ccp dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fab_rst_n            (fab_rst_n),
    .scan_clk             (1'b0),
    .scan_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out),
    .fab_clk              (fab_clk),
    .fab_req_valid        (1'b0),
    .fab_req_ready        (fab_req_ready),
    .fab_req_opcode       (2'd0),
    .fab_req_id           (5'd0),
    .fab_req_addr         (38'd0),
    .fab_wdat_valid       (1'b0),
    .fab_wdat_ready       (fab_wdat_ready),
    .fab_wdat_data        (256'd0),
    .fab_wdat_strb        (32'd0),
    .fab_wdat_last        (1'b0),
    .fab_rsp_valid        (fab_rsp_valid),
    .fab_rsp_ready        (1'b0),
    .fab_rsp_kind         (fab_rsp_kind),
    .fab_rsp_id           (fab_rsp_id),
    .fab_rsp_addr         (fab_rsp_addr),
    .fab_rsp_data         (fab_rsp_data),
    .fab_rsp_last         (fab_rsp_last),
    .mesh_txreq_flitv     (mesh_txreq_flitv),
    .mesh_txreq_flit      (mesh_txreq_flit),
    .mesh_txreq_lcrdv     (1'b0),
    .mesh_rxsnp_flitv     (1'b0),
    .mesh_rxsnp_flit      (50'd0),
    .mesh_rxsnp_lcrdv     (mesh_rxsnp_lcrdv),
    .mesh_rxrsp_flitv     (1'b0),
    .mesh_rxrsp_flit      (23'd0),
    .mesh_rxrsp_lcrdv     (mesh_rxrsp_lcrdv),
    .mesh_txrsp_flitv     (mesh_txrsp_flitv),
    .mesh_txrsp_flit      (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv     (1'b0),
    .mesh_rxdat_flitv     (1'b0),
    .mesh_rxdat_flit      (312'd0),
    .mesh_rxdat_lcrdv     (mesh_rxdat_lcrdv),
    .mesh_txdat_flitv     (mesh_txdat_flitv),
    .mesh_txdat_flit      (mesh_txdat_flit),
    .mesh_txdat_lcrdv     (1'b0),
    .mesh_txlinkactivereq (mesh_txlinkactivereq),
    .mesh_txlinkactiveack (1'b0),
    .mesh_rxlinkactivereq (1'b0),
    .mesh_rxlinkactiveack (mesh_rxlinkactiveack)
  );

  always #0.588 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  // control outputs, data fields left out
  logic [7:0] controls [CONTROLS];
  assign controls[0] = 8'(mesh_txreq_flitv);
  assign controls[1] = 8'(mesh_txrsp_flitv);
  assign controls[2] = 8'(mesh_txdat_flitv);
  assign controls[3] = 8'(mesh_rxsnp_lcrdv);
  assign controls[4] = 8'(mesh_rxrsp_lcrdv);
  assign controls[5] = 8'(mesh_rxdat_lcrdv);
  assign controls[6] = 8'(mesh_txlinkactivereq);
  assign controls[7] = 8'(mesh_rxlinkactiveack);
  assign controls[8] = 8'(fab_req_ready);
  assign controls[9] = 8'(fab_wdat_ready);
  assign controls[10] = 8'(fab_rsp_valid);
  assign controls[11] = 8'(fab_rsp_kind);
  assign controls[12] = 8'(fab_rsp_last);
  assign controls[13] = scan_out;

  string names [CONTROLS];
  int unknown [CONTROLS];
  int first [CONTROLS];
  int failures;
  int walk_done;

  initial begin
    names[0] = "mesh_txreq_flitv";
    names[1] = "mesh_txrsp_flitv";
    names[2] = "mesh_txdat_flitv";
    names[3] = "mesh_rxsnp_lcrdv";
    names[4] = "mesh_rxrsp_lcrdv";
    names[5] = "mesh_rxdat_lcrdv";
    names[6] = "mesh_txlinkactivereq";
    names[7] = "mesh_rxlinkactiveack";
    names[8] = "fab_req_ready";
    names[9] = "fab_wdat_ready";
    names[10] = "fab_rsp_valid";
    names[11] = "fab_rsp_kind";
    names[12] = "fab_rsp_last";
    names[13] = "scan_out";
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first[index] = -1;
    end
    walk_done = -1;

    // both resets held, then released one domain after the other
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;

    // every core_clk cycle through the tag walk and well beyond it
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      // the link is requested only once the tag walk is over
      if (walk_done < 0 && mesh_txlinkactivereq === 1'b1) begin
        walk_done = cycle;
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown[index]++;
          if (first[index] < 0) begin
            first[index] = cycle;
          end
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("%-22s %4d of %0d samples unknown, first in cycle %0d after release", names[index], unknown[index], CHECK_CYCLES, first[index]);
      end else begin
        $display("%-22s %4d of %0d samples unknown", names[index], 0, CHECK_CYCLES);
      end
    end
    if (walk_done < 0) begin
      failures++;
      $display("%-22s never requested in %0d cycles, so the tag walk did not end", "tag walk", CHECK_CYCLES);
    end else begin
      $display("%-22s over in cycle %0d after release", "tag walk", walk_done);
    end
    if (failures != 0) begin
      $display("xcheck: FAIL (%0d control outputs unknown after reset)", failures);
    end else begin
      $display("xcheck: PASS (no control output unknown in %0d core_clk cycles after reset)", CHECK_CYCLES);
    end
    $finish(0);
  end

endmodule

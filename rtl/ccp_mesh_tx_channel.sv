module ccp_mesh_tx_channel #(
  parameter int WIDTH = 50
) (
  input  logic clk_core,
  input  logic clk_mesh,
  input  logic rst,
  input  logic en_mesh_q,
  input  logic link_up,
  input  logic link_run,

  input  logic lcrdv,
  output logic flitv,
  output logic [WIDTH-1:0] flit,

  output logic ready,
  output logic [4:0] credits,
  input  logic load,
  input  logic [WIDTH-1:0] load_flit
);

  logic lcrdv_q;
  logic [3:0] credit_q;
  logic flitv_q;
  logic [WIDTH-1:0] flit_q;

  // credit capture and count, free running
  always_ff @(posedge clk_core) begin
    if (rst) begin
      lcrdv_q <= 1'b0;
    end else begin
      lcrdv_q <= lcrdv;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst || !link_up) begin
      credit_q <= 4'd0;
    end else if (lcrdv_q && !load && (credit_q != 4'd15)) begin
      credit_q <= credit_q + 4'd1;
    end else if (load && !lcrdv_q) begin
      credit_q <= credit_q - 4'd1;
    end
  end

  // ready depends on registers only, and each load spends one credit
  assign ready = en_mesh_q && link_run && (credit_q != 4'd0);
  assign credits = 5'(credit_q) + 5'(lcrdv_q);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      flitv_q <= 1'b0;
    end else begin
      flitv_q <= load;
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (load) begin
      flit_q <= load_flit;
    end
  end

  assign flitv = flitv_q && !rst;
  assign flit = flit_q;

endmodule

module ccp_mesh_rx_channel #(
  parameter int WIDTH = 50,
  parameter int INDEX_W = 3
) (
  input  logic clk_core,
  input  logic clk_mesh,
  input  logic rst,
  input  logic link_run,

  input  logic flitv,
  input  logic [WIDTH-1:0] flit,
  output logic lcrdv,

  output logic in_valid,
  output logic head_valid,
  output logic [INDEX_W:0] queued,
  output logic [WIDTH-1:0] head,
  input  logic pop
);

  localparam int DEPTH = 2 ** INDEX_W;

  logic in_valid_q;
  logic [WIDTH-1:0] in_flit_q;
  logic [3:0] pool_q;
  logic [3:0] held_q;
  logic [3:0] arrived;
  logic [3:0] returned;
  logic grant;
  logic lcrdv_q;

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [INDEX_W-1:0] write_q;
  logic [INDEX_W-1:0] read_q;
  logic [INDEX_W:0] count_q;
  logic push;

  // input register, free running
  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= flitv;
    end
  end

  always_ff @(posedge clk_core) begin
    if (flitv) begin
      in_flit_q <= flit;
    end
  end

  // pool counts free entries not yet granted, held counts credits the mesh has not used
  assign grant = link_run && (pool_q != 4'd0);
  assign arrived = {3'd0, in_valid_q && (held_q != 4'd0)};
  assign returned = held_q - arrived;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      pool_q <= 4'(DEPTH);
      held_q <= 4'd0;
      lcrdv_q <= 1'b0;
    end else if (link_run) begin
      pool_q <= pool_q - {3'd0, grant} + {3'd0, pop};
      held_q <= held_q + {3'd0, grant} - arrived;
      lcrdv_q <= grant;
    end else begin
      // a link that leaves RUN drops the credits the mesh held
      pool_q <= pool_q + {3'd0, pop} + returned;
      held_q <= 4'd0;
      lcrdv_q <= 1'b0;
    end
  end

  assign lcrdv = lcrdv_q && !rst;
  assign in_valid = in_valid_q;

  // queue behind the mesh gate; the enable has sampled flitv, so this edge is clocked
  assign push = in_valid_q && (count_q != (INDEX_W+1)'(DEPTH));

  always_ff @(posedge clk_mesh) begin
    if (rst) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (push) begin
      entry_q[write_q] <= in_flit_q;
    end
  end

  assign head_valid = (count_q != '0);
  assign queued = count_q;
  assign head = entry_q[read_q];

endmodule

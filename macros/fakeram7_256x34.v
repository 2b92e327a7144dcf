module fakeram7_256x34 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [33:0]  wd_in,
  output reg [33:0]  rd_out
);

  reg [33:0] mem [0:255];

  // Read data is valid only after an enabled read, and is unknown after a write or an idle
  // edge, so that a design relying on the output holding fails in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {34{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule

module ccp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta_q;

  // asserted at once by the pin, released two edges after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      rst_n_sync <= meta_q;
    end
  end

endmodule

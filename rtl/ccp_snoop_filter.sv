module ccp_snoop_filter (
  input  logic             clk,

  // tag macros, one per way
  input  logic [3:0]       tag_enable,
  input  logic [3:0]       tag_write,
  input  logic [7:0]       tag_addr,
  input  logic [3:0][33:0] tag_wdata,
  output logic [3:0][33:0] tag_rdata,

  // way compare on the words read in the previous cycle
  input  logic [29:0]      compare_tag,
  output logic [3:0]       hit,

  // round-robin replacement pointer, one per set
  input  logic [7:0]       pointer_read_set,
  output logic [1:0]       pointer,
  input  logic             pointer_write,
  input  logic [7:0]       pointer_write_set,
  input  logic [1:0]       pointer_write_value
);

  logic [255:0][1:0] round_robin;

  for (genvar way = 0; way < 4; way++) begin : g_way
    ccp_sram_256x34 u_tag (
      .clk   (clk),
      .enable(tag_enable[way]),
      .write (tag_write[way]),
      .addr  (tag_addr),
      .wdata (tag_wdata[way]),
      .rdata (tag_rdata[way])
    );

    // bit 30 marks a valid entry
    assign hit[way] = tag_rdata[way][30] && (tag_rdata[way][29:0] == compare_tag);
  end

  // no reset; the tag walk clears every pointer
  always_ff @(posedge clk) begin
    if (pointer_write) begin
      round_robin[pointer_write_set] <= pointer_write_value;
    end
  end

  assign pointer = round_robin[pointer_read_set];

endmodule

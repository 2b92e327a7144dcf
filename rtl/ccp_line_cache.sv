module ccp_line_cache (
  input  logic             clk,

  // tag macros, one per way
  input  logic [1:0]       tag_enable,
  input  logic [1:0]       tag_write,
  input  logic [7:0]       tag_addr,
  input  logic [1:0][33:0] tag_wdata,
  output logic [1:0][33:0] tag_rdata,

  // way compare on the words read in the previous cycle
  input  logic [29:0]      compare_tag,
  output logic [1:0]       hit,

  // data macros, four per way, one line per access
  input  logic [1:0]       data_enable,
  input  logic             data_write,
  input  logic [7:0]       data_addr,
  input  logic [511:0]     data_wdata,
  input  logic             data_read_way,
  output logic [511:0]     data_rdata,

  // least recently used way, one bit per set
  input  logic [7:0]       lru_read_set,
  output logic             lru_way,
  input  logic             lru_write,
  input  logic [7:0]       lru_write_set,
  input  logic             lru_write_value
);

  logic [1:0][511:0] way_rdata;
  logic [255:0]      lru;

  for (genvar way = 0; way < 2; way++) begin : g_way
    ccp_sram_256x34 u_tag (
      .clk   (clk),
      .enable(tag_enable[way]),
      .write (tag_write[way]),
      .addr  (tag_addr),
      .wdata (tag_wdata[way]),
      .rdata (tag_rdata[way])
    );

    // state I (bits 33:32 zero) never hits
    assign hit[way] = (tag_rdata[way][33:32] != 2'd0) && (tag_rdata[way][29:0] == compare_tag);

    for (genvar part = 0; part < 4; part++) begin : g_data
      ccp_sram_256x128 u_data (
        .clk   (clk),
        .enable(data_enable[way]),
        .write (data_write),
        .addr  (data_addr),
        .wdata (data_wdata[part*128 +: 128]),
        .rdata (way_rdata[way][part*128 +: 128])
      );
    end
  end

  assign data_rdata = way_rdata[data_read_way];

  // no reset; the tag walk clears every bit
  always_ff @(posedge clk) begin
    if (lru_write) begin
      lru[lru_write_set] <= lru_write_value;
    end
  end

  assign lru_way = lru[lru_read_set];

endmodule

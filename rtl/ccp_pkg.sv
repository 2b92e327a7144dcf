package ccp_pkg;

  // sizes
  localparam int ADDR_W = 38;
  localparam int TXNID_W = 8;
  localparam int FID_W = 5;
  localparam int BEAT_W = 256;
  localparam int STRB_W = 32;
  localparam int LINE_W = 512;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TAG_W = 30;
  localparam int SF_WAYS = 4;
  localparam int LC_WAYS = 2;

  // flit widths on the mesh port
  localparam int REQ_W = 50;
  localparam int SNP_W = 50;
  localparam int RSP_W = 23;
  localparam int DAT_W = 312;

  // fabric port widths
  localparam int FREQ_W = 2 + FID_W + ADDR_W;
  localparam int FRSP_KIND_W = 2;

  // mesh request opcodes (txreq)
  localparam logic [3:0] REQ_READ_SHARED = 4'h1;
  localparam logic [3:0] REQ_READ_UNIQUE = 4'h2;
  localparam logic [3:0] REQ_CLEAN_UNIQUE = 4'h3;
  localparam logic [3:0] REQ_WRITE_BACK_FULL = 4'h4;
  localparam logic [3:0] REQ_WRITE_CLEAN_FULL = 4'h5;
  localparam logic [3:0] REQ_EVICT = 4'h6;

  // snoop opcodes (rxsnp)
  localparam logic [3:0] SNP_SHARED = 4'h1;
  localparam logic [3:0] SNP_UNIQUE = 4'h2;
  localparam logic [3:0] SNP_CLEAN_INVALID = 4'h3;
  localparam logic [3:0] SNP_MAKE_INVALID = 4'h4;

  // response opcodes, mesh to port (rxrsp)
  localparam logic [3:0] RSP_COMP = 4'h1;
  localparam logic [3:0] RSP_COMP_DBID = 4'h2;

  // response opcodes, port to mesh (txrsp)
  localparam logic [3:0] RSP_SNP_RESP = 4'h1;
  localparam logic [3:0] RSP_COMP_ACK = 4'h2;
  localparam logic [3:0] RSP_CFG_ACK = 4'h3;

  // data opcodes, mesh to port (rxdat)
  localparam logic [3:0] DAT_COMP_DATA = 4'h1;
  localparam logic [3:0] DAT_CFG_WRITE = 4'h2;

  // data opcodes, port to mesh (txdat)
  localparam logic [3:0] DAT_SNP_RESP_DATA = 4'h1;
  localparam logic [3:0] DAT_COPY_BACK = 4'h2;

  // resp field: {pass_dirty, state}
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_SC = 2'd1;
  localparam logic [1:0] ST_UC = 2'd2;
  localparam logic [1:0] ST_UD = 2'd3;

  // fabric request opcodes
  localparam logic [1:0] FOP_READ_SHARED = 2'd0;
  localparam logic [1:0] FOP_READ_ONCE = 2'd1;
  localparam logic [1:0] FOP_WRITE_LINE = 2'd2;
  localparam logic [1:0] FOP_WRITE_PARTIAL = 2'd3;

  // fabric response kinds
  localparam logic [1:0] FRSP_READ_DATA = 2'd0;
  localparam logic [1:0] FRSP_WRITE_DONE = 2'd1;
  localparam logic [1:0] FRSP_INVALIDATE = 2'd2;
  localparam logic [1:0] FRSP_STATUS = 2'd3;

  // status codes in data[7:0] of a status word
  localparam logic [7:0] STATUS_CORE_RESET = 8'h01;
  localparam logic [7:0] STATUS_COPIES_DROPPED = 8'h02;

  // configuration registers, address in data[7:0] of CfgWrite, value in data[63:32]
  localparam logic [7:0] CFG_PACE = 8'h00;
  localparam logic [7:0] CFG_GATE_FORCE = 8'h04;
  localparam logic [7:0] CFG_TRACKER_LIMIT = 8'h08;

  // cache MESI in tag word bits [33:32]
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  typedef struct packed {
    logic [3:0] opcode;
    logic [TXNID_W-1:0] txnid;
    logic [ADDR_W-1:0] addr;
  } req_flit_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [TXNID_W-1:0] txnid;
    logic [ADDR_W-1:0] addr;
  } snp_flit_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [TXNID_W-1:0] txnid;
    logic [TXNID_W-1:0] dbid;
    logic pass_dirty;
    logic [1:0] state;
  } rsp_flit_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [TXNID_W-1:0] txnid;
    logic [TXNID_W-1:0] dbid;
    logic pass_dirty;
    logic [1:0] state;
    logic dataid;
    logic [STRB_W-1:0] be;
    logic [BEAT_W-1:0] data;
  } dat_flit_t;

  // fabric request header, as carried by the request crossing
  typedef struct packed {
    logic [1:0] opcode;
    logic [FID_W-1:0] id;
    logic [ADDR_W-1:0] addr;
  } freq_t;

  // one write-data beat as the bridge's core side presents it
  typedef struct packed {
    logic [BEAT_W-1:0] data;
    logic [STRB_W-1:0] strb;
    logic last;
  } fwdat_t;

  // one word toward the fabric
  // invalidations carry the line address in data[ADDR_W-1:0]
  typedef struct packed {
    logic [1:0] kind;
    logic [FID_W-1:0] id;
    logic [BEAT_W-1:0] data;
    logic last;
  } frsp_t;

  // configuration held by the mesh port
  typedef struct packed {
    logic [3:0] pace_num;
    logic [3:0] pace_den;
    logic [5:0] gate_force;
    logic [4:0] tracker_limit;
  } cfg_t;

endpackage

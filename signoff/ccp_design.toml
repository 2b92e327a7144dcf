# the design and its sign-off settings, shared by ccp and ccp_compact
design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

# the kit's own model of this macro has one clock; the LEF and Liberty have two
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ccp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# fields the port does not read
[[allow]]
what = "unread_input"
names = [
  "mesh_rxdat_flit[256]", "mesh_rxdat_flit[257]", "mesh_rxdat_flit[258]", "mesh_rxdat_flit[259]", "mesh_rxdat_flit[260]", "mesh_rxdat_flit[261]",
  "mesh_rxdat_flit[262]", "mesh_rxdat_flit[263]", "mesh_rxdat_flit[264]", "mesh_rxdat_flit[265]", "mesh_rxdat_flit[266]", "mesh_rxdat_flit[267]",
  "mesh_rxdat_flit[268]", "mesh_rxdat_flit[269]", "mesh_rxdat_flit[270]", "mesh_rxdat_flit[271]", "mesh_rxdat_flit[272]", "mesh_rxdat_flit[273]",
  "mesh_rxdat_flit[274]", "mesh_rxdat_flit[275]", "mesh_rxdat_flit[276]", "mesh_rxdat_flit[277]", "mesh_rxdat_flit[278]", "mesh_rxdat_flit[279]",
  "mesh_rxdat_flit[280]", "mesh_rxdat_flit[281]", "mesh_rxdat_flit[282]", "mesh_rxdat_flit[283]", "mesh_rxdat_flit[284]", "mesh_rxdat_flit[285]",
  "mesh_rxdat_flit[286]", "mesh_rxdat_flit[287]", "mesh_rxdat_flit[291]",
]
reason = "CompData always fills a whole line and carries a dirty line as state UD, and a CfgWrite ignores both fields, so the byte enables and pass_dirty of rxdat are not read"

[[allow]]
what = "unread_input"
names = ["mesh_rxrsp_flit[0]", "mesh_rxrsp_flit[1]", "mesh_rxrsp_flit[2]"]
reason = "Comp completes CleanUnique with UC and Evict with I, and CompDBIDResp carries no state, so the state and pass_dirty of rxrsp are not read"

# fields the port always sends as 0
[[allow]]
what = "constant_output"
names = [
  "mesh_txreq_flit[41]", "mesh_txreq_flit[42]", "mesh_txreq_flit[43]", "mesh_txreq_flit[44]", "mesh_txreq_flit[45]",
  "mesh_txrsp_flit[1]", "mesh_txrsp_flit[2]", "mesh_txrsp_flit[3]", "mesh_txrsp_flit[4]", "mesh_txrsp_flit[5]", "mesh_txrsp_flit[6]",
  "mesh_txrsp_flit[7]", "mesh_txrsp_flit[8]", "mesh_txrsp_flit[9]", "mesh_txrsp_flit[10]",
  "mesh_txrsp_flit[21]", "mesh_txrsp_flit[22]",
  "mesh_txdat_flit[292]", "mesh_txdat_flit[293]", "mesh_txdat_flit[294]", "mesh_txdat_flit[295]", "mesh_txdat_flit[296]", "mesh_txdat_flit[297]",
  "mesh_txdat_flit[298]", "mesh_txdat_flit[299]",
  "mesh_txdat_flit[310]", "mesh_txdat_flit[311]",
]
reason = "txreq carries a tracker index below TRACKER_DEPTH (8) as txnid, txrsp and txdat carry no dbid, their opcodes stay below 4, and a dataless response is I or SC with pass_dirty clear"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset is asserted at its pin and released through a two-flop synchronizer of its own domain, and the bridge takes the other domain's pin through a plain two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_clk clocks both domains in shift, and the reset pins reach only the same synchronizers as in func"

# bridge pointers and handshake
# Synthesis merges the top bit of each Gray pointer with the equal bit of its binary count, so that register carries the
# name of the binary count.
[[crossing]]
scheme = "synchroniser"
from = [
  "u_bridge.u_rsp.write_gray_q", "u_bridge.u_rsp.write_q[6]", "u_bridge.u_rsp.release_gray_q",
  "u_bridge.u_req.write_gray_q", "u_bridge.u_req.write_q[4]", "u_bridge.u_req.read_gray_q", "u_bridge.u_req.read_q[4]",
  "u_bridge.u_wdat.publish_gray_q", "u_bridge.u_wdat.publish_q[6]", "u_bridge.u_wdat.release_gray_q",
]
reason = "Gray pointers of the three bridge FIFOs, each bit through a two-flop ccp_sync. A pointer moves at most one step a cycle, so one bit changes at a time."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_reset.stop_q", "u_bridge.u_reset.fab_state_q[1]", "u_bridge.u_reset.fab_request_q"]
reason = "stop, acknowledge and request flags of the bridge reset handshake, each a single register. Stop and acknowledge are held until the other side answers, across a core reset too, and only a fab reset drops the acknowledge early. The request lasts as long as the fab reset, at least two fab_clk cycles."

# levels toward the fab domain
[[crossing]]
scheme = "synchroniser"
from = ["u_engine.walk_q", "u_mesh_port.cfg[10]"]
reason = "the end of the tag walk and the fab gate's force bit, each a single register that changes only after a reset or a configuration write"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.orphans_left_q"]
reason = "the OR of the orphaned tracker entries, registered on the free-running core clock before it crosses; it holds fab_req_ready low until the last orphan ends"

# bridge storage in flops
[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_req.entry_q", "u_bridge.u_rsp.side_q", "u_bridge.u_wdat.side_q"]
reason = "FIFO words held in flops, read only at addresses that the reader's own pointer reaches after the writer's Gray pointer has crossed"


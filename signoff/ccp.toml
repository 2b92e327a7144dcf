include = "signoff/ccp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ccp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ccp/base/6_final.odb"
gds = "build/flow/results/asap7/ccp/base/6_final.gds"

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
from = ["u_bridge.u_reset.core_state_q[0]", "u_bridge.u_reset.fab_state_q[1]", "u_bridge.u_reset.fab_request_q"]
reason = "stop, acknowledge and request flags of the bridge reset handshake, each a single register. Stop and acknowledge are held until the other side answers, and the request lasts as long as the fab reset, at least two fab_clk cycles."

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

# hand-off views
# make handoff builds them from the final database, and make handoff-commit copies them to views/.
[[rebuilt]]
committed = "views/ccp.lef"
built = "build/handoff/ccp.lef"

[[rebuilt]]
committed = "views/ccp_*.lib"
built = "build/handoff/ccp_*.lib"

# static drop
# The block is fed only where the top's M8 straps cross its M7 pins, one strap pair every 24 um. make feed-points writes
# the sources from the die and the M7 straps of flow/pdn.tcl.
[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 4.140, 21.420], ["M7", 4.140, 45.420], ["M7", 4.140, 69.420], ["M7", 4.140, 93.420], ["M7", 4.140, 117.420], ["M7", 4.140, 141.420], ["M7", 4.140, 165.420],
  ["M7", 14.940, 21.420], ["M7", 14.940, 45.420], ["M7", 14.940, 69.420], ["M7", 14.940, 93.420], ["M7", 14.940, 117.420], ["M7", 14.940, 141.420], ["M7", 14.940, 165.420],
  ["M7", 25.740, 21.420], ["M7", 25.740, 45.420], ["M7", 25.740, 69.420], ["M7", 25.740, 93.420], ["M7", 25.740, 117.420], ["M7", 25.740, 141.420], ["M7", 25.740, 165.420],
  ["M7", 36.540, 21.420], ["M7", 36.540, 45.420], ["M7", 36.540, 69.420], ["M7", 36.540, 93.420], ["M7", 36.540, 117.420], ["M7", 36.540, 141.420], ["M7", 36.540, 165.420],
  ["M7", 47.340, 21.420], ["M7", 47.340, 45.420], ["M7", 47.340, 69.420], ["M7", 47.340, 93.420], ["M7", 47.340, 117.420], ["M7", 47.340, 141.420], ["M7", 47.340, 165.420],
  ["M7", 58.140, 21.420], ["M7", 58.140, 45.420], ["M7", 58.140, 69.420], ["M7", 58.140, 93.420], ["M7", 58.140, 117.420], ["M7", 58.140, 141.420], ["M7", 58.140, 165.420],
  ["M7", 68.940, 21.420], ["M7", 68.940, 45.420], ["M7", 68.940, 69.420], ["M7", 68.940, 93.420], ["M7", 68.940, 117.420], ["M7", 68.940, 141.420], ["M7", 68.940, 165.420],
  ["M7", 79.740, 21.420], ["M7", 79.740, 45.420], ["M7", 79.740, 69.420], ["M7", 79.740, 93.420], ["M7", 79.740, 117.420], ["M7", 79.740, 141.420], ["M7", 79.740, 165.420],
  ["M7", 90.540, 21.420], ["M7", 90.540, 45.420], ["M7", 90.540, 69.420], ["M7", 90.540, 93.420], ["M7", 90.540, 117.420], ["M7", 90.540, 141.420], ["M7", 90.540, 165.420],
  ["M7", 101.340, 21.420], ["M7", 101.340, 45.420], ["M7", 101.340, 69.420], ["M7", 101.340, 93.420], ["M7", 101.340, 117.420], ["M7", 101.340, 141.420], ["M7", 101.340, 165.420],
  ["M7", 112.140, 21.420], ["M7", 112.140, 45.420], ["M7", 112.140, 69.420], ["M7", 112.140, 93.420], ["M7", 112.140, 117.420], ["M7", 112.140, 141.420], ["M7", 112.140, 165.420],
  ["M7", 122.940, 21.420], ["M7", 122.940, 45.420], ["M7", 122.940, 69.420], ["M7", 122.940, 93.420], ["M7", 122.940, 117.420], ["M7", 122.940, 141.420], ["M7", 122.940, 165.420],
  ["M7", 133.740, 21.420], ["M7", 133.740, 45.420], ["M7", 133.740, 69.420], ["M7", 133.740, 93.420], ["M7", 133.740, 117.420], ["M7", 133.740, 141.420], ["M7", 133.740, 165.420],
  ["M7", 144.540, 21.420], ["M7", 144.540, 45.420], ["M7", 144.540, 69.420], ["M7", 144.540, 93.420], ["M7", 144.540, 117.420], ["M7", 144.540, 141.420], ["M7", 144.540, 165.420],
  ["M7", 155.340, 21.420], ["M7", 155.340, 45.420], ["M7", 155.340, 69.420], ["M7", 155.340, 93.420], ["M7", 155.340, 117.420], ["M7", 155.340, 141.420], ["M7", 155.340, 165.420],
  ["M7", 166.140, 21.420], ["M7", 166.140, 45.420], ["M7", 166.140, 69.420], ["M7", 166.140, 93.420], ["M7", 166.140, 117.420], ["M7", 166.140, 141.420], ["M7", 166.140, 165.420],
  ["M7", 176.940, 21.420], ["M7", 176.940, 45.420], ["M7", 176.940, 69.420], ["M7", 176.940, 93.420], ["M7", 176.940, 117.420], ["M7", 176.940, 141.420], ["M7", 176.940, 165.420],
  ["M7", 187.740, 21.420], ["M7", 187.740, 45.420], ["M7", 187.740, 69.420], ["M7", 187.740, 93.420], ["M7", 187.740, 117.420], ["M7", 187.740, 141.420], ["M7", 187.740, 165.420],
  ["M7", 198.540, 21.420], ["M7", 198.540, 45.420], ["M7", 198.540, 69.420], ["M7", 198.540, 93.420], ["M7", 198.540, 117.420], ["M7", 198.540, 141.420], ["M7", 198.540, 165.420],
  ["M7", 209.340, 21.420], ["M7", 209.340, 45.420], ["M7", 209.340, 69.420], ["M7", 209.340, 93.420], ["M7", 209.340, 117.420], ["M7", 209.340, 141.420], ["M7", 209.340, 165.420],
  ["M7", 220.140, 21.420], ["M7", 220.140, 45.420], ["M7", 220.140, 69.420], ["M7", 220.140, 93.420], ["M7", 220.140, 117.420], ["M7", 220.140, 141.420], ["M7", 220.140, 165.420],
  ["M7", 230.940, 21.420], ["M7", 230.940, 45.420], ["M7", 230.940, 69.420], ["M7", 230.940, 93.420], ["M7", 230.940, 117.420], ["M7", 230.940, 141.420], ["M7", 230.940, 165.420],
  ["M7", 241.740, 21.420], ["M7", 241.740, 45.420], ["M7", 241.740, 69.420], ["M7", 241.740, 93.420], ["M7", 241.740, 117.420], ["M7", 241.740, 141.420], ["M7", 241.740, 165.420],
  ["M7", 252.540, 21.420], ["M7", 252.540, 45.420], ["M7", 252.540, 69.420], ["M7", 252.540, 93.420], ["M7", 252.540, 117.420], ["M7", 252.540, 141.420], ["M7", 252.540, 165.420],
  ["M7", 263.340, 21.420], ["M7", 263.340, 45.420], ["M7", 263.340, 69.420], ["M7", 263.340, 93.420], ["M7", 263.340, 117.420], ["M7", 263.340, 141.420], ["M7", 263.340, 165.420],
  ["M7", 274.140, 21.420], ["M7", 274.140, 45.420], ["M7", 274.140, 69.420], ["M7", 274.140, 93.420], ["M7", 274.140, 117.420], ["M7", 274.140, 141.420], ["M7", 274.140, 165.420],
]
sources.VSS = [
  ["M7", 2.540, 21.420], ["M7", 2.540, 45.420], ["M7", 2.540, 69.420], ["M7", 2.540, 93.420], ["M7", 2.540, 117.420], ["M7", 2.540, 141.420], ["M7", 2.540, 165.420],
  ["M7", 13.340, 21.420], ["M7", 13.340, 45.420], ["M7", 13.340, 69.420], ["M7", 13.340, 93.420], ["M7", 13.340, 117.420], ["M7", 13.340, 141.420], ["M7", 13.340, 165.420],
  ["M7", 24.140, 21.420], ["M7", 24.140, 45.420], ["M7", 24.140, 69.420], ["M7", 24.140, 93.420], ["M7", 24.140, 117.420], ["M7", 24.140, 141.420], ["M7", 24.140, 165.420],
  ["M7", 34.940, 21.420], ["M7", 34.940, 45.420], ["M7", 34.940, 69.420], ["M7", 34.940, 93.420], ["M7", 34.940, 117.420], ["M7", 34.940, 141.420], ["M7", 34.940, 165.420],
  ["M7", 45.740, 21.420], ["M7", 45.740, 45.420], ["M7", 45.740, 69.420], ["M7", 45.740, 93.420], ["M7", 45.740, 117.420], ["M7", 45.740, 141.420], ["M7", 45.740, 165.420],
  ["M7", 56.540, 21.420], ["M7", 56.540, 45.420], ["M7", 56.540, 69.420], ["M7", 56.540, 93.420], ["M7", 56.540, 117.420], ["M7", 56.540, 141.420], ["M7", 56.540, 165.420],
  ["M7", 67.340, 21.420], ["M7", 67.340, 45.420], ["M7", 67.340, 69.420], ["M7", 67.340, 93.420], ["M7", 67.340, 117.420], ["M7", 67.340, 141.420], ["M7", 67.340, 165.420],
  ["M7", 78.140, 21.420], ["M7", 78.140, 45.420], ["M7", 78.140, 69.420], ["M7", 78.140, 93.420], ["M7", 78.140, 117.420], ["M7", 78.140, 141.420], ["M7", 78.140, 165.420],
  ["M7", 88.940, 21.420], ["M7", 88.940, 45.420], ["M7", 88.940, 69.420], ["M7", 88.940, 93.420], ["M7", 88.940, 117.420], ["M7", 88.940, 141.420], ["M7", 88.940, 165.420],
  ["M7", 99.740, 21.420], ["M7", 99.740, 45.420], ["M7", 99.740, 69.420], ["M7", 99.740, 93.420], ["M7", 99.740, 117.420], ["M7", 99.740, 141.420], ["M7", 99.740, 165.420],
  ["M7", 110.540, 21.420], ["M7", 110.540, 45.420], ["M7", 110.540, 69.420], ["M7", 110.540, 93.420], ["M7", 110.540, 117.420], ["M7", 110.540, 141.420], ["M7", 110.540, 165.420],
  ["M7", 121.340, 21.420], ["M7", 121.340, 45.420], ["M7", 121.340, 69.420], ["M7", 121.340, 93.420], ["M7", 121.340, 117.420], ["M7", 121.340, 141.420], ["M7", 121.340, 165.420],
  ["M7", 132.140, 21.420], ["M7", 132.140, 45.420], ["M7", 132.140, 69.420], ["M7", 132.140, 93.420], ["M7", 132.140, 117.420], ["M7", 132.140, 141.420], ["M7", 132.140, 165.420],
  ["M7", 142.940, 21.420], ["M7", 142.940, 45.420], ["M7", 142.940, 69.420], ["M7", 142.940, 93.420], ["M7", 142.940, 117.420], ["M7", 142.940, 141.420], ["M7", 142.940, 165.420],
  ["M7", 153.740, 21.420], ["M7", 153.740, 45.420], ["M7", 153.740, 69.420], ["M7", 153.740, 93.420], ["M7", 153.740, 117.420], ["M7", 153.740, 141.420], ["M7", 153.740, 165.420],
  ["M7", 164.540, 21.420], ["M7", 164.540, 45.420], ["M7", 164.540, 69.420], ["M7", 164.540, 93.420], ["M7", 164.540, 117.420], ["M7", 164.540, 141.420], ["M7", 164.540, 165.420],
  ["M7", 175.340, 21.420], ["M7", 175.340, 45.420], ["M7", 175.340, 69.420], ["M7", 175.340, 93.420], ["M7", 175.340, 117.420], ["M7", 175.340, 141.420], ["M7", 175.340, 165.420],
  ["M7", 186.140, 21.420], ["M7", 186.140, 45.420], ["M7", 186.140, 69.420], ["M7", 186.140, 93.420], ["M7", 186.140, 117.420], ["M7", 186.140, 141.420], ["M7", 186.140, 165.420],
  ["M7", 196.940, 21.420], ["M7", 196.940, 45.420], ["M7", 196.940, 69.420], ["M7", 196.940, 93.420], ["M7", 196.940, 117.420], ["M7", 196.940, 141.420], ["M7", 196.940, 165.420],
  ["M7", 207.740, 21.420], ["M7", 207.740, 45.420], ["M7", 207.740, 69.420], ["M7", 207.740, 93.420], ["M7", 207.740, 117.420], ["M7", 207.740, 141.420], ["M7", 207.740, 165.420],
  ["M7", 218.540, 21.420], ["M7", 218.540, 45.420], ["M7", 218.540, 69.420], ["M7", 218.540, 93.420], ["M7", 218.540, 117.420], ["M7", 218.540, 141.420], ["M7", 218.540, 165.420],
  ["M7", 229.340, 21.420], ["M7", 229.340, 45.420], ["M7", 229.340, 69.420], ["M7", 229.340, 93.420], ["M7", 229.340, 117.420], ["M7", 229.340, 141.420], ["M7", 229.340, 165.420],
  ["M7", 240.140, 21.420], ["M7", 240.140, 45.420], ["M7", 240.140, 69.420], ["M7", 240.140, 93.420], ["M7", 240.140, 117.420], ["M7", 240.140, 141.420], ["M7", 240.140, 165.420],
  ["M7", 250.940, 21.420], ["M7", 250.940, 45.420], ["M7", 250.940, 69.420], ["M7", 250.940, 93.420], ["M7", 250.940, 117.420], ["M7", 250.940, 141.420], ["M7", 250.940, 165.420],
  ["M7", 261.740, 21.420], ["M7", 261.740, 45.420], ["M7", 261.740, 69.420], ["M7", 261.740, 93.420], ["M7", 261.740, 117.420], ["M7", 261.740, 141.420], ["M7", 261.740, 165.420],
  ["M7", 272.540, 21.420], ["M7", 272.540, 45.420], ["M7", 272.540, 69.420], ["M7", 272.540, 93.420], ["M7", 272.540, 117.420], ["M7", 272.540, 141.420], ["M7", 272.540, 165.420],
]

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

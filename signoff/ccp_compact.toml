include = ["signoff/ccp_compact.limits.toml", "signoff/ccp_design.toml"]

[files]
synth = "build/compact/flow/results/asap7/ccp/base/1_2_yosys.v"
odb = "build/compact/flow/results/asap7/ccp/base/6_final.odb"
gds = "build/compact/flow/results/asap7/ccp/base/6_final.gds"

# hand-off views
# make handoff VARIANT=compact builds them from the final database, and make handoff-commit VARIANT=compact copies them
# to views/ccp_compact/.
[[rebuilt]]
committed = "views/ccp_compact/ccp.lef"
built = "build/compact/handoff/ccp.lef"

[[rebuilt]]
committed = "views/ccp_compact/ccp_*.lib"
built = "build/compact/handoff/ccp_*.lib"

# static drop
# The block is fed only where the top's M8 straps cross its M7 pins, one strap pair every 16 um. make feed-points
# VARIANT=compact writes the sources from the die and the M7 straps of flow/pdn.tcl.
[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 4.140, 11.700], ["M7", 4.140, 27.700], ["M7", 4.140, 43.700], ["M7", 4.140, 59.700], ["M7", 4.140, 75.700], ["M7", 4.140, 91.700], ["M7", 4.140, 107.700], ["M7", 4.140, 123.700], ["M7", 4.140, 139.700], ["M7", 4.140, 155.700],
  ["M7", 14.940, 11.700], ["M7", 14.940, 27.700], ["M7", 14.940, 43.700], ["M7", 14.940, 59.700], ["M7", 14.940, 75.700], ["M7", 14.940, 91.700], ["M7", 14.940, 107.700], ["M7", 14.940, 123.700], ["M7", 14.940, 139.700], ["M7", 14.940, 155.700],
  ["M7", 25.740, 11.700], ["M7", 25.740, 27.700], ["M7", 25.740, 43.700], ["M7", 25.740, 59.700], ["M7", 25.740, 75.700], ["M7", 25.740, 91.700], ["M7", 25.740, 107.700], ["M7", 25.740, 123.700], ["M7", 25.740, 139.700], ["M7", 25.740, 155.700],
  ["M7", 36.540, 11.700], ["M7", 36.540, 27.700], ["M7", 36.540, 43.700], ["M7", 36.540, 59.700], ["M7", 36.540, 75.700], ["M7", 36.540, 91.700], ["M7", 36.540, 107.700], ["M7", 36.540, 123.700], ["M7", 36.540, 139.700], ["M7", 36.540, 155.700],
  ["M7", 47.340, 11.700], ["M7", 47.340, 27.700], ["M7", 47.340, 43.700], ["M7", 47.340, 59.700], ["M7", 47.340, 75.700], ["M7", 47.340, 91.700], ["M7", 47.340, 107.700], ["M7", 47.340, 123.700], ["M7", 47.340, 139.700], ["M7", 47.340, 155.700],
  ["M7", 58.140, 11.700], ["M7", 58.140, 27.700], ["M7", 58.140, 43.700], ["M7", 58.140, 59.700], ["M7", 58.140, 75.700], ["M7", 58.140, 91.700], ["M7", 58.140, 107.700], ["M7", 58.140, 123.700], ["M7", 58.140, 139.700], ["M7", 58.140, 155.700],
  ["M7", 68.940, 11.700], ["M7", 68.940, 27.700], ["M7", 68.940, 43.700], ["M7", 68.940, 59.700], ["M7", 68.940, 75.700], ["M7", 68.940, 91.700], ["M7", 68.940, 107.700], ["M7", 68.940, 123.700], ["M7", 68.940, 139.700], ["M7", 68.940, 155.700],
  ["M7", 79.740, 11.700], ["M7", 79.740, 27.700], ["M7", 79.740, 43.700], ["M7", 79.740, 59.700], ["M7", 79.740, 75.700], ["M7", 79.740, 91.700], ["M7", 79.740, 107.700], ["M7", 79.740, 123.700], ["M7", 79.740, 139.700], ["M7", 79.740, 155.700],
  ["M7", 90.540, 11.700], ["M7", 90.540, 27.700], ["M7", 90.540, 43.700], ["M7", 90.540, 59.700], ["M7", 90.540, 75.700], ["M7", 90.540, 91.700], ["M7", 90.540, 107.700], ["M7", 90.540, 123.700], ["M7", 90.540, 139.700], ["M7", 90.540, 155.700],
  ["M7", 101.340, 11.700], ["M7", 101.340, 27.700], ["M7", 101.340, 43.700], ["M7", 101.340, 59.700], ["M7", 101.340, 75.700], ["M7", 101.340, 91.700], ["M7", 101.340, 107.700], ["M7", 101.340, 123.700], ["M7", 101.340, 139.700], ["M7", 101.340, 155.700],
  ["M7", 112.140, 11.700], ["M7", 112.140, 27.700], ["M7", 112.140, 43.700], ["M7", 112.140, 59.700], ["M7", 112.140, 75.700], ["M7", 112.140, 91.700], ["M7", 112.140, 107.700], ["M7", 112.140, 123.700], ["M7", 112.140, 139.700], ["M7", 112.140, 155.700],
  ["M7", 122.940, 11.700], ["M7", 122.940, 27.700], ["M7", 122.940, 43.700], ["M7", 122.940, 59.700], ["M7", 122.940, 75.700], ["M7", 122.940, 91.700], ["M7", 122.940, 107.700], ["M7", 122.940, 123.700], ["M7", 122.940, 139.700], ["M7", 122.940, 155.700],
  ["M7", 133.740, 11.700], ["M7", 133.740, 27.700], ["M7", 133.740, 43.700], ["M7", 133.740, 59.700], ["M7", 133.740, 75.700], ["M7", 133.740, 91.700], ["M7", 133.740, 107.700], ["M7", 133.740, 123.700], ["M7", 133.740, 139.700], ["M7", 133.740, 155.700],
  ["M7", 144.540, 11.700], ["M7", 144.540, 27.700], ["M7", 144.540, 43.700], ["M7", 144.540, 59.700], ["M7", 144.540, 75.700], ["M7", 144.540, 91.700], ["M7", 144.540, 107.700], ["M7", 144.540, 123.700], ["M7", 144.540, 139.700], ["M7", 144.540, 155.700],
  ["M7", 155.340, 11.700], ["M7", 155.340, 27.700], ["M7", 155.340, 43.700], ["M7", 155.340, 59.700], ["M7", 155.340, 75.700], ["M7", 155.340, 91.700], ["M7", 155.340, 107.700], ["M7", 155.340, 123.700], ["M7", 155.340, 139.700], ["M7", 155.340, 155.700],
  ["M7", 166.140, 11.700], ["M7", 166.140, 27.700], ["M7", 166.140, 43.700], ["M7", 166.140, 59.700], ["M7", 166.140, 75.700], ["M7", 166.140, 91.700], ["M7", 166.140, 107.700], ["M7", 166.140, 123.700], ["M7", 166.140, 139.700], ["M7", 166.140, 155.700],
  ["M7", 176.940, 11.700], ["M7", 176.940, 27.700], ["M7", 176.940, 43.700], ["M7", 176.940, 59.700], ["M7", 176.940, 75.700], ["M7", 176.940, 91.700], ["M7", 176.940, 107.700], ["M7", 176.940, 123.700], ["M7", 176.940, 139.700], ["M7", 176.940, 155.700],
  ["M7", 187.740, 11.700], ["M7", 187.740, 27.700], ["M7", 187.740, 43.700], ["M7", 187.740, 59.700], ["M7", 187.740, 75.700], ["M7", 187.740, 91.700], ["M7", 187.740, 107.700], ["M7", 187.740, 123.700], ["M7", 187.740, 139.700], ["M7", 187.740, 155.700],
  ["M7", 198.540, 11.700], ["M7", 198.540, 27.700], ["M7", 198.540, 43.700], ["M7", 198.540, 59.700], ["M7", 198.540, 75.700], ["M7", 198.540, 91.700], ["M7", 198.540, 107.700], ["M7", 198.540, 123.700], ["M7", 198.540, 139.700], ["M7", 198.540, 155.700],
  ["M7", 209.340, 11.700], ["M7", 209.340, 27.700], ["M7", 209.340, 43.700], ["M7", 209.340, 59.700], ["M7", 209.340, 75.700], ["M7", 209.340, 91.700], ["M7", 209.340, 107.700], ["M7", 209.340, 123.700], ["M7", 209.340, 139.700], ["M7", 209.340, 155.700],
  ["M7", 220.140, 11.700], ["M7", 220.140, 27.700], ["M7", 220.140, 43.700], ["M7", 220.140, 59.700], ["M7", 220.140, 75.700], ["M7", 220.140, 91.700], ["M7", 220.140, 107.700], ["M7", 220.140, 123.700], ["M7", 220.140, 139.700], ["M7", 220.140, 155.700],
  ["M7", 230.940, 11.700], ["M7", 230.940, 27.700], ["M7", 230.940, 43.700], ["M7", 230.940, 59.700], ["M7", 230.940, 75.700], ["M7", 230.940, 91.700], ["M7", 230.940, 107.700], ["M7", 230.940, 123.700], ["M7", 230.940, 139.700], ["M7", 230.940, 155.700],
  ["M7", 241.740, 11.700], ["M7", 241.740, 27.700], ["M7", 241.740, 43.700], ["M7", 241.740, 59.700], ["M7", 241.740, 75.700], ["M7", 241.740, 91.700], ["M7", 241.740, 107.700], ["M7", 241.740, 123.700], ["M7", 241.740, 139.700], ["M7", 241.740, 155.700],
]
sources.VSS = [
  ["M7", 2.540, 11.700], ["M7", 2.540, 27.700], ["M7", 2.540, 43.700], ["M7", 2.540, 59.700], ["M7", 2.540, 75.700], ["M7", 2.540, 91.700], ["M7", 2.540, 107.700], ["M7", 2.540, 123.700], ["M7", 2.540, 139.700], ["M7", 2.540, 155.700],
  ["M7", 13.340, 11.700], ["M7", 13.340, 27.700], ["M7", 13.340, 43.700], ["M7", 13.340, 59.700], ["M7", 13.340, 75.700], ["M7", 13.340, 91.700], ["M7", 13.340, 107.700], ["M7", 13.340, 123.700], ["M7", 13.340, 139.700], ["M7", 13.340, 155.700],
  ["M7", 24.140, 11.700], ["M7", 24.140, 27.700], ["M7", 24.140, 43.700], ["M7", 24.140, 59.700], ["M7", 24.140, 75.700], ["M7", 24.140, 91.700], ["M7", 24.140, 107.700], ["M7", 24.140, 123.700], ["M7", 24.140, 139.700], ["M7", 24.140, 155.700],
  ["M7", 34.940, 11.700], ["M7", 34.940, 27.700], ["M7", 34.940, 43.700], ["M7", 34.940, 59.700], ["M7", 34.940, 75.700], ["M7", 34.940, 91.700], ["M7", 34.940, 107.700], ["M7", 34.940, 123.700], ["M7", 34.940, 139.700], ["M7", 34.940, 155.700],
  ["M7", 45.740, 11.700], ["M7", 45.740, 27.700], ["M7", 45.740, 43.700], ["M7", 45.740, 59.700], ["M7", 45.740, 75.700], ["M7", 45.740, 91.700], ["M7", 45.740, 107.700], ["M7", 45.740, 123.700], ["M7", 45.740, 139.700], ["M7", 45.740, 155.700],
  ["M7", 56.540, 11.700], ["M7", 56.540, 27.700], ["M7", 56.540, 43.700], ["M7", 56.540, 59.700], ["M7", 56.540, 75.700], ["M7", 56.540, 91.700], ["M7", 56.540, 107.700], ["M7", 56.540, 123.700], ["M7", 56.540, 139.700], ["M7", 56.540, 155.700],
  ["M7", 67.340, 11.700], ["M7", 67.340, 27.700], ["M7", 67.340, 43.700], ["M7", 67.340, 59.700], ["M7", 67.340, 75.700], ["M7", 67.340, 91.700], ["M7", 67.340, 107.700], ["M7", 67.340, 123.700], ["M7", 67.340, 139.700], ["M7", 67.340, 155.700],
  ["M7", 78.140, 11.700], ["M7", 78.140, 27.700], ["M7", 78.140, 43.700], ["M7", 78.140, 59.700], ["M7", 78.140, 75.700], ["M7", 78.140, 91.700], ["M7", 78.140, 107.700], ["M7", 78.140, 123.700], ["M7", 78.140, 139.700], ["M7", 78.140, 155.700],
  ["M7", 88.940, 11.700], ["M7", 88.940, 27.700], ["M7", 88.940, 43.700], ["M7", 88.940, 59.700], ["M7", 88.940, 75.700], ["M7", 88.940, 91.700], ["M7", 88.940, 107.700], ["M7", 88.940, 123.700], ["M7", 88.940, 139.700], ["M7", 88.940, 155.700],
  ["M7", 99.740, 11.700], ["M7", 99.740, 27.700], ["M7", 99.740, 43.700], ["M7", 99.740, 59.700], ["M7", 99.740, 75.700], ["M7", 99.740, 91.700], ["M7", 99.740, 107.700], ["M7", 99.740, 123.700], ["M7", 99.740, 139.700], ["M7", 99.740, 155.700],
  ["M7", 110.540, 11.700], ["M7", 110.540, 27.700], ["M7", 110.540, 43.700], ["M7", 110.540, 59.700], ["M7", 110.540, 75.700], ["M7", 110.540, 91.700], ["M7", 110.540, 107.700], ["M7", 110.540, 123.700], ["M7", 110.540, 139.700], ["M7", 110.540, 155.700],
  ["M7", 121.340, 11.700], ["M7", 121.340, 27.700], ["M7", 121.340, 43.700], ["M7", 121.340, 59.700], ["M7", 121.340, 75.700], ["M7", 121.340, 91.700], ["M7", 121.340, 107.700], ["M7", 121.340, 123.700], ["M7", 121.340, 139.700], ["M7", 121.340, 155.700],
  ["M7", 132.140, 11.700], ["M7", 132.140, 27.700], ["M7", 132.140, 43.700], ["M7", 132.140, 59.700], ["M7", 132.140, 75.700], ["M7", 132.140, 91.700], ["M7", 132.140, 107.700], ["M7", 132.140, 123.700], ["M7", 132.140, 139.700], ["M7", 132.140, 155.700],
  ["M7", 142.940, 11.700], ["M7", 142.940, 27.700], ["M7", 142.940, 43.700], ["M7", 142.940, 59.700], ["M7", 142.940, 75.700], ["M7", 142.940, 91.700], ["M7", 142.940, 107.700], ["M7", 142.940, 123.700], ["M7", 142.940, 139.700], ["M7", 142.940, 155.700],
  ["M7", 153.740, 11.700], ["M7", 153.740, 27.700], ["M7", 153.740, 43.700], ["M7", 153.740, 59.700], ["M7", 153.740, 75.700], ["M7", 153.740, 91.700], ["M7", 153.740, 107.700], ["M7", 153.740, 123.700], ["M7", 153.740, 139.700], ["M7", 153.740, 155.700],
  ["M7", 164.540, 11.700], ["M7", 164.540, 27.700], ["M7", 164.540, 43.700], ["M7", 164.540, 59.700], ["M7", 164.540, 75.700], ["M7", 164.540, 91.700], ["M7", 164.540, 107.700], ["M7", 164.540, 123.700], ["M7", 164.540, 139.700], ["M7", 164.540, 155.700],
  ["M7", 175.340, 11.700], ["M7", 175.340, 27.700], ["M7", 175.340, 43.700], ["M7", 175.340, 59.700], ["M7", 175.340, 75.700], ["M7", 175.340, 91.700], ["M7", 175.340, 107.700], ["M7", 175.340, 123.700], ["M7", 175.340, 139.700], ["M7", 175.340, 155.700],
  ["M7", 186.140, 11.700], ["M7", 186.140, 27.700], ["M7", 186.140, 43.700], ["M7", 186.140, 59.700], ["M7", 186.140, 75.700], ["M7", 186.140, 91.700], ["M7", 186.140, 107.700], ["M7", 186.140, 123.700], ["M7", 186.140, 139.700], ["M7", 186.140, 155.700],
  ["M7", 196.940, 11.700], ["M7", 196.940, 27.700], ["M7", 196.940, 43.700], ["M7", 196.940, 59.700], ["M7", 196.940, 75.700], ["M7", 196.940, 91.700], ["M7", 196.940, 107.700], ["M7", 196.940, 123.700], ["M7", 196.940, 139.700], ["M7", 196.940, 155.700],
  ["M7", 207.740, 11.700], ["M7", 207.740, 27.700], ["M7", 207.740, 43.700], ["M7", 207.740, 59.700], ["M7", 207.740, 75.700], ["M7", 207.740, 91.700], ["M7", 207.740, 107.700], ["M7", 207.740, 123.700], ["M7", 207.740, 139.700], ["M7", 207.740, 155.700],
  ["M7", 218.540, 11.700], ["M7", 218.540, 27.700], ["M7", 218.540, 43.700], ["M7", 218.540, 59.700], ["M7", 218.540, 75.700], ["M7", 218.540, 91.700], ["M7", 218.540, 107.700], ["M7", 218.540, 123.700], ["M7", 218.540, 139.700], ["M7", 218.540, 155.700],
  ["M7", 229.340, 11.700], ["M7", 229.340, 27.700], ["M7", 229.340, 43.700], ["M7", 229.340, 59.700], ["M7", 229.340, 75.700], ["M7", 229.340, 91.700], ["M7", 229.340, 107.700], ["M7", 229.340, 123.700], ["M7", 229.340, 139.700], ["M7", 229.340, 155.700],
  ["M7", 240.140, 11.700], ["M7", 240.140, 27.700], ["M7", 240.140, 43.700], ["M7", 240.140, 59.700], ["M7", 240.140, 75.700], ["M7", 240.140, 91.700], ["M7", 240.140, 107.700], ["M7", 240.140, 123.700], ["M7", 240.140, 139.700], ["M7", 240.140, 155.700],
]

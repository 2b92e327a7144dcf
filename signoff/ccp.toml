include = ["signoff/ccp.limits.toml", "signoff/ccp_design.toml"]

[files]
synth = "build/flow/results/asap7/ccp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ccp/base/6_final.odb"
gds = "build/flow/results/asap7/ccp/base/6_final.gds"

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

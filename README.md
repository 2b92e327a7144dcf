# Crabapple-CCP: fabric coherence port

`ccp` joins one half of the on-die FPGA fabric to the CPU mesh.
It keeps a 32 KiB, 2-way line cache and a 4-way snoop filter for the fabric, speaks a CHI-style protocol to the mesh's home on `core_clk` (850 MHz), answers the home's snoops for every line that the cache or the fabric holds, and carries lines to and from the fabric on `fab_clk` (400 MHz) through a bisynchronous bridge.
It is one flat ASAP7 block with 22 SRAM macros, a clock trunk with six regional gates and eight scan chains.

![placed ccp](runs/ccp_place.png)

*Placed database of run P2 (commit 89254ff), drawn by `make picture`: data macros along the north edge, filter tags west and cache tags east of the keep-out (hatched), bridge macros in two columns in the north-east, flops dark blue.*

## Status

The design is **not signed off**.

Closed: the specification (`doc/interface.rst`) and plan, both protocol models (`make model`, no error, `doc/models.rst`), the RTL with `TRACKER_DEPTH` set from the first synthesis, the twelve-run bench passing with mutants above both bars, and the full design placed on the designed floorplan with setup met at the slow corner before the clock tree.

Open: the planned clock trunk is not built yet. A first stock tree (run C1) misses the insertion and skew limits on `core_clk`, mostly because the line cache's data macros sit far from the `lc` registers, and hold repair and global routing were stopped before they ended; the router's remaining overflow lies over the two back-to-back data macros in the middle of the data row. Detailed routing, GDS and a complete `signoff run` in both modes have not been run, so timing with a routed tree, IR drop, DRC and LVS are unmeasured.
The placer's congestion estimate (7% of tiles over) is the first risk for routing.
The block is one flat level, so flat timing across a hierarchy does not apply.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| lookups per 100 `core_clk` cycles (snoops to absent lines) | at least 100 | 100 | F2, bench `test=workload`, commit 43971e9 |
| state-changing lookups per 100 cycles | stated as 50 | 50 | F2, bench `test=workload` |
| snoop response, port register to port register | at most 7 cycles | 7 | F2, bench `test=latency` |
| mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 95% (19 of 20) | F2 |
| RTL coverage, lines and branches | 90% each | 99.6% and 99.7% | `signoff run --only coverage`, commit 9c25da0 |
| synthesized cells, with 22 macros | about 50,000 planned, 100,000 locked | 80,979 at `TRACKER_DEPTH` 8 | P2, commit 89254ff |
| utilization at the floorplan | 52% | 52.3% | P2 |
| die, width 1.5 times height | from 52% | 279.45 x 186.30 um | P2 |
| `core_clk` setup at SS after placement, ideal clocks | within about 5% of 1.176 ns | met, worst slack +26 ps (minimum period 1.106 ns) | P2 |
| `fab_clk` setup at SS after placement, ideal clocks | within about 5% of 2.5 ns | met (minimum period 1.926 ns) | P2 |
| flops behind the six regional gates | at least 90% | 96.1% | P2, `scripts/gate_share.tcl` |
| SLVT share of cells | at most 32% | 10.1% | P2, `scripts/vt_share.tcl` |
| `core_clk` insertion and skew, SRAM clock pins included | at most 350 ps, 80 ps | 680 ps, 276 ps (stock tree, placement estimates, failing) | C1, `scripts/trunk_report.tcl` |
| `fab_clk` insertion and skew | at most 350 ps, 80 ps | 355 ps, 70 ps (stock tree, failing on insertion) | C1 |
| setup and hold with a routed tree, IR drop, DRC, LVS | see `doc/plan.rst` | not measured yet | |

The cell count is 60% above the plan's estimate even at the smallest accepted tracker depth (run S1).
Figures that rest on the fakeram macros' typical-only timing views are estimates.

Figures come from the runs in `runs/runs.rst`.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table, protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file; `macros/` holds models of the three memory macros written from their LEF pins |
| `tb/`, `model/` | top-level testbench and its transaction-level reference model |
| `murphi/` | message-level and pipeline models of the protocol |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and hooks (die size, macros, keep-out, grid, pins, scan) |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration; `ccp.limits.toml` is the specification's, locked |
| `runs/` | run table, run records and the layout picture |

## Tools

These must be installed: the `signoff` command (the project's sign-off; only its verdict SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for the models.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command (about 40 minutes on 15 cores): bench, design rules, coverage and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the own checks' self-tests |
| `make function` | bench, design rules and mutants only |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow/`, each redone only when its inputs' content changes |
| `make model` | both Murphi models and their fault runs (about 8 minutes, outside CI) |
| `make route-seed tree global-route` | first clock tree and global route on the placed database, in `build/flow-cts/` (work in progress, run C1) |

`build/` is created on first use; point it at a large disk if needed.

# Crabapple-CCP: fabric coherence port

`ccp` joins one half of the on-die FPGA fabric to the CPU mesh.
It keeps a 32 KiB, 2-way line cache and a 4-way snoop filter for the fabric, speaks a CHI-style protocol to the mesh's home on `core_clk` (850 MHz), answers the home's snoops for every line that the cache or the fabric holds, and carries lines to and from the fabric on `fab_clk` (400 MHz) through a bisynchronous bridge.
It is one flat ASAP7 block with 22 SRAM macros, a clock trunk with six regional gates and eight scan chains.

![final ccp](runs/ccp_final.png)

*Final database of run R3 (commit d586836 with the trunk rule of 869aa94), drawn with `scripts/layout_shapes.tcl` and `scripts/layout_picture.py` as `make picture-final` does: data macros along the north edge, filter tags west and cache tags east of the keep-out (hatched), bridge macros in two columns in the north-east, flops dark blue, clock trunk buffers and regional gates red.*

## Status

The design is **not signed off**.
Run R2 (clean checkout of 4384f1d, `make -k signoff`) is the last complete sign-off run: SIGNOFF FAIL, 23 checks passed, with slack, clocks, electrical and record failing on real misses.
Run R3 took a new clock tree and repair to a routed database from commit d586836 in the working checkout, not from a clean checkout, and only the slack, electrical and clocks checks of sign-off, the trunk report and the enable check ran on it; its clocks check passed but for R2's pending row (`runs/r3_tree_to_route.rst`).
On R3 setup misses by 4.4 ps at one endpoint (R2: 59 ps at 384), hold by 1.2 ps at one port path (R2: 64 ps at up to 291), and output hold in shift by up to 6.5 ps at eight fabric outputs, which R2 did not show.
`signoff/pending` lists R3's misses, each with its figure and cause.

Closed: the specification (`doc/interface.rst`) and plan, both protocol models (`make model`, no error, `doc/models.rst`), the RTL, frozen at 93c2ecf with the outline 280.26 x 186.84 um (`doc/plan.rst`, section RTL freeze, and a locked goal on the die area), the twelve-run bench with directed tests of a snoop right after CompAck on a busy and an idle port and of a home that answers a store's CleanUnique with CompDBIDResp, coverage and mutants in CI, scan (eight chains, swapped after the floorplan and stitched by location one gate's flops at a time, all shifting on R2's final netlist), global routing with no overflow and detailed routing with no violation (R2 and R3), GDS with no DRC marker outside the classes that stock blocks break too (R2, in the deck's 111 windows), LVS, IR drop within its limit (R2), clock pin slew and port skew in both modes (R3), `fab_clk` insertion and skew (R3), the regional gates' enables at every corner in both modes (R2 and R3), and every hand-off view, with the LEF and the Liberty views committed under `views/` (from R2's database) and compared by sign-off's rebuilt check.

Open:
- `core_clk` insertion and skew: 407 and 119 ps at the slow corner in R3 (R2: 491 and 157) against 350 and 80. The region means lie within 25 ps, and the latest registers sit below engine and bridge tops whose spokes were routed round the spoke buffers stacked at their gates. Spreading the spokes took the skew to 74 ps on global-routing parasitics in T3 trial h, which is not yet in the flow (`runs/t3_tree_trials.rst`).
- Timing: one setup endpoint (-4.4 ps), one hold port path (-1.2 ps), and output hold in shift at the fabric port, whose registers now clock about 150 ps before the `core_clk` register that every port counts from in shift; the fabric ports in shift need a reference of their own domain. The ECO's repair on R3's routed database (run E2) took setup to +1.6 ps and the slew misses from 151 to 5 with 82 cells, on estimates for the changed nets; its detailed route ran out of memory (43 GB at 8 threads) in a session that also held the extraction, so it must run in a session of its own.
- Data pin slew: 87 to 151 pins over 0.32 ns (R2: 139 to 258).
- Hold buffers: 12,980 in R3 (11,712 at the tree step and 1,268 after global routing). 8,995 of the tree step's buffers drive only scan inputs, which held by 0 to 20 ps before repair and were buffered only for the 20 ps margin.
- The record check: `runs/signoff.csv` still holds R1's figures until a full run carries `--record`.
- Mutants 8, 10 and 21 survive sign-off's mutants check. 8 and 21 fail the project's gate and tag-macro checks (`tb/ccp_gate_checks.sv`), which run in the bench selftest because the sign-off bench may not read inside the design; 10 is argued equivalent in `runs/f1_f2_mutants.rst`.

The block is one flat level, so flat timing across a hierarchy does not apply.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| lookups per 100 `core_clk` cycles (snoops to absent lines) | at least 100 (locked goal) | 100 | R2, bench `test=workload` in the sign-off run |
| state-changing lookups per 100 cycles | stated as 50 | 50 | R2, bench `test=workload` |
| snoop response, port register to port register | at most 7 cycles | 7 | R2, bench `test=latency` |
| mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 100% (20 of 20) | `signoff run --only lock,design,bench,coverage,mutants` on a clean clone of 3a62e6c (survivors 8, 10, 21) |
| RTL coverage, lines and branches | 90% each | 99.6% and 99.7% | R2 |
| gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 | R2 |
| synthesized cells, with 22 macros | about 50,000 planned, 100,000 locked | 81,821 by Yosys, 82,033 by the sign-off size check, at `TRACKER_DEPTH` 8 | R2, synthesis of 93c2ecf |
| utilization | 52% at the floorplan | 52.4% at the floorplan, 55.4% final | R2, `make floorplan-check` and sign-off `placement` |
| die, width 1.5 times height | from 52% | 280.26 x 186.84 um | R2 |
| setup, slow corner, `func` | no endpoint below 0 | worst -4.4 ps, 1 endpoint (estimate) | R3, sign-off `slack` |
| hold, every corner, both modes | no endpoint below 0 | worst -1.2 ps (FF, `func`, a `scan_in` port path), TT and SS pass (estimate) | R3, sign-off `slack` |
| output hold, `shift` | no output below 0 | worst -6.5 ps, 8 fabric outputs at SS (estimate) | R3, sign-off `slack` |
| `core_clk` insertion and skew, SRAM clock pins included | at most 350 ps, 80 ps | 407 ps, 119 ps (slow, extracted) | R3, `make trunk-report` |
| `fab_clk` insertion and skew | at most 350 ps, 80 ps | 213 ps, 26 ps (slow, extracted) | R3, `make trunk-report` |
| regional gate enables, setup and hold | above 0 at every corner, both modes | worst setup 606 ps (engine, `func` SS), worst hold 145 ps (fab, FF); R2: 491 and 153 ps | R3, `make enable-slack` with sign-off's parasitics |
| flops behind the six regional gates | at least 90% | 96.1% | R2, `scripts/gate_share.tcl` |
| SLVT share of cells | at most 32% | 13.4% | R2, `scripts/vt_share.tcl` |
| scan chains, shift simulation | 6 and 2 chains, balanced, every chain shifts | 2,112 or 2,113 and 830 or 831 flops, all shift | R2, `scripts/scan_shift.py` |
| control outputs after reset, four-state | none unknown | none in 768 cycles | R2, `scripts/xcheck.sh` |
| static IR drop, feed points where the top's M8 crosses M7 | at most 3% | 2.42% VDD, 2.31% VSS (estimate, fixed macro power) | R2, sign-off `ir` |
| power on the workload | | 156 mW at TT (estimate) | R2, sign-off `power` |
| clock slew at TT, and port skew at the port registers | 60 ps, 58.8 ps (`core_clk`) | 51 ps, no pin over (R2: 201 ps, 34 of 14,340 over); port skew 54 ps (`core_clk`, SS), 10 ps (`fab_clk`), 113 ps against 500 in `shift` | R3, sign-off `clocks` |
| data pin slew | 0.32 ns | 0.37 ns, 87 to 151 pins over | R3, sign-off `electrical` |
| global routing overflow | none | none | R2, R3 |
| routing rules | clean | clean (0 violations) | R2, sign-off `routing` |
| DRC | no class beyond a stock block's | no marker (111 of 551 windows checked) | R2, sign-off `drc` |
| LVS | pass | pass (metal and vias traced to pins; asap7 has no device deck) | R2, sign-off `lvs` |
| equivalence, crossings, structure, grid, constraints, exceptions | pass | pass | R2 |

Figures that rest on the fakeram macros' typical-only timing views are estimates, which covers every timing figure with an SRAM on its path.
Figures come from the runs in `runs/runs.rst`, each row naming its run: R2 is a clean checkout of commit 4384f1d, and R3 ran from commit d586836 in the working checkout.
Later commits change the flow after R3: the flow SDC times `scan_clk` at the scan flops' D pins again, the ECO's setup repair removes no buffer, and `flow/pre_grt.tcl` only in a comment, so a rebuild redoes every stage.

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
| `runs/` | run table, run records, layout pictures, and `signoff.csv` with the figures of the sign-off run R1, written by `--record` |
| `views/` | the LEF abstract and the Liberty timing models, generated by `make handoff` and `make handoff-commit` |

## Tools

These must be installed: the `signoff` command (the project's sign-off; only its verdict SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for the models.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command: bench, design rules, coverage and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the own checks' and the bench's self-tests; the function checks, the bench self-test and the RTL half of the checks' self-tests run beside placement, and the placed half after it, where the scan shift simulation sets the length (about 26 minutes estimated from the parts, against 31 measured before) |
| `make function` | bench, design rules, coverage and mutants only |
| `make bench-selftest` | the directed tests and the gate and tag-macro checks (`tb/ccp_gate_checks.sv`) on the sources and on the faulty copies in `tests/cases/bench/`, each of which must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages into `build/flow/`, each redone only when its inputs' content changes (about 3, 1, 11, 16, 30, 59, 10 plus the ECO's route, and 5 minutes in R4, at 8 threads and 12 for detailed routing); `eco` repairs on the extracted routed database (`flow/eco.tcl`) and routes again from the guides (`flow/eco_route.tcl`), and both detailed routes need about 36 GB |
| `make -k signoff` | every stage to GDS, the full `signoff run` with both modes and corners, the own checks on the final database and the hand-off views (4 hours 24 minutes in R2) |
| `make handoff`, `make handoff-commit` | the hand-off views of `doc/integration.rst` from the final database into `build/handoff/` (one OpenROAD session a view, mode and corner, so use `make -j`), and the LEF and Liberty views copied to `views/` |
| `make checks`, `make floorplan-check` | the own checks on the latest database: gate share, SLVT share, four-state X check, scan shift, trunk report, the regional gates' enable slack at every corner in both modes, and the floorplan and scan check |
| `make hold-classes`, `make tree-levels` | hold misses sorted by class (same domain, scan shift, between the domains, ports) on a database with a tree, and the clock arrival at each level of the trees below the gates |
| `make picture`, `make picture-final` | the layout pictures in `runs/` |
| `make feed-points` | the static-drop feed points in `signoff/ccp.toml` for the die in `scripts/signoff.mk` |
| `make model` | both Murphi models and their fault runs (about 8 minutes, outside CI) |

`build/` is created on first use; point it at a large disk if needed.

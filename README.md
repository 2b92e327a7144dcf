# Crabapple-CCP: fabric coherence port

`ccp` joins one half of the on-die FPGA fabric to the CPU mesh.
It keeps a 32 KiB, 2-way line cache and a 4-way snoop filter for the fabric, speaks a CHI-style protocol to the mesh's home on `core_clk` (850 MHz), answers the home's snoops for every line that the cache or the fabric holds, and carries lines to and from the fabric on `fab_clk` (400 MHz) through a bisynchronous bridge.
It is one flat ASAP7 block with 22 SRAM macros, a clock trunk with six regional gates and eight scan chains.

![final ccp](runs/ccp_final.png)

*Final database of run R5 (a clean checkout of 3dfa362), drawn with `scripts/layout_shapes.tcl` and `scripts/layout_picture.py` as `make picture-final` does: data macros along the north edge, filter tags west and cache tags east of the keep-out (hatched), bridge macros in two columns in the north-east, flops dark blue, clock trunk buffers and regional gates red.*

## Status

`signoff run signoff/ccp.toml --record` gives **SIGNOFF PASS** on the final database of run R5 (29 checks passed, at a2a3ed5, `runs/r5_clean_checkout.rst`), and `runs/signoff.csv` is from that run.
The block is still **not signed off against its whole specification**: the specification's `core_clk` insertion and skew limits, which the project's trunk report judges and sign-off does not, are missed, and that row stays in `signoff/pending`.
Release 1.0 is the R5 database at a572ffc, tagged `v1.0` (section Release 1.0 below).

The flow at the head of the branch is R5's: every flow file and view equals a572ffc's, so every stage key is R5's.
Runs R6 and R7 tried an ECO route of the changed nets alone, with every other wire held as fixed shapes (ea1e5a6, and e216caa with the extraction in a session of its own), on R5's build, and were then taken back out of the flow (b0de2a1), see `runs/r6_eco_route_held_wires.rst`.
The route took 44 minutes against 109 and left the router no violation, and R7's database passes LVS, but sign-off's routing check found 175 spacing and end-of-line markers in R7, every one between a held net and a routed one, because the router does not enforce those rules against fixed shapes (R6 also had wires reordered by the repair's extraction, which broke LVS and DRC).

Run R5 is a full pass from a clean checkout of 3dfa362 (`make final`, then `make -j 5 handoff picture-final`); later commits up to the release change only documents, the committed views (rebuilt from R5), the trunk report's corners, `signoff/pending`, run records and `runs/signoff.csv`, so every flow stage's key is unchanged and `make -n` at the release commit redoes no stage.
On this machine the flow from a clean checkout took 5 hours 14 minutes to the final database, 3 hours 37 minutes of it in the two detailed routes, and the sign-off run with `--record` took 111 minutes, the release run 102.

What is still open:

- `core_clk` insertion and skew (`signoff/pending`, a project row of the trunk report): 410.4 and 99.7 ps at the slow corner on R5's routed, extracted database against 350 and 80 (329.4 and 92.9 ps typical, 286.5 and 90.2 ps fast), after three trees (R2 491/157, R3 407/119, R4 404/135; R5 has R4's tree). Every region's mean lies between 321 and 350 ps, but the engine's latest registers arrive 61 ps after its mean, below the tops with the longest middle and leaf wires; balancing works on branch means and leaves that spread. `fab_clk` meets both (210.4 and 23.3 ps).
- The ECO's route redoes every wire (109 minutes in R5 for 296 changed nets). Routing only the changed nets over the kept wires as routed wires failed in R4, E4 and E5; holding the kept wires as fixed shapes of special nets (R6, R7) routes in 44 minutes but leaves 175 spacing and end-of-line markers against the held wires in sign-off's routing check. Not tried: the kept wires held as fixed routed wires of their own nets (wire type FIXED), which the router reads with every rule and does not rewrite.
- Mutants 8, 10 and 21 survive sign-off's mutants check, which passes at 90%. 8 and 21 fail the project's gate and tag-macro checks (`tb/ccp_gate_checks.sv`), which run in the bench selftest because the sign-off bench may not read inside the design; 10 is argued equivalent in `runs/f1_f2_mutants.rst`.
- The DRC check of sign-off runs its deck on 111 of the die's 551 windows, as the tool draws them. `signoff run signoff/ccp.toml --only drc --seed 7` on R5's final database (the release's, at a572ffc) drew another 111 and passed 3 of 3 items; the windows that neither draw took are unchecked.
- No single `make signoff` has run from an empty build folder: R5's flow ran from a clean checkout (`make final`), and the recorded and release sign-off runs reused its build in clean clones of later commits whose stage keys are unchanged. One such run would take about 7 hours on this machine.

Of the own checks on R5's final database (`make -k final-checks`, run again inside the release's `make signoff`), gate share (96.1%), SLVT share (14.7%), the four-state check, scan shift, the enable slack (6 gates, 2 modes, 3 corners) and the floorplan check passed, and the trunk report failed at all three corners (insertion and skew at slow, skew at typical and fast).

Closed: the specification (`doc/interface.rst`) and plan, both protocol models (`make model`, no error, `doc/models.rst`), the RTL, frozen at 93c2ecf with the outline 280.26 x 186.84 um (`doc/plan.rst`, section RTL freeze, and a locked goal on the die area), the twelve-run bench with directed tests of a snoop right after CompAck on a busy and an idle port and of a home that answers a store's CleanUnique with CompDBIDResp, coverage and mutants in CI, scan (eight chains, swapped after the floorplan and stitched by location one gate's flops at a time), global routing with no overflow and detailed routing with no violation (R2 to R5), the trunk report's selftest, whose delay case must fail at limits 1 ps above the case tree's own figures while the tree passes at them (on R5's placed database with a stock tree, the tree passed at 878.6 and 374 ps and the delayed copy failed on `core_clk` insertion, 963.5 ps), and on R5 every check of sign-off: setup, hold and data pin slew at every corner in both modes, output hold in shift, clock pin slew and port skew, DRC, LVS, the routing rules, static drop (2.39% VDD, estimate), power, gate-level simulation (24 of 24), equivalence, crossings, structure, grid, constraints, exceptions and sdc, and the rebuilt views; `fab_clk` insertion and skew, the regional gates' enables at every corner in both modes, and every hand-off view, with the LEF and the Liberty views committed under `views/` from R5's final database.

Hold buffers: 12,980 in R3, 5,509 in R4 and 4,185 in R5 (3,772 at the tree step, 351 after global routing and 62 in the ECO), since shift paths between registers are repaired to a 10 ps margin of their own and the scan inputs now have their `func` budgets in the flow SDC.

CI: a clean clone of 2e7c6a8 (the flow through placement as at a572ffc) with an empty HOME passed 8 of 8 steps in about 41 minutes at 4 flow threads, 2 sign-off cores and 2 bench jobs beside R6's sign-off run; a clean clone of edacb94 with an empty HOME, alone on the machine at the default threads, passed 8 of 8 steps in about 25 minutes (placement 1,180 s, then the placed checks' selftests 311 s); a clean clone of a572ffc passed 8 of 8 steps in about 36 minutes at 4 flow threads, 2 sign-off cores and 2 bench jobs beside the release's sign-off run (placement 1,505 s); a clean clone of 3dfa362 passed in about 28 minutes beside R5's flow at 8 threads (placement 1,231 s); a clean clone of 8f6d61a took 19 minutes 54 seconds at 4 flow threads, 2 sign-off cores and 2 bench jobs beside a sign-off run.

The block is one flat level, so flat timing across a hierarchy does not apply.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| lookups per 100 `core_clk` cycles (snoops to absent lines) | at least 100 (locked goal) | 100 | R5, sign-off `--record` at a2a3ed5, bench `test=workload` |
| state-changing lookups per 100 cycles | stated as 50 | 50 | R5, sign-off `--record` at a2a3ed5, bench `test=workload` |
| snoop response, port register to port register | at most 7 cycles | 7 | R5, sign-off `--record` at a2a3ed5, bench `test=latency` |
| mutants caught, all and control | 85% and 70% | 90% and 100% (survivors 8, 10, 21) | R5, sign-off `--record` at a2a3ed5, `mutants` |
| RTL coverage, lines and branches | 90% each | 99.6% and 99.7% | R5, sign-off `--record` at a2a3ed5, `coverage` |
| gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 | R5, sign-off `--record` at a2a3ed5, `gatesim` |
| synthesized cells, with 22 macros | about 50,000 planned, 100,000 locked | 82,033 by the sign-off size check, 74,736 logic cells | R5, sign-off `--record` at a2a3ed5, `size` |
| utilization | 52% at the floorplan | 54.0% final, 86,646 placed cells | R5, sign-off `--record` at a2a3ed5, `placement` |
| die, width 1.5 times height | from 52% | 280.26 x 186.84 um | R5, sign-off `--record` at a2a3ed5, `placement` and `goals` |
| setup, every corner, both modes | no endpoint below 0 | worst +16.1 ps over both modes and every corner (estimate; R4: -7.5 ps) | R5, sign-off `--record` at a2a3ed5, `slack` |
| hold, every corner, both modes | no endpoint below 0 | worst +6.6 ps over both modes and every corner (estimate; R4: -3.7 ps at `scan_in[7]`) | R5, sign-off `--record` at a2a3ed5, `slack` |
| output hold, `shift` | no output below 0 | passes at SS, TT and FF | R5, sign-off `--record` at a2a3ed5, `slack` |
| `core_clk` insertion and skew, SRAM clock pins included | at most 350 ps, 80 ps | 410.4 ps, 99.7 ps (slow, extracted); 329.4 ps, 92.9 ps (typical); 286.5 ps, 90.2 ps (fast) | R5, trunk report of `make handoff` on the final database (typical: `scripts/trunk_report.tcl`, `CORNER=typical`) |
| `fab_clk` insertion and skew | at most 350 ps, 80 ps | 210.4 ps, 23.3 ps (slow, extracted); 166.2 ps, 21.1 ps (typical); 143.9 ps, 21.0 ps (fast) | R5, trunk report of `make handoff` |
| regional gate enables, setup and hold | above 0 at every corner, both modes | worst setup 634.4 ps (engine, `func` SS), worst hold 143.1 ps (fab, FF, both modes) | R5, `scripts/enable_slack.tcl` in `make -k final-checks` |
| flops behind the six regional gates | at least 90% | 96.1% (13,776 of 14,340) | R5, `scripts/gate_share.tcl` in `make -k final-checks` |
| SLVT share of cells | at most 32% | 14.7% of 86,646 cells | R5, `scripts/vt_share.tcl` |
| scan chains, shift simulation | 6 and 2 chains, balanced, every chain shifts | 2,112 or 2,113 and 830 or 831 flops, all shift | R5, `scripts/scan_shift.py` |
| control outputs after reset, four-state | none unknown | none in 768 cycles | R5, `scripts/xcheck.sh` |
| static IR drop, feed points where the top's M8 crosses M7 | at most 3% | 2.39% VDD, 2.13% VSS (estimate, fixed macro power) | R5, sign-off `--record` at a2a3ed5, `ir` |
| power on the workload | | 155.7 mW at TT, 126.2 mW of it the macros' stated power (estimate) | R5, sign-off `--record` at a2a3ed5, `power` |
| clock slew at TT, and port skew at the port registers | 60 ps, 58.8 ps (`core_clk`) | 43.1 ps at worst, no pin over; port skew 30.9 ps (`core_clk`, SS) and 11.0 ps (`fab_clk`, FF), within limits at every corner in both modes | R5, sign-off `--record` at a2a3ed5, `clocks` |
| data pin slew | 0.32 ns | no pin over at any corner in either mode, worst 0.314 ns (SS) | R5, sign-off `--record` at a2a3ed5, `electrical` |
| hold buffers | | 4,185 (3,772 at the tree step, 351 after global routing, 62 in the ECO; R4 5,509, R3 12,980) | R5 |
| global routing overflow | none | none | R5 |
| routing rules | clean | 0 violations, 0 shorts, 0 of 89,121 signal nets open | R5, sign-off `--record` at a2a3ed5, `routing` |
| DRC | no class beyond a stock block's | pass, 258 rules of the deck (on 111 of 551 windows, as the tool draws them) | R5, sign-off `--record` at a2a3ed5, `drc` |
| LVS | pass | pass (metal and vias traced to pins; asap7 has no device deck) | R5, sign-off `--record` at a2a3ed5, `lvs` |
| equivalence, crossings, structure, grid, constraints, exceptions, rebuilt views | pass | all pass; `record` wrote `runs/signoff.csv` and compared nothing | R5, sign-off `--record` at a2a3ed5 |

Figures that rest on the fakeram macros' typical-only timing views are estimates, which covers every timing figure with an SRAM on its path, power and static drop.
Figures come from the runs in `runs/runs.rst`, each row naming its run and commit: R5 is a clean checkout of 3dfa362, whose sign-off run with `--record` ran at a2a3ed5 on R5's build and whose release run ran at a572ffc (`runs/v1_release.rst`), with the same figures; the trunk report's figures come from `make handoff` on R5's final database; R4 is a clean checkout whose flow stages ran from 2ad128c (b1a4b8a for the ECO's route), with its full sign-off run at 3eaa616.

## Release 1.0

Release 1.0 is commit a572ffc, tagged `v1.0`: the final database of run R5 with the views in `views/` and `runs/signoff.csv` from R5's recorded sign-off run.
`make -k -j 4 signoff SIGNOFF_FLAGS=--release` in a clean clone of a572ffc, on R5's build (no flow stage redone, every hand-off view built again), gave `SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults` with the release bars, `record` finding all 19 figures within their bars and `rebuilt` finding the committed views equal to the rebuilt ones (`runs/v1_release.rst`).
The release is **not signed off against the whole specification**: it carries the pending row of the trunk report, `core_clk` insertion 410.4 ps and skew 99.7 ps at the slow corner against 350 and 80 ps, which sign-off does not judge and the project's trunk report fails; `make signoff` therefore ends with status 2 on that check alone.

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
| `runs/` | run table, run records, layout pictures, and `signoff.csv` with the figures of the sign-off run of R5, written by `--record` |
| `views/` | the LEF abstract and the Liberty timing models, generated by `make handoff` and `make handoff-commit` |

## Tools

These must be installed: the `signoff` command (the project's sign-off; only its verdict SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for the models.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command: bench, design rules, coverage and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the own checks' and the bench's self-tests; the function checks, the bench self-test and the RTL half of the checks' self-tests run beside placement, and the placed half after it, where the scan shift simulation sets the length (19 minutes 54 seconds on a clean clone of 8f6d61a) |
| `make function` | bench, design rules, coverage and mutants only |
| `make bench-selftest` | the directed tests and the gate and tag-macro checks (`tb/ccp_gate_checks.sv`) on the sources and on the faulty copies in `tests/cases/bench/`, each of which must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages into `build/flow/`, each redone only when its inputs' content changes (about 3, 1, 11, 16, 30, 59, 10 plus the ECO's route, and 5 minutes in R4, at 8 threads and 12 for detailed routing); `eco` repairs on the extracted routed database (`flow/eco.tcl`) and routes again from the guides (`flow/eco_route.tcl`), and both detailed routes need about 36 GB |
| `make -k signoff` | every stage to GDS, the full `signoff run` with both modes and corners and `--record` (`SIGNOFF_FLAGS`), the own checks on the final database and the hand-off views (in R5 3 hours 5 minutes of flow to the routed database and 2 hours 10 minutes of ECO and final stage, at 8 threads and 12 for detailed routing; 111 minutes of sign-off for R5 with `--record` and 102 with `--release`, the exceptions audit of `func` at SS the longest part; `SIGNOFF_FLAGS=--release` gives the release run) |
| `make handoff`, `make handoff-commit` | the hand-off views of `doc/integration.rst` from the final database into `build/handoff/` (one OpenROAD session a view, mode and corner, so use `make -j`), and the LEF and Liberty views copied to `views/` |
| `make checks`, `make floorplan-check` | the own checks on the latest database: gate share, SLVT share, four-state X check, scan shift, trunk report, the regional gates' enable slack at every corner in both modes, and the floorplan and scan check |
| `make hold-classes`, `make tree-levels` | hold misses sorted by class (same domain, scan shift, between the domains, ports) on a database with a tree, and the clock arrival at each level of the trees below the gates |
| `make picture`, `make picture-final` | the layout pictures in `runs/` |
| `make feed-points` | the static-drop feed points in `signoff/ccp.toml` for the die in `scripts/signoff.mk` |
| `make model` | both Murphi models and their fault runs (about 8 minutes, outside CI) |

`build/` is created on first use; point it at a large disk if needed.

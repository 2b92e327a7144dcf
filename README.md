# Crabapple-CCP: fabric coherence port

`ccp` joins one half of the on-die FPGA fabric to the CPU mesh.
It keeps a 32 KiB, 2-way line cache and a 4-way snoop filter for the fabric, speaks a CHI-style protocol to the mesh's home on `core_clk` (850 MHz), answers the home's snoops for every line that the cache or the fabric holds, and carries lines to and from the fabric on `fab_clk` (400 MHz) through a bisynchronous bridge.
It is one flat ASAP7 block with 22 SRAM macros, a clock trunk with six regional gates and eight scan chains.

![final ccp](runs/ccp_final.png)

*Final database of run R10 (a clean checkout of 0bd0665, flow at 37c5b5c; the picture is byte for byte R5's), drawn with `scripts/layout_shapes.tcl` and `scripts/layout_picture.py` as `make picture-final` does: data macros along the north edge, filter tags west and cache tags east of the keep-out (hatched), bridge macros in two columns in the north-east, flops dark blue, clock trunk buffers and regional gates red.*

## Status

`make -k -j 5 signoff` gives **SIGNOFF PASS** from `signoff run signoff/ccp.toml --record` on the final database of run R10, a clean checkout with an empty build folder on this machine (29 checks passed, flow and sign-off at 37c5b5c, `runs/r10_clean_checkout.rst`); `runs/signoff.csv` is from that run and is byte for byte that of run R5, whose database R10 repeated.
The block is still **not signed off against its whole specification**: the specification's `core_clk` insertion and skew limits, which the project's trunk report judges and sign-off does not, are missed after three trees, and that row stays in `signoff/pending`; `make signoff` therefore ends with an error on that check alone.
Release 1.0 is the R5 database at a572ffc, tagged `v1.0` (section Release 1.0 below); the flow at the head gives the same database.

R10 ran `make route` in a clean clone of 0bd0665, then `make final` at efeafd2 and at 37c5b5c in the same clone (those commits change only the ECO route and the recipes, so every stage up to the ECO repair kept its key), then `make -j 6 handoff` and `make -k -j 5 signoff picture-final` at 37c5b5c: 79 minutes to the routed database, 135 minutes of stages to the final one, 6 for the views and 49 for the sign-off run, at 8 threads, 12 for detailed routing and 10 sign-off cores.
Its detailed route and its ECO route repeated R5's violation counts pass for pass, and its seven views were byte for byte the committed ones, R5's.
The ECO route at the head routes every signal wire again from its guides (`ECO_ROUTE_SCOPE` `all`, efeafd2), as R5's did.
The route of the changed nets over the kept wires is the choice `ECO_ROUTE_SCOPE` `changed`: held as fixed shapes it failed sign-off's routing check in R7 (175 markers), kept with the trunk and the nets beside changed cells routed again it failed in R8 (2 markers), and with the whole-die check of fb3a997 (R9) it had not ended.
That check (`drt::check_drc` in the route's session) found 1,206 markers on R10's route of every wire, which passes sign-off's routing check, so it runs only in the `changed` scope (37c5b5c), where the gcd case (`make eco-route-case`, in CI) needs it.

What is still open:

- `core_clk` insertion and skew (`signoff/pending`, a project row of the trunk report): 410.4 and 99.7 ps at the slow corner on the routed, extracted database of R5 and again of R10 against 350 and 80 (329.4 and 92.9 ps typical, 286.5 and 90.2 ps fast), after three trees (R2 491/157, R3 407/119, R4 404/135; R5 has R4's tree). Every region's mean lies between 321 and 350 ps, but the engine's latest registers arrive 61 ps after its mean, below the tops with the longest middle and leaf wires; balancing works on branch means and leaves that spread. `fab_clk` meets both (210.4 and 23.3 ps).
- The ECO route of the changed nets alone, which the closure plan asks for: three forms of it missed (R7, R8 and R9, `runs/r6_eco_route_held_wires.rst` and `runs/r8_r9_eco_route.rst`), so the flow routes every wire again (45 minutes in R10) and the route of the changed nets stays a choice that has not passed sign-off on `ccp`. The whole-die check finds the same 1,206 markers (804 of them end-of-line keep-out, on M2 to M6 over the whole die) in a session of its own on R10's ECO result, which sign-off's routing check passes with none; why the two read the rules differently was not read.
- Mutants 8, 10 and 21 survive sign-off's mutants check, which passes at 90%. 8 and 21 fail the project's gate and tag-macro checks (`tb/ccp_gate_checks.sv`), which run in the bench selftest because the sign-off bench may not read inside the design; 10 is argued equivalent in `runs/f1_f2_mutants.rst`.
- The DRC check of sign-off runs its deck on 111 of the die's 551 windows, as the tool draws them. `signoff run signoff/ccp.toml --only drc --seed 7` on R5's final database (the release's, at a572ffc) drew another 111 and passed 3 of 3 items; the windows that neither draw took are unchecked.
- No single `make signoff` command has run from an empty build folder: R10 reached SIGNOFF PASS from one in one session, but through `make route`, `make final` at two commits and then `make signoff`, as above.
- A trial of another `core_clk` tree below the gates, started after R8 on an earlier machine, ended with that machine before its results were read; nothing of it is recorded or committed, and the `core_clk` row stays pending with R5's figures, which R10 repeated.

Of the own checks on R10's final database (`make -k final-checks` inside its `make signoff`, with R5's figures), gate share (96.1%), SLVT share (14.7%), the four-state check, scan shift, the enable slack (6 gates, 2 modes, 3 corners) and the floorplan check passed, and the trunk report failed at all three corners (insertion and skew at slow, skew at typical and fast).

Closed: the specification (`doc/interface.rst`) and plan, both protocol models (`make model`, no error, `doc/models.rst`), the RTL, frozen at 93c2ecf with the outline 280.26 x 186.84 um (`doc/plan.rst`, section RTL freeze, and a locked goal on the die area), the twelve-run bench with directed tests of a snoop right after CompAck on a busy and an idle port and of a home that answers a store's CleanUnique with CompDBIDResp, coverage and mutants in CI, scan (eight chains, swapped after the floorplan and stitched by location one gate's flops at a time), global routing with no overflow and detailed routing with no violation (R2 to R5), the trunk report's selftest, whose delay case must fail at limits 1 ps above the case tree's own figures while the tree passes at them (on R5's placed database with a stock tree, the tree passed at 878.6 and 374 ps and the delayed copy failed on `core_clk` insertion, 963.5 ps), and on R5 every check of sign-off: setup, hold and data pin slew at every corner in both modes, output hold in shift, clock pin slew and port skew, DRC, LVS, the routing rules, static drop (2.39% VDD, estimate), power, gate-level simulation (24 of 24), equivalence, crossings, structure, grid, constraints, exceptions and sdc, and the rebuilt views; `fab_clk` insertion and skew, the regional gates' enables at every corner in both modes, and every hand-off view, with the LEF and the Liberty views committed under `views/` from R5's final database.

Hold buffers: 12,980 in R3, 5,509 in R4 and 4,185 in R5 (3,772 at the tree step, 351 after global routing and 62 in the ECO), since shift paths between registers are repaired to a 10 ps margin of their own and the scan inputs now have their `func` budgets in the flow SDC.

CI: a clean clone of 8d21471 with an empty HOME passed 9 of 9 steps in 880 seconds at 4 flow threads, 2 sign-off cores and 2 bench jobs beside one check session; a clean clone of 37c5b5c passed 9 of 9 steps in 1,032 seconds at 4 flow threads, 2 sign-off cores and 2 bench jobs beside R10's sign-off run, and one of efeafd2 in 848 seconds beside R10's detailed route; a clean clone of fb3a997 with an empty HOME passed 9 of 9 steps, the ECO route case among them (188 s), in 915 seconds at 4 flow threads, 2 sign-off cores and 2 bench jobs beside R9's ECO stage on a new machine (placement 678 s); a clean clone of 2e7c6a8 (the flow through placement as at a572ffc) with an empty HOME passed 8 of 8 steps in about 41 minutes at 4 flow threads, 2 sign-off cores and 2 bench jobs beside R6's sign-off run; a clean clone of edacb94 with an empty HOME, alone on the machine at the default threads, passed 8 of 8 steps in about 25 minutes (placement 1,180 s, then the placed checks' selftests 311 s); a clean clone of a572ffc passed 8 of 8 steps in about 36 minutes at 4 flow threads, 2 sign-off cores and 2 bench jobs beside the release's sign-off run (placement 1,505 s); a clean clone of 3dfa362 passed in about 28 minutes beside R5's flow at 8 threads (placement 1,231 s); a clean clone of 8f6d61a took 19 minutes 54 seconds at 4 flow threads, 2 sign-off cores and 2 bench jobs beside a sign-off run.

The block is one flat level, so flat timing across a hierarchy does not apply.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| lookups per 100 `core_clk` cycles (snoops to absent lines) | at least 100 (locked goal) | 100 | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, bench `test=workload` |
| state-changing lookups per 100 cycles | stated as 50 | 50 | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, bench `test=workload` |
| snoop response, port register to port register | at most 7 cycles | 7 | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, bench `test=latency` |
| mutants caught, all and control | 85% and 70% | 90% and 100% (survivors 8, 10, 21) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `mutants` |
| RTL coverage, lines and branches | 90% each | 99.6% and 99.7% | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `coverage` |
| gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `gatesim` |
| synthesized cells, with 22 macros | about 50,000 planned, 100,000 locked | 82,033 by the sign-off size check, 74,736 logic cells | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `size` |
| utilization | 52% at the floorplan | 54.0% final, 86,646 placed cells | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `placement` |
| die, width 1.5 times height | from 52% | 280.26 x 186.84 um | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `placement` and `goals` |
| setup, every corner, both modes | no endpoint below 0 | worst +16.1 ps over both modes and every corner (estimate; R4: -7.5 ps) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `slack` |
| hold, every corner, both modes | no endpoint below 0 | worst +6.6 ps over both modes and every corner (estimate; R4: -3.7 ps at `scan_in[7]`) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `slack` |
| output hold, `shift` | no output below 0 | passes at SS, TT and FF | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `slack` |
| `core_clk` insertion and skew, SRAM clock pins included | at most 350 ps, 80 ps | 410.4 ps, 99.7 ps (slow, extracted); 329.4 ps, 92.9 ps (typical); 286.5 ps, 90.2 ps (fast) | R10, trunk report of `make -k final-checks` on the final database (R5's figures) |
| `fab_clk` insertion and skew | at most 350 ps, 80 ps | 210.4 ps, 23.3 ps (slow, extracted); 166.2 ps, 21.1 ps (typical); 143.9 ps, 21.0 ps (fast) | R10, trunk report of `make -k final-checks` (R5's figures) |
| regional gate enables, setup and hold | above 0 at every corner, both modes | worst setup 634.4 ps (engine, `func` SS), worst hold 143.1 ps (fab, FF, both modes) | R10 and R5, `scripts/enable_slack.tcl` in `make -k final-checks` |
| flops behind the six regional gates | at least 90% | 96.1% (13,776 of 14,340) | R10 and R5, `scripts/gate_share.tcl` in `make -k final-checks` |
| SLVT share of cells | at most 32% | 14.7% of 86,646 cells | R10 and R5, `scripts/vt_share.tcl` |
| scan chains, shift simulation | 6 and 2 chains, balanced, every chain shifts | 2,112 or 2,113 and 830 or 831 flops, all shift | R10 and R5, `scripts/scan_shift.py` |
| control outputs after reset, four-state | none unknown | none in 768 cycles | R10 and R5, `scripts/xcheck.sh` |
| static IR drop, feed points where the top's M8 crosses M7 | at most 3% | 2.39% VDD, 2.13% VSS (estimate, fixed macro power) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `ir` |
| power on the workload | | 155.7 mW at TT, 126.2 mW of it the macros' stated power (estimate) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `power` |
| clock slew at TT, and port skew at the port registers | 60 ps, 58.8 ps (`core_clk`) | 43.1 ps at worst, no pin over; port skew 30.9 ps (`core_clk`, SS) and 11.0 ps (`fab_clk`, FF), within limits at every corner in both modes | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `clocks` |
| data pin slew | 0.32 ns | no pin over at any corner in either mode, worst 0.314 ns (SS) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `electrical` |
| hold buffers | | 4,185 (3,772 at the tree step, 351 after global routing, 62 in the ECO; R4 5,509, R3 12,980) | R5 |
| global routing overflow | none | none | R5 |
| routing rules | clean | 0 violations, 0 shorts, 0 of 89,121 signal nets open | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `routing` |
| DRC | no class beyond a stock block's | pass, 258 rules of the deck (on 111 of 551 windows, as the tool draws them) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `drc` |
| LVS | pass | pass (metal and vias traced to pins; asap7 has no device deck) | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record`, `lvs` |
| equivalence, crossings, structure, grid, constraints, exceptions, rebuilt views | pass | all pass; `record` wrote `runs/signoff.csv` and compared nothing | R10 at 37c5b5c and R5 at a2a3ed5, sign-off `--record` |

Figures that rest on the fakeram macros' typical-only timing views are estimates, which covers every timing figure with an SRAM on its path, power and static drop.
Figures come from the runs in `runs/runs.rst`, each row naming its run and commit: R10 is a clean checkout of 0bd0665 whose ECO, final stage, own checks and sign-off run with `--record` ran at 37c5b5c and gave R5's figures (`runs/r10_clean_checkout.rst`); R5 is a clean checkout of 3dfa362, whose sign-off run with `--record` ran at a2a3ed5 on R5's build and whose release run ran at a572ffc (`runs/v1_release.rst`), with the same figures; the trunk report's figures come from `make handoff` on R5's final database; R4 is a clean checkout whose flow stages ran from 2ad128c (b1a4b8a for the ECO's route), with its full sign-off run at 3eaa616.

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
| `runs/` | run table, run records, layout pictures, and `signoff.csv` with the figures of the sign-off runs of R5 and R10 (the same), written by `--record` |
| `views/` | the LEF abstract and the Liberty timing models, generated by `make handoff` and `make handoff-commit` |

## Tools

These must be installed: the `signoff` command (the project's sign-off; only its verdict SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for the models.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command: bench, design rules, coverage and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the own checks' and the bench's self-tests; the function checks, the bench self-test and the RTL half of the checks' self-tests run beside placement, and the placed half after it, where the scan shift simulation sets the length (19 minutes 54 seconds on a clean clone of 8f6d61a) |
| `make function` | bench, design rules, coverage and mutants only |
| `make bench-selftest` | the directed tests and the gate and tag-macro checks (`tb/ccp_gate_checks.sv`) on the sources and on the faulty copies in `tests/cases/bench/`, each of which must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages into `build/flow/`, each redone only when its inputs' content changes (2, 1, 8, 11, 13, 43, 6 plus 45 for the ECO's route, and 5 minutes in R10, at 8 threads and 12 for detailed routing); `eco` repairs on the extracted routed database (`flow/eco.tcl`) and routes every signal wire again from the guides (`flow/eco_route.tcl`; `ECO_ROUTE_SCOPE=changed` routes the changed nets and their neighbours over the kept wires and then checks the whole die, which has not passed sign-off on `ccp`), and both detailed routes need about 36 GB; each ORFS step runs in a sub-make of its own, so `make -j` is safe |
| `make -k signoff` | every stage to GDS, the full `signoff run` with both modes and corners and `--record` (`SIGNOFF_FLAGS`), the own checks on the final database and the hand-off views (in R10 79 minutes of flow to the routed database, 56 of ECO and final stage, 6 of views and 49 of sign-off with `--record -j 10`, at 8 threads and 12 for detailed routing; on R5's slower machine 111 minutes of sign-off with `--record` and 102 with `--release`, the exceptions audit of `func` at SS the longest part; `SIGNOFF_FLAGS=--release` gives the release run) |
| `make handoff`, `make handoff-commit` | the hand-off views of `doc/integration.rst` from the final database into `build/handoff/` (one OpenROAD session a view, mode and corner, so use `make -j`), and the LEF and Liberty views copied to `views/` |
| `make checks`, `make floorplan-check` | the own checks on the latest database: gate share, SLVT share, four-state X check, scan shift, trunk report, the regional gates' enable slack at every corner in both modes, and the floorplan and scan check |
| `make hold-classes`, `make tree-levels` | hold misses sorted by class (same domain, scan shift, between the domains, ports) on a database with a tree, and the clock arrival at each level of the trees below the gates |
| `make eco-route-case` | `flow/eco_route.tcl` on a case made from the flow's own asap7 gcd (`tests/cases/eco_route/`): the ECO route of the changed nets (`ECO_ROUTE_SCOPE=changed`) must leave no marker of the router's rules over the whole die, and a copy without its whole-die check must fail (about 3 minutes, in CI) |
| `make picture`, `make picture-final` | the layout pictures in `runs/` |
| `make feed-points` | the static-drop feed points in `signoff/ccp.toml` for the die in `scripts/signoff.mk` |
| `make model` | both Murphi models and their fault runs (about 8 minutes, outside CI) |

`build/` is created on first use; point it at a large disk if needed.

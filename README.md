# Crabapple-CCP: fabric coherence port

`ccp` joins one half of the on-die FPGA fabric to the CPU mesh.
It keeps a 32 KiB, 2-way line cache and a 4-way snoop filter for the fabric, speaks a CHI-style protocol to the mesh's home on `core_clk` (850 MHz), answers the home's snoops for every line that the cache or the fabric holds, and carries lines to and from the fabric on `fab_clk` (at most 400 MHz) through a bisynchronous bridge.
It is one flat ASAP7 block of 280.26 x 186.84 um with 22 SRAM macros, a clock trunk with six regional gates and eight scan chains.

![final ccp](runs/ccp_final.png)

*Final database of run R12, drawn by `make picture-final`: data macros along the north edge, filter tags west and cache tags east of the keep-out (hatched), bridge macros in two columns in the north-east, flops dark blue, clock trunk buffers and regional gates red.*

## Status

After freeze, six faults of the RTL at 0a40474 were found at the ports: responses lost after a fabric reset, a replayed store granted SC merged without ownership, a hang after two close core resets with a slow `fab_clk`, a snoop answered at edge 8 beside a copy-back, a fabric copy recorded for an orphaned ReadShared, and request registers loaded from a FIFO slot still being written.
Each is mended at its cause (b14595a to 71939f6) and has a directed test that fails on the RTL of 0a40474 and passes now, and `make bench-selftest` keeps a faulty copy for each (`runs/b1_port_repairs.rst`).
A seventh fault of the same kind was found at 1b1496f: a copy-back, CompAck or CfgAck that started after a snoop's edge 0 could spend the `txdat` or `txrsp` credits that the snoop held there, so its response waited 35 to 49 cycles for their return.
Its first mend (edf0c17) made such a sender wait for the snoops sampled before it, which could stop the port for good when one or two credits came back slowly, and still let a snoop sampled during the wait lose its credits.
Since f9bddb8 a snoop that finds its credits at edge 0, with no older snoop queued, reserves them for the seven cycles of its bound, and senders start only into the credits left; a reservation lapses after those seven cycles, so no sender waits for a snoop that waits for it.
The tests `snoop_credits` (fails on 1b1496f), `snoop_credit_stop` and `snoop_credit_late` (fail on 9065e0a, where the port stops in 35 of 35 rounds and 16 of 16 late rounds answer after up to 46 cycles) pass now, the random runs end with chunks of one or two `txdat` and `txrsp` credits returned 30 to 40 cycles after use, and `make bench-selftest` keeps a faulty copy for each (`runs/b2_credit_reservation.rst`).
On the mended RTL of 13fd0a5 the bench, coverage and mutants pass (`make function`: 17 of 17 bench items, 99.64% of lines and 99.66% of branches, 90% and 100% of mutants caught).

The mended RTL is laid out but **not signed off**.
Run R17 (`runs/r17_vt_swap_eco.rst`) laid out the RTL of f9bddb8 from synthesis to a final database with no routing violation, but `flow/die_size.tcl` then derived the die from the synthesized area, which the new RTL made smaller, and gave 279.45 x 186.30 um, outside the specification's area and off the top's feed points, so R17 was not signed off.
Since 23d4966 the die is the outline fixed at freeze, 280.26 x 186.84 um (`CCP_DIE` in `flow/config.mk`).
R17 showed two flow changes at work. The repairs after the tree and at global route aim at 60 and 35 ps (79b8fff, d9ec02e), which left -21.5 ps of setup at SS after detailed routing, against -27.5 ps in R16. The ECO now swaps LVT cells on paths under 40 ps to their SLVT twins before it buffers (a8e5017); the twins differ only in implant layers, so the wires and the extraction stay valid, and 417 swaps took setup to +44.9 ps. After the ECO's route of every wire the flow's own extraction read +41.3 ps of setup at the slow corner and +0.7 ps of hold at the fast corner, where R16 had lost 109 ps of its buffering repair's setup to that route.
Run R18 lays out the same RTL on the fixed outline with the same flow (a clone of 23d4966, in the main build folder), and has reached the ECO's repaired database: `core_clk` latest 332.5 ps on placement estimates after the tree, setup +32.9 ps after the global-route repair with no overflow, no violation after detailed routing, then on the extraction -3.8 ps of setup at the slow corner and -11.6 ps of hold at the fast corner, +40.4 ps after 270 threshold swaps, and +49.4 ps setup and +10.0 ps hold after the repair (258 cells added). Its ECO route, final stage and sign-off have not run, so R18 is not signed off.
R16 (`runs/r16_credit_hold_layout.rst`, on the RTL of edf0c17, whose hold could stop the port) missed setup at SS by 29.4 ps, R15 by 21.1 ps and R14 by 20.6 ps.
Until a run passes, the picture, the targets below, the committed views in `views/` and the figures of `doc/integration.rst` are those of run R12, which gave **SIGNOFF PASS** on the RTL of 0a40474 and so carries the six faults.
Release 1.1 (R12) is therefore withdrawn, and the next release will carry the mended RTL.

The derivative `ccp_compact`, the same design in an outline a fifth smaller (251.10 x 167.40 um, `make VARIANT=compact`), is **not signed off**.
Its plan and review are in `doc/plan.rst` and `doc/design_review.rst` (D-1 to D-10).
Its first placement (K1, `runs/k1_compact_placement.rst`, on the RTL of 0a40474) passes the floorplan and scan check and meets setup and hold after the tree step, but global routing stops with 968 tracks of overflow at the east end of the engine band, where the bridge columns come down to 13.3 um above the cache tags (D-10), and its clock tree arrives at 351.7 ps on placement estimates, about 30 ps later than `ccp`'s at that stage. The derivative's floorplan is therefore open, and it has not been routed.

Weaknesses that stay listed:

- Any buffer that the ECO adds makes it route every signal wire again (about 60 minutes). In R17 that route took 3.6 ps of setup, since the setup gain came from threshold swaps, but 9.3 ps of the 10 ps of hold margin that the repair had left at the fast corner (+0.7 ps after it, on the flow's extraction). Sign-off's hold after such a route was not read on R17.
- The mesh branch of `core_clk` gets no delay buffer when its latest register is within one 28-ps step of the target on placement estimates, and in R16 the domain's skew is 75.8 ps against the 80-ps limit at the slow corner.
- Global routing runs at a 22% layer adjustment (`flow/pre_grt.tcl`) because five gcells just north of the keep-out's east half, where cells fill 54% of the area against 37% to the west, stayed one track over at 25% in R15 and cleared only at the 28th extra iteration in R14. A placement that spreads those cells was not tried.
- The ECO on the routed database routes every signal wire again. Routing only the changed nets missed sign-off three times (R7 with 175 routing markers, R8 with 2, and R9, whose whole-die check did not end; `runs/r6_eco_route_held_wires.rst`, `runs/r8_r9_eco_route.rst`), and why `drt::check_drc` finds markers that sign-off's routing check does not was not read.
- The bench holds to the 7-cycle bound only the snoops that the ports show uncontended at edge 0, which leaves out snoops that may need an invalidation (the paced latency tests bound those at rest). The random runs hold 56 snoops each to it.
- Mutants 10, 21 and 22 survive sign-off's mutants check (90% caught, limit 85%). 21 is caught by the tag-macro checks of `tb/ccp_gate_checks.sv` in `make bench-selftest`, 10 is argued equivalent in `runs/f1_f2_mutants.rst`, and 22 (bit 0 forced in the comparison that picks the smaller of two counts) is equivalent by enumeration of every input pair (`runs/b2_credit_reservation.rst`).
- Sign-off's DRC runs the deck on 111 of the die's 551 windows, as the tool draws them. A second draw (`--seed 7`, on R5's database) also passed, and the windows that neither draw took are unchecked.
- The global router takes the clock layer range as a preference, so `flow/clock_guides.tcl` moves the clock guides above the leaves to M6 and M7 after global routing.
- Clock pin slew at TT (56.6 of 60 ps) and data pin slew (0.319 of 0.32 ns) in R12 lie near their limits.
- CI takes 34 minutes on this machine (2,053 s on a clean clone of f761261, alone), over its 20-minute aim: the two placements, side by side at 8 threads each, set its length.

Timing, power and drop figures with an SRAM on their path rest on the fakeram macros' typical-only views and are estimates.

## Releases

| Release | Commit | Database | Verdict | Open rows |
| --- | --- | --- | --- | --- |
| 1.0 | a572ffc | R5 (clean checkout of 3dfa362) | SIGNOFF PASS with `--release` (`runs/v1_release.rst`); the project's trunk report fails (`core_clk` 410.4 ps insertion, 99.7 ps skew, slow) | trunk report |
| 1.1 | c346311 (documents of the release) | R12 (clean checkout of e49d9e9) | withdrawn before release: R12 gave SIGNOFF PASS with `--record`, the release run R13 was stopped (`runs/r13_release_attempt.rst`), and its RTL has the six faults mended after it | none |
| next | | R18 (RTL of f9bddb8, fixed outline), at the ECO's repaired database | not signed off: ECO route, final stage and sign-off not run | |

No document rests on a git tag: each release is named by its commit here and in its record.

## Targets

Figures are from run R12 (`runs/r12_fourth_tree.rst`), on the RTL of 0a40474 before the six repairs: sign-off's checks for the sign-off rows and `make -k final-checks` for the own checks, on the final database. The function rows of the mended RTL are in `runs/b1_port_repairs.rst` (snoop response 6 cycles, coverage and mutants as here).

| Target | Limit | R12 |
| --- | --- | --- |
| lookups per 100 `core_clk` cycles (snoops to absent lines), `test=workload` | at least 100 (locked goal) | 100 |
| state-changing lookups per 100 cycles | stated as 50 | 50 |
| snoop response, port register to port register, `test=latency` | at most 7 cycles | 7 |
| mutants caught, all and control | 85% and 70% | 90% and 100% (survivors 8, 10, 21) |
| RTL coverage, lines and branches | 90% each | 99.6% and 99.7% |
| gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 |
| synthesized cells, with 22 macros | 100,000 locked | 82,033 (74,736 logic cells) |
| die, width 1.5 times height | 52,363 to 52,364 um2 (locked goal) | 280.26 x 186.84 um, 52,364 um2 |
| placed cells, cell area | | 86,386 cells, 12,324 um2 |
| setup, every corner, both modes | no endpoint below 0 | worst +22.2 ps (estimate) |
| hold, every corner, both modes | no endpoint below 0 | worst +6.9 ps (estimate) |
| `core_clk` insertion and skew, SRAM clock pins included | at most 350 ps, 80 ps | 328.4 and 63.7 ps slow, 263.5 and 57.6 typical, 229.6 and 54.3 fast |
| `fab_clk` insertion and skew | at most 350 ps, 80 ps | 216.6 and 22.9 ps slow, 172.6 and 21.5 typical, 150.4 and 21.7 fast |
| clock pin slew at TT, port skew | 60 ps, 58.8 ps (`core_clk`) | 56.6 ps, 36.4 ps (`core_clk`, SS) |
| data pin slew | 0.32 ns | 0.319 ns |
| regional gate enables, every corner, both modes | slack above 0 | setup 625.4 ps, hold 154.5 ps at worst |
| flops behind the six regional gates | at least 90% | 96.1% (13,776 of 14,340) |
| SLVT share of cells | at most 32% | 14.7% |
| scan chains, shift simulation | 6 and 2 chains, every chain shifts | 2,112 or 2,113 and 830 or 831 flops, all shift |
| control outputs after reset, four-state | none unknown | none in 768 cycles |
| static IR drop at the top's feed points | at most 3% | 2.39% VDD, 2.13% VSS (estimate) |
| power on the workload, TT | | 155.8 mW (estimate) |
| hold buffers | | 4,012 |
| routing, DRC, LVS | clean | 0 violations; DRC pass on 111 of 551 windows; LVS pass |
| equivalence, crossings, structure, grid, constraints, exceptions, rebuilt views | pass | pass |

## Tools

`signoff` (the project's sign-off; only its verdict SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for the protocol models.

## Building

`build/` is created on first use; point it at a large disk, since each detailed route needs about 36 GB of memory.
Every stage is redone only when its inputs' content changes.

| Command | Does |
| --- | --- |
| `make ci` | the test command that `.ci/run` calls: bench, design rules, coverage and mutants through `signoff`; for `ccp` the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its failing case, and the self-tests of the own checks; for `ccp_compact` the flow through placement and its floorplan and scan check with its failing cases; the ECO route case and the bench's self-test |
| `make -k signoff` | every flow stage to GDS, the full `signoff run` (`SIGNOFF_FLAGS`, `--record` by default, `--release` for a release), the own checks on the final database and the hand-off views; from an empty build folder about 3.5 hours on 15 cores at `-j 5` with `SIGNOFF_FLAGS="--record -j 10"` (R12, not counting its 26-minute hold) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | single flow stages into `build/flow/` |
| `VARIANT=compact` with any target | the same for `ccp_compact`, into `build/compact/`, with `signoff/ccp_compact.toml` and `views/ccp_compact/` |
| `make handoff`, `make handoff-commit` | the hand-off views of `doc/integration.rst` into `build/handoff/`, and the LEF and Liberty views copied to `views/` |
| `make checks`, `make floorplan-check` | the own checks on the latest database |
| `make hold-classes`, `make tree-levels` | hold misses by class, and clock arrivals at each tree level |
| `make bench-selftest`, `make eco-route-case` | the bench's directed tests and gate checks against faulty copies, and the ECO route on a small case |
| `make picture`, `make picture-final` | the layout pictures in `runs/` |
| `make model` | both Murphi models and their fault runs |

## Repository

| Path | Contents |
| --- | --- |
| `doc/` | specification (`interface.rst`), plan, review table, protocol models, integration notes |
| `rtl/`, `macros/` | SystemVerilog, one module per file, and models of the three memory macros |
| `tb/`, `model/` | top-level testbench and its reference model |
| `murphi/` | message-level and pipeline models of the protocol |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | flow configuration and hooks |
| `scripts/` | the own checks, hand-off views and CI script |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's, locked |
| `runs/` | run table (`runs.rst`), run records, CI runs, layout pictures and `signoff.csv` |
| `views/` | the LEF abstract and Liberty models, generated by `make handoff-commit` |

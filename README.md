# Crabapple-CCP: fabric coherence port

`ccp` joins one half of the on-die FPGA fabric to the CPU mesh.
It keeps a 32 KiB, 2-way line cache and a 4-way snoop filter for the fabric, speaks a CHI-style protocol to the mesh's home on `core_clk` (850 MHz), answers the home's snoops for every line that the cache or the fabric holds, and carries lines to and from the fabric on `fab_clk` (at most 400 MHz) through a bisynchronous bridge.
It is one flat ASAP7 block of 280.26 x 186.84 um with 22 SRAM macros, a clock trunk with six regional gates and eight scan chains.

![final ccp](runs/ccp_final.png)

*Final database of run R22, drawn by `make picture-final`: data macros along the north edge, filter tags west and cache tags east of the keep-out (hatched), bridge macros in two columns in the north-east, flops dark blue, clock trunk buffers and regional gates red.*

## Status

The mended RTL is laid out and **signed off**, and the project's own checks pass, the trunk report at every corner among them: on run R22's final database, a full `signoff run signoff/ccp.toml --record` gave SIGNOFF PASS (29 checks passed), and `make -k signoff` ended without an error (`runs/r22_clock_trim.rst`).
`core_clk` meets the 350-ps insertion limit at SS with 0.4 ps to spare (349.6 ps; skew 74.1 ps against 80), and `signoff/pending` is empty.

Run R22 (`runs/r22_clock_trim.rst`) is the layout of the RTL of f9bddb8, which carries every port repair below, on the outline fixed at freeze, 280.26 x 186.84 um, with the flow of 308e925, whose flow files are this commit's: run R21's build (`runs/r21_second_eco.rst`, from synthesis with both ECOs) up to the second ECO's routed database, whose stage keys are those of 308e925, then the clock trim, the final stage, the hand-off views, the own checks and sign-off. The R22 figures here come from that build.
The chain of stages ends with two steps on the routed database.
The second ECO (`flow/eco_fix.tcl`, `make eco-fix`) swaps LVT cells on paths short of setup to SLVT where no pin holds by less than 20 ps, shares the load pins of each net over the slew limit among BUFx8s, and routes every signal wire again beside routing obstructions over the markers that sign-off found and the router does not report (`CCP_ECO_FIX_KEEPOUT`).
The clock trim (`flow/clock_trim.tcl`, `make clock-trim`) then swaps, without routing again, the LVT or RVT repeater nearest to the latest clock pin over 345 ps at SS for its SLVT twin, which has the same footprint and pin shapes, within guards on hold, setup and skew.
In R22 the second ECO's route left `core_clk` at 352.5 ps, and one swap, of the delay buffer ahead of the engine's `spoke11`, took it to 349.6 ps.
On R22's final database sign-off finds no pin over the slew limit (worst 0.269 ns) and no routing or DRC marker; setup is +35.3 ps (`func`, SS), hold +8.7 ps (FF), static drop 2.39%.
The picture, the targets below, the committed views in `views/`, the plan's measured figures and the figures of `doc/integration.rst` are R22's.
Release 1.1 (R12, on the RTL of 0a40474 before the repairs) is withdrawn, and the next release will carry the mended RTL.

After freeze, seven faults were found at the ports and are mended at their causes, each with a directed test that fails before its mend and passes now:

- responses toward the fabric lost after a fabric reset in mid-traffic (b14595a, `fabric_restart`);
- a replayed store granted SC merged without CleanUnique (d01f451, `replay_shared`);
- `fab_req_ready` low for good after two close core resets with `fab_clk` at 200 MHz or slower (dd9ba27 and 71939f6, `slow_fabric_resets`);
- a fabric copy recorded for an orphaned ReadShared (44d618b, `orphan_fill`);
- request registers loaded from a FIFO slot still being written (fd0cd7a, the gate checks of the fabric run);
- a snoop answered after edge 7 beside a copy-back, CompAck or CfgAck (b203f6b, then f9bddb8: a snoop that finds its credits at edge 0 reserves them for the seven cycles of its bound; `snoop_copyback`, `snoop_credits`, `snoop_credit_stop`, `snoop_credit_late`);
- the port stopped for good by the first mend of the last fault (edf0c17), which f9bddb8 replaces.

`make bench-selftest` keeps a faulty copy for each (`runs/b1_port_repairs.rst`, `runs/b2_credit_reservation.rst`).
In R22's sign-off run, on the RTL of f9bddb8, the bench passes 17 of 17 items, coverage is 99.64% of lines and 99.66% of branches, mutants are 90% caught (100% of control), and gate-level simulation of the synthesized and final netlists passes 24 of 24 runs.

The derivative `ccp_compact`, the same design in an outline a fifth smaller (251.10 x 167.40 um, `make VARIANT=compact`), is **not signed off**.
Its plan and review are in `doc/plan.rst` and `doc/design_review.rst` (D-1 to D-10).
Its first placement (K1, `runs/k1_compact_placement.rst`, on the RTL of 0a40474) passes the floorplan and scan check and meets setup and hold after the tree step, but global routing stops with 968 tracks of overflow at the east end of the engine band, where the bridge columns come down to 13.3 um above the cache tags (D-10), and its clock tree arrives at 351.7 ps on placement estimates, about 30 ps later than `ccp`'s at that stage. The derivative's floorplan is therefore open, and it has not been routed.

Weaknesses that stay listed:

- The clock tree is at its limits: in R22 `core_clk` reaches 349.6 ps of insertion at SS (limit 350 ps) in the engine region, and 74.1 ps of skew (limit 80 ps). Its latest register is behind `spoke4`, a 134.8-um spoke whose path holds only SLVT repeaters, so the clock trim can take no more from it, and any later route of the clock nets, or a further ECO with its route of every wire, could take it over the limit again. More margin needs the tree itself (a shorter engine spoke or one level less), which was not tried.
- The ECO's route of every wire, which any added buffer makes necessary, moves setup, hold and slew again: in R19 it took setup at SS from +49.4 to +10.5 ps, hold at FF from +15.0 to +9.8 ps, and one net from no slew miss to 20 load pins over the limit. The second ECO routes every wire once more, since routing only the changed nets over the kept wires of the others did not end clean on this block (R7 with 175 routing markers, R8 with 2, R9, and the second ECO's route of its changed nets on R19 with 29; `runs/r6_eco_route_held_wires.rst`, `runs/r8_r9_eco_route.rst`, `runs/r19_mended_layout.rst`), so its route moves them again too; in R21 and R22 it cost hold at FF 1.1 ps and the clock 2.5 ps of insertion, which the clock trim took back, and a new slew miss or marker from it would need a further round.
- The router does not report an end-of-line spacing marker on M4 beside VDD that sign-off's routing and DRC checks find (R8, R19). The second ECO's obstructions (`CCP_ECO_FIX_KEEPOUT` in `flow/config.mk`) are set by hand from sign-off's report, so they cover only markers that a sign-off run has found (one, R19's).
- Global routing runs at a 22% layer adjustment (`flow/pre_grt.tcl`) because five gcells just north of the keep-out's east half, where cells fill 54% of the area against 37% to the west, stayed one track over at 25% in R15 and cleared only at the 28th extra iteration in R14. A placement that spreads those cells was not tried.
- The bench holds to the 7-cycle bound only the snoops that the ports show uncontended at edge 0, which leaves out snoops that may need an invalidation (the paced latency tests bound those at rest). The random runs hold 56 snoops each to it.
- Mutants 10, 21 and 22 survive sign-off's mutants check (90% caught, limit 85%). 21 is caught by the tag-macro checks of `tb/ccp_gate_checks.sv` in `make bench-selftest`, 10 is argued equivalent in `runs/f1_f2_mutants.rst`, and 22 (bit 0 forced in the comparison that picks the smaller of two counts) is equivalent by enumeration of every input pair (`runs/b2_credit_reservation.rst`).
- Sign-off's DRC runs the deck on 111 of the die's 551 windows, as the tool draws them. A second draw (`--seed 7`, on R5's database) also passed, and the windows that neither draw took are unchecked.
- The clock trim has no small case in CI: it has run only on R21's second-ECO database, where it made one swap, and its guards have undone a swap only in a trial whose timer read -4.6 ns of setup after an incremental update (`runs/r22_clock_trim.rst`).
- The global router takes the clock layer range as a preference, so `flow/clock_guides.tcl` moves the clock guides above the leaves to M6 and M7 after global routing.

Timing, power and drop figures with an SRAM on their path rest on the fakeram macros' typical-only views and are estimates.

## Releases

| Release | Commit | Database | Verdict | Open rows |
| --- | --- | --- | --- | --- |
| 1.0 | a572ffc | R5 (clean checkout of 3dfa362) | SIGNOFF PASS with `--release` (`runs/v1_release.rst`); the project's trunk report fails (`core_clk` 410.4 ps insertion, 99.7 ps skew, slow) | trunk report |
| 1.1 | c346311 (documents of the release) | R12 (clean checkout of e49d9e9) | withdrawn before release: R12 gave SIGNOFF PASS with `--record`, the release run R13 was stopped (`runs/r13_release_attempt.rst`), and its RTL has the six faults mended after it | none |
| next | | R22 (RTL of f9bddb8, fixed outline, second ECO and clock trim) | SIGNOFF PASS with `--record` (`runs/r22_clock_trim.rst`), no `--release` run yet; the project's trunk report passes at every corner | none |

No document rests on a git tag: each release is named by its commit here and in its record.

## Targets

Figures are from run R22 (`runs/r22_clock_trim.rst`), on the RTL of f9bddb8: sign-off's checks for the sign-off rows, from its full run on the final database, and `make -k final-checks` and the trunk report of `make handoff` for the own checks, on the same database.

| Target | Limit | R22 |
| --- | --- | --- |
| lookups per 100 `core_clk` cycles (snoops to absent lines), `test=workload` | at least 100 (locked goal) | 100 |
| state-changing lookups per 100 cycles | stated as 50 | 50 |
| snoop response, port register to port register, `test=latency` | at most 7 cycles | 6 |
| mutants caught, all and control | 85% and 70% | 90% and 100% (survivors 10, 21, 22) |
| RTL coverage, lines and branches | 90% each | 99.64% and 99.66% |
| gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 |
| synthesized cells, with 22 macros | 100,000 locked | 82,360 (75,016 logic cells) |
| die, width 1.5 times height | 52,363 to 52,364 um2 (locked goal) | 280.26 x 186.84 um, 52,364 um2 |
| placed cells, cell area | | 89,058 cells, 12,443 um2 |
| setup, every corner, both modes | no endpoint below 0 | worst +35.3 ps, `func` at SS (estimate) |
| hold, every corner, both modes | no endpoint below 0 | worst +8.7 ps, FF (estimate) |
| `core_clk` insertion and skew, SRAM clock pins included | at most 350 ps, 80 ps | 349.6 and 74.1 ps slow, 282.3 and 68.3 typical, 247.8 and 65.7 fast |
| `fab_clk` insertion and skew | at most 350 ps, 80 ps | 213.2 and 24.9 ps slow, 169.8 and 25.0 typical, 147.6 and 26.3 fast |
| clock pin slew at TT, port skew | 60 ps, 58.8 ps (`core_clk`) | 44.6 ps, 26.3 ps (`core_clk`, FF) |
| data pin slew | 0.32 ns | 0.269 ns |
| regional gate enables, every corner, both modes | slack above 0 | setup 569.4 ps, hold 131.3 ps at worst |
| flops behind the six regional gates | at least 90% | 95.9% (13,777 of 14,359) |
| SLVT share of cells | at most 32% | 4.4% |
| scan chains, shift simulation | 6 and 2 chains, every chain shifts | 2,115 or 2,116 and 830 or 831 flops, all shift |
| control outputs after reset, four-state | none unknown | none in 768 cycles |
| static IR drop at the top's feed points | at most 3% | 2.39% VDD, 2.13% VSS (estimate) |
| power on the workload, TT | | 155.3 mW (estimate) |
| hold buffers (instances named `hold*` in the final DEF) | | 5,215 |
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
| `make -k signoff` | every flow stage to GDS, the full `signoff run` (`SIGNOFF_FLAGS`, `--record` by default, `--release` for a release), the own checks on the final database and the hand-off views; from an empty build folder about 5 hours on 15 cores at `-j 5` with `SIGNOFF_FLAGS="--record -j 10"` (R21: synthesis to GDS 00:17 to 03:58 with both ECOs, then views and own checks, and sign-off 04:08 to 05:03; R22 at 308e925, from the second ECO's database: clock trim and final stage 07:49 to 08:00, views, own checks and sign-off to 08:55) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `eco-fix`, `clock-trim`, `final` | single flow stages into `build/flow/`; `eco-fix` is the second ECO, `clock-trim` the threshold swaps of clock repeaters on its routed database, whose result (`5_route.odb`) the final stage reads |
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

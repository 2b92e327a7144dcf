Runs
====

Each run that decided something has a record beside this table.
Runs named K are of the derivative ``ccp_compact`` (``make VARIANT=compact``).
Flow runs use OpenROAD-flow-scripts with the configuration in ``flow/`` (6 threads up to run C1, 8 from placement and 12
for detailed routing in runs R1 to R4), and timing at placement is the slow corner with ideal clocks, 5% derate and the locked
uncertainty.
Function runs are ``signoff run signoff/ccp.toml --only lock,design,bench,mutants``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - 8b37011 with the engine of 89254ff in progress
     - synthesis, ``TRACKER_DEPTH`` 16
     -
     -
     -
     -
     -
     - 117,491 cells
     - ``s1_first_synthesis.rst``
   * - P1
     - 8b37011 with the engine of 89254ff in progress, ``TRACKER_DEPTH`` 8
     - detailed placement
     - 0 (worst +28.9)
     - 0
     - -13.8 (fast, no tree)
     - 7.8% of tiles (placer estimate)
     - not run
     - 78,980 cells, 10,114 um2 of cells
     - ``p1_p2_placement.rst``
   * - P2
     - 89254ff
     - detailed placement
     - 0 (worst +26.1)
     - 0
     - -10.0 (fast, no tree)
     - 7.0% of tiles (placer estimate)
     - not run
     - 80,979 cells, 10,305 um2 of cells, die 279.45 x 186.30 um
     - ``p1_p2_placement.rst``
   * - F1
     - 89254ff
     - bench and mutants
     -
     -
     -
     -
     -
     - 25 of 30 and 19 of 20 mutants caught
     - ``f1_f2_mutants.rst``
   * - F2
     - 43971e9
     - bench and mutants
     -
     -
     -
     -
     -
     - 27 of 30 and 19 of 20 mutants caught
     - ``f1_f2_mutants.rst``
   * - C1
     - placed database of P2 (89254ff), tree hooks committed with this record
     - clock tree; hold repair and global routing stopped
     - +17.8 before repair
     - 0
     - -168.3 slow, -147.5 fast, before repair
     - 1,418 gcells (0.9%) after 15 of 30 extra iterations, stopped
     - not run
     - 8,658 hold buffers when repair was stopped
     - ``c1_first_tree.rst``
   * - T1
     - 93c2ecf to 4f12b89, six variants of the trunk hooks
     - clock tree, read before repair
     - -44.9 (variant f, placement estimates)
     - -950.6
     - -109.4 slow, -125.7 fast, before repair (variant f)
     -
     -
     - register branches 381 to 402 ps, memory branches within 26 ps of them (variant f)
     - ``t1_trunk.rst``
   * - R1
     - 8219423
     - GDS and the full sign-off run
     - -90 (sign-off, ``func``, SS)
     - -20,720
     - -124 SS, -109 FF (sign-off)
     - 0 after 9 extra iterations of global routing
     - 4 M4.W.3 markers in 111 of 551 windows, 3 routing violations
     - 249,326 instances with 143,564 fill cells, 13,084 um2 of cells, 14,222 hold buffers at the tree step
     - ``r1_first_full_pass.rst``
   * - T2
     - R1's placed database; variant b committed as a7d7a10 and 90ba152
     - clock tree and repair; global routing of the tree for two variants
     - -114.9 at global route before repair, +24.5 after repair (variant b, slow)
     -
     - -17.7 fast after repair (variant b)
     - 0 (variant b)
     - not run
     - 11,624 hold buffers (variant b)
     - ``t2_tree_trials.rst``
   * - E1
     - R1's routed database, ``flow/eco.tcl``
     - repair and legalization; detailed routing stopped at 33 GB
     - +2.2 on estimates after repair (from -90.4 extracted)
     -
     - -31.3 on estimates after repair (from -123.6 extracted)
     -
     - not reached
     - 3,247 cells added, 1.2% more cell area
     - ``e1_eco_trial.rst``
   * - R2
     - 4384f1d, clean checkout, ``make -k signoff``
     - GDS, the full sign-off run, own checks and hand-off views
     - -59 (sign-off, ``func``, SS)
     - -6,846
     - +6.6 SS, -36 TT, -64 FF (sign-off)
     - 0 after 10 extra iterations of global routing
     - none judged in 111 of 551 windows, 0 routing violations
     - 245,266 instances with 141,805 fill cells, 13,094 um2 of cells (sign-off), 11,624 hold buffers at the tree step
     - ``r2_clean_checkout.rst``
   * - T3
     - R2's placed database; trial g committed as d586836
     - tree step before repair, global routing of the tree for each trial
     - -130 at global route before repair (trial g)
     -
     - -110 fast at global route before repair (trial g)
     - 0, or GRT-0116 with the arm heads at the pin (trial i)
     - not run
     - 683 tree buffers below the gates (trial g)
     - ``t3_tree_trials.rst``
   * - R3
     - d586836 with ``flow/pre_grt.tcl`` of 869aa94, working checkout, ``make final``
     - final database; sign-off ``slack``, ``electrical`` and ``clocks``, trunk report, enable check
     - -4.4 (sign-off, ``func``, SS)
     - -4.4
     - -1.2 FF (``func``), TT and SS pass; output hold -6.5 in ``shift``
     - 0 after 11 extra iterations of global routing
     - 0 routing violations; DRC not run
     - 12,980 hold buffers (11,712 at the tree step, 1,268 after global routing)
     - ``r3_tree_to_route.rst``
   * - E2
     - R3's routed database, ``flow/eco.tcl`` of 6b4a9f2 with ``CCP_ECO_REPAIR_ONLY=1``
     - repair and legalization; with the detailed route, out of memory at 43 GB (8 threads)
     - +1.6 on extraction and estimates after repair (from -4.4)
     -
     - +15.0 fast after repair (flow SDC)
     -
     - not reached
     - 82 cells added, 164 nets to reroute
     - ``e2_eco_r3.rst``
   * - R3S
     - R3's final database, d8fdf02, ``signoff run signoff/ccp.toml -j 6``
     - full sign-off: SIGNOFF FAIL, 24 checks passed; sdc, exceptions, rebuilt and record failed, slack and electrical
       open
     - -4.4 (``func``, SS)
     - -4.4
     - -1.2 FF (``func``); output hold -6.5 in ``shift``
     -
     - DRC, LVS, routing rules, IR, power, gate-level simulation pass
     - 151 slew pins over at SS
     - ``r3_tree_to_route.rst``
   * - E3
     - R3's routed database, ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of 46ce4c7
     - repair and global route in one session; the route session stopped twice at 29 GB while it shared the machine
     - +1.6 on extraction and estimates after repair (from -4.4)
     -
     - +12.3 fast after repair (flow SDC)
     -
     - not reached
     - 77 cells added, 155 nets to reroute
     - ``e2_eco_r3.rst``
   * - R4
     - clean checkout: flow 2f9504a and 2ad128c, ECO b1a4b8a, sign-off 3eaa616 (``make route``, ``make final``,
       ``make -k signoff-run``, ``make -k final-checks handoff``)
     - sign-off with ``--record``: SIGNOFF OPEN, 26 checks passed, slack and electrical open on the pending rows
     - -7.5 (``func``, SS), 2 endpoints
     - -7.8
     - -3.7 FF (``func``, ``scan_in[7]``); output hold in ``shift`` passes
     - 0 after 7 extra iterations of global routing
     - 0 routing violations; DRC, LVS, IR, power and gate-level simulation pass
     - 5,509 hold buffers (3,798 tree step, 1,201 global routing, 510 ECO); 3 to 14 slew pins over at SS and FF
     - ``r4_clean_checkout.rst``
   * - E4
     - R4's routed databases, ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of 1731041, each with one change
     - route of the changed nets only: killed at 30 GB in its first pass; setup repair with buffer removal: stopped
       (RSZ-0074)
     - -38.6 before repair (R4, extracted)
     -
     -
     -
     - 0 at 10% of the first pass (changed nets only)
     - 1,032 changed nets
     - ``e4_eco_route_trials.rst``
   * - R5
     - clean checkout of 3dfa362 (``make final``, ``make -j 5 handoff picture-final``, ``signoff run --only
       slack,electrical``); ``make -k signoff-run`` with ``--record`` in a clone of a2a3ed5 on R5's build
     - sign-off with ``--record``: SIGNOFF PASS, 29 checks passed; the trunk report (a project check in
       ``signoff/pending``) fails ``core_clk`` insertion and skew
     - +16.1 (worst over modes and corners)
     - 0
     - +6.6 (worst over modes and corners)
     - 0 after the extra iterations of global routing
     - 0 routing violations after the flow's route and the ECO's
     - 4,185 hold buffers (3,772 tree step, 351 global routing, 62 ECO); no slew pin over; ``core_clk`` 410.4 and
       99.7 ps
     - ``r5_clean_checkout.rst``
   * - E5
     - R5's ``5_4_eco_repaired.odb``, ``flow/eco_route.tcl`` of a572ffc with one change, 8 threads
     - route of the changed nets only: stopped by its watchdog at 30 GB, a fifth into its first pass
     -
     -
     -
     -
     - 0 at 20% of the first pass (changed nets only)
     - 296 changed nets; memory 17.1 GB at 10%, 29.9 GB at 20%
     - ``e5_eco_route_changed_nets.rst``
   * - V1
     - a572ffc on R5's build (``make -k -j 4 signoff SIGNOFF_FLAGS=--release``), tagged ``v1.0``
     - release 1.0: SIGNOFF PASS with ``--release``, 30 checks passed; the own trunk report fails ``core_clk``
       insertion and skew (pending row)
     - +16.1 (worst over modes and corners)
     - 0
     - +6.6 (worst over modes and corners)
     - 0 (R5)
     - 0 routing violations; DRC, LVS, IR, power and gate-level simulation pass
     - views built again and equal to the committed ones; ``core_clk`` 410.4 and 99.7 ps
     - ``v1_release.rst``
   * - E6
     - R5's ``5_4_eco_repaired.odb``, ``flow/eco_route.tcl`` with kept wires held as special wiring, 8 threads
     - first: stopped at once on the held nets' guides (DRT-0218); second, trunk nets routed again: first pass ended,
       then ``checkConnectivity break`` on ``clknet_trunk_fab_root`` and a crash writing access points
     -
     -
     -
     -
     - 4,622 after the first pass
     - 1,140 nets to route; 28.6 GB peak at 8 threads
     - ``r6_eco_route_held_wires.rst``
   * - R6
     - R5's build to the ECO repair, ECO route of ea1e5a6 (``make final`` in a clone beside the main checkout); views
       at 2e7c6a8; ``make -k signoff-run`` with ``--record -j 8``
     - ECO route of 1,044 nets with 88,031 held: 0 violations, routed, in 44 minutes at 12 threads, 30.5 GB; sign-off
       SIGNOFF FAIL: LVS (16 wire ends missing from the GDS) and DRC on another draw of windows (``--seed 7``), from
       wires reordered by the repair session's extraction
     - +22.2 (worst over modes and corners, from sign-off's reports)
     - 0
     - +7.5 (FF)
     - 0 (R5)
     - 0 routing violations; LVS fails; DRC with ``--seed 7``: 31,205 markers in 6 rules (28,068 of them V1 enclosure
       by M2)
     - ``core_clk`` 413.6 and 103.1 ps; 9 new wire shapes within the trunk rule's spacing of a trunk wire
     - ``r6_eco_route_held_wires.rst``
   * - R7
     - R5's build to the detailed route, ECO of e216caa (extraction in a session of its own) (``make final`` in a
       clone beside the main checkout)
     - ECO route of 1,044 nets with 88,031 held: 0 violations, routed (37 min 39 s of detailed routing at 12 threads,
       29.9 GB); ``signoff run --only routing,lvs,drc``: LVS passes, routing fails; taken back out of the flow (b0de2a1)
     -
     -
     -
     - 0 (R5)
     - 0 routing violations in the router's own check; sign-off's routing check: 175 markers, all between a held and
       a routed net (91 corner spacing, 63 end-of-line keep-out, 16 end-of-line spacing, 4 metal spacing)
     - own checks as R6 (trunk 413.6 and 103.1 ps); views not kept
     - ``r6_eco_route_held_wires.rst``
   * - E7
     - R7's ``5_4_eco_repaired.odb`` (router's wire order), ``flow/eco_route.tcl`` of 0ea3534 with every kept wire and
       guide left in place, 12 threads
     - two attempts: the first stopped in its third pass on a kept net's pin without access point (DRT-1231), the
       second ended its 57 passes with 62 violations; stopped by hand after 105 minutes
     -
     -
     -
     -
     - 552 after the first pass; 62 left (30 on the kept trunk wires, 32 between changed and kept nets)
     - 296 nets to route over 88,779 kept wires; 35.4 GB peak at 12 threads
     - ``e7_eco_route_kept_wires.rst``
   * - R8
     - 0135164 on R5's build up to the detailed route (``make final``, then ``make -k -j 5 signoff picture-final``)
     - ECO route of 4,491 nets over the kept wires in 72 minutes at 12 threads, 35.0 GB, first attempt; full sign-off
       SIGNOFF FAIL on ``routing`` (2 markers) and ``rebuilt`` (views of R5); build lost with the machine
     - +23.1 after the repair (slow, extraction and estimates)
     - 0
     - +10.0 (fast, after the repair)
     - 0 (R5)
     - router: 0; sign-off's routing check: 2 markers on M4 between VDD and net12914 (end-of-line keep-out, metal
       spacing); 234 of 84,584 kept nets' wires changed by the router
     - 147 cells added by the ECO
     - ``r8_r9_eco_route.rst``
   * - R9
     - clean clone of d39264f on a new machine (``make route``), then fb3a997 (``make final``, ECO with the whole-die
       check)
     - detailed route in 42 minutes with R5's violation sequence; ECO repair as R5; ECO route not finished
     -
     -
     -
     - 0 (R5's run repeated)
     - 0 after the detailed route (router's report)
     - 75 minutes from the clean checkout to the routed database
     - ``r8_r9_eco_route.rst``
   * - R10
     - clean clone of 0bd0665 (``make route``), then efeafd2 and 37c5b5c (``make final``, ECO route of every wire),
       sign-off ``--record`` at 37c5b5c
     - final database, SIGNOFF PASS (29 checks); trunk report fails (``core_clk``, pending)
     - +16.1 (estimate)
     - 0
     - +6.6 (estimate)
     - 0 (R5's run repeated)
     - 0 (sign-off's routing and DRC checks)
     - R5's database, views and figures; 79 minutes to the routed database, 135 minutes of stages to the final one
     - ``r10_clean_checkout.rst``
   * - T4
     - 097659d and 907b00d, tree step and global route on R10's placement beside R11
     - tree step and trunk report on a global route, trials AC, D and F: ``core_clk`` insertion and skew 369.9 / 67.8
       ps (AC, D) and 340.2 / 62.7 ps (F) on global-routing parasitics, against R10's routed 410.4 / 99.7
     -
     -
     - +21.7 to +24.5 (slow, after the tree step's repair)
     -
     -
     - tree only
     - ``t4_tree_trials.rst``
   * - R11
     - clean clone of fcd94c9, one ``make -k -j 5 signoff picture-final`` from an empty build folder
     - final database, SIGNOFF PASS (29 checks) in 3 hours 22 minutes; trunk report fails (``core_clk``, pending)
     - +16.1 (estimate)
     - 0
     - +6.6 (estimate)
     - 0 (R5's run repeated)
     - 0 (sign-off's routing and DRC checks)
     - R5's database, views and figures
     - ``r11_one_command.rst``
   * - R12
     - clean clone of e49d9e9 (the fourth tree of 907b00d), one ``make -k -j 5 signoff picture-final HANDOFF_ADOPT=1``
       from an empty build folder, detailed route held 26 minutes beside R11
     - final database, SIGNOFF PASS (29 checks); trunk report PASS at every corner (``core_clk`` 328.4 / 63.7 ps slow)
     - +22.2 (estimate)
     - 0
     - +6.9 (estimate)
     - 0
     - 0 (router, sign-off's routing and DRC checks)
     - 86,386 placed cells, 4,012 hold buffers
     - ``r12_fourth_tree.rst``
   * - M1
     - 6f70a59
     - ``make model``, both Murphi models and their ten fault runs
     -
     -
     -
     -
     -
     -
     - ``m1_models.rst``
   * - R13
     - c346311, clean clone
     - release run of 1.1, stopped in the first pass of detailed routing; the tree and global route repeat R12's
     -
     -
     - +21.7 after the tree step (slow)
     -
     -
     - hold buffers 2,790, 542, 176 and 303, as R12
     - ``r13_release_attempt.rst``
   * - K1
     - 7382b7d, ``VARIANT=compact``
     - ``ccp_compact`` placement, tree and global route, which fails with congestion
     - +33.0 after the tree step (slow)
     - 0
     - +23.3 after the tree step (slow)
     - 968 (GRT-0116 after 30 extra iterations)
     -
     - 251.10 x 167.40 um, 65.5% placed; tree 351.7 ps on placement estimates
     - ``k1_compact_placement.rst``
   * - B1
     - 71939f6 and the self-test of the commit that adds its record
     - bench, coverage and mutants of the six port repairs; the directed tests on the RTL of 0a40474
     -
     -
     -
     -
     -
     - 10,523 um2 of cells at the floorplan, the same die
     - ``b1_port_repairs.rst``
   * - B2
     - 13fd0a5 (RTL of f9bddb8)
     - bench, coverage and mutants of the snoop credit reservation; the two new directed tests on the RTL of 9065e0a
     -
     -
     -
     -
     -
     -
     - ``b2_credit_reservation.rst``
   * - R14
     - clone of 71939f6, its ECO from 369bc19, one ``make -k -j 5 signoff picture-final HANDOFF_ADOPT=1``
     - final database of the mended RTL; sign-off fails on setup and data pin slew at SS, trunk report fails
       (``core_clk`` 361.6 / 70.6 ps slow)
     - -20.6
     - -873.4
     - +10.0 after the ECO's repair (fast)
     - 0 (after 30 extra iterations)
     - 0 (router, sign-off's routing and DRC checks)
     - 88,102 cells at the final stage
     - ``r14_mended_layout.rst``
   * - R15
     - clone of 0c07df1 on R14's placement, global routing from 935e9a4, one ``make -k -j 5 signoff picture-final
       HANDOFF_ADOPT=1``
     - final database of the mended RTL; sign-off fails on setup at SS (9 endpoints) and on R14's pending slew row,
       trunk report passes (``core_clk`` 334.9 / 71.5 ps slow)
     - -21.1
     - -56.8
     - +10.0 after the ECO's repair (fast), +5.7 at sign-off (FF)
     - 0 at a 22% layer adjustment (5 gcells one track over at 25%)
     - 0 (router, sign-off's routing and DRC checks)
     - 87,239 cells at the final stage
     - ``r15_tree_and_margins.rst``
   * - R16
     - clone of the main branch from 0d1314a to 7e52d0e, from synthesis, on the RTL of edf0c17; tree step and ECO route
       run twice (``r16_credit_hold_layout.rst``)
     - final database of the RTL with the seventh repair; sign-off fails on setup at SS (24 endpoints), trunk report
       passes (``core_clk`` 339.1 / 75.8 ps slow); later sign-off checks not read
     - -29.4
     - -297.1
     - +10.0 after the ECO's repair (fast)
     - 0 at a 22% layer adjustment after 7 extra iterations
     - 0 (router); one marker beside the keep-out in the detailed route and the first ECO route
     - 88,252 cells at the final stage
     - ``r16_credit_hold_layout.rst``
   * - R17
     - clone of the main branch from f9bddb8 to a8e5017, from synthesis, stage by stage
     - final database of the RTL with the credit reservation on a derived die of 279.45 x 186.30 um, outside the
       specification's area, so sign-off was not run; the ECO's threshold swaps took setup from -21.5 to +44.9 ps
     - +41.3 (flow extraction, slow)
     - 0
     - +0.7 (flow extraction, fast)
     - 0 at a 22% layer adjustment
     - 0 (router)
     - 237,898 instances with fill
     - ``r17_vt_swap_eco.rst``
   * - R18
     - the main branch at 23d4966, from synthesis, in one ``make -k -j 5 signoff picture-final HANDOFF_ADOPT=1``
     - the ECO's repaired database on the fixed outline; stopped during the ECO's route, and its build folder did not
       survive the machine's replacement; the RTL, flow and outline are R19's up to the ECO
     - +49.4 after the ECO's repair (estimates, slow)
     -
     - +10.0 after the ECO's repair (fast)
     - 0 at a 22% layer adjustment
     - 0 (router)
     -
     - none; figures in R19's record
   * - R19
     - the main branch at 841b2d1, from synthesis, in one ``make -k -j 5 signoff picture-final HANDOFF_ADOPT=1``; the
       second ECO in a clone with a copy of the build folder
     - final database of the mended RTL on the fixed outline; sign-off fails on one net's slew (20 pins, 0.396 ns) and
       one M4 marker beside VDD, every other check passes; trunk report passes (``core_clk`` 350.0 / 75.5 ps slow)
     - +10.5
     - 0
     - +9.8 (FF)
     - 0 at a 22% layer adjustment after 9 extra iterations
     - 0 (router); 1 marker (sign-off's routing and DRC checks)
     - 89,056 cells
     - ``r19_mended_layout.rst``
   * - R21
     - 812c97b from synthesis in ``make -k -j 5 signoff picture-final``, then the second ECO and the rest in a second
       checkout with the chain of stages of 04dae19 and a copy of the build folder (``HANDOFF_ADOPT=1``)
     - final database of the mended RTL with the second ECO; SIGNOFF PASS once R19's three pending rows, under which
       nothing failed, were removed; trunk report fails (``core_clk`` 352.5 / 77.0 ps slow)
     - +36.4
     - 0
     - +8.7 (FF)
     - 0 at a 22% layer adjustment after 9 extra iterations
     - 0 (router, sign-off's routing and DRC checks)
     - 89,058 cells
     - ``r21_second_eco.rst``
   * - R22
     - R21's build up to the second ECO's routed database, then ``make clock-trim`` and ``make -k -j 5 signoff
       picture-final`` at 308e925
     - final database with the clock trim (one delay buffer to SLVT); SIGNOFF PASS; trunk report passes (``core_clk``
       349.6 / 74.1 ps slow)
     - +35.3
     - 0
     - +8.7 (FF)
     - 0 at a 22% layer adjustment after 9 extra iterations
     - 0 (router, sign-off's routing and DRC checks)
     - 89,058 cells
     - ``r22_clock_trim.rst``

Stage times
-----------

In R10, at 8 threads and 12 for detailed routing, the stages took 2 minutes for synthesis, 1 for the floorplan, 8 for
placement, 11 for the tree, 13 for global routing, 43 for detailed routing, 6 for the ECO's repair and 45 for its route of
every wire, and 5 for the final stage.
From an empty build folder, one ``make -k -j 5 signoff`` with ``SIGNOFF_FLAGS="--record -j 10"`` took 3 hours 22 minutes
in R11 (41 minutes of it sign-off) and about 3 hours 30 minutes in R12, not counting the 26 minutes for which its detailed
route was held.
On R5's machine, sign-off took 111 minutes with ``--record`` and 102 with ``--release`` (``v1_release.rst``), the exceptions
audit of ``func`` at SS being the longest part.
Each detailed route needs about 36 GB, and a sign-off run 17 to 26 GB in its first 20 minutes.

CI runs
-------

Each CI run is ``.ci/run`` on a clean clone with an empty ``HOME``, at 4 flow threads, 2 sign-off cores and 2 bench jobs
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps passed
     - Time
     - Beside it
   * - 35a6b2e
     - 12 of 12, both placements (609 and 649 s, at 2 flow threads), the ECO route case (192 s), the bench self-test
       at one job (1,042 s) and ``make function`` on 2 cores (390 s) among them
     - 1,045 s
     - nothing
   * - 308e925
     - 12 of 12, both placements (807 and 860 s, at 2 flow threads), the ECO route case (303 s), the bench self-test
       at one job (1,260 s) and ``make function`` on 2 cores (529 s) among them
     - 1,264 s
     - R22's second make (clock trim, final stage, hand-off views, own checks and sign-off at 8 cores)
   * - 8b0e5c1
     - 12 of 12, both placements (731 and 790 s, at 2 flow threads), the ECO route case (257 s), the bench self-test
       at one job (1,209 s) and ``make function`` on 2 cores (472 s) among them
     - 1,212 s
     - R21's full sign-off run in a third checkout at 8 cores
   * - 812c97b
     - 12 of 12, both placements (673 and 727 s, at 2 flow threads), the ECO route case (216 s), the bench self-test
       at one job (1,157 s) and ``make function`` on 2 cores (425 s) among them
     - 1,160 s
     - R21's synthesis to global route at 8 threads
   * - 04dae19
     - 12 of 12, both placements (1,273 and 1,331 s, at 2 flow threads), the ECO route case (429 s), the bench self-test
       at one job (1,889 s) and ``make function`` on 2 cores (703 s) among them
     - 1,893 s
     - R20's placement and tree step at 8 threads
   * - 775861d
     - 12 of 12, both placements (620 and 674 s, at 8 flow threads), the bench self-test (566 s) and ``make function``
       (224 s) among them
     - 868 s
     - nothing
   * - 10ca7b0
     - 12 of 12, both placements (822 and 874 s, at 2 flow threads), the bench self-test at one job (1,240 s) and ``make
       function`` on one core (840 s) among them
     - 1,242 s
     - the second ECO's route of R19
   * - 841b2d1
     - 12 of 12, both placements (738 and 777 s, at 3 flow threads), the bench self-test (859 s) and ``make
       function`` (478 s) among them
     - 1,016 s
     - run R19's global route
   * - e115762
     - 12 of 12, both placements (1,044 and 1,125 s), the bench self-test with the reservation copies (1,055 s) and
       ``make function`` (582 s) among them
     - 1,439 s
     - run R18's detailed route at 12 threads
   * - 23d4966
     - stopped after the floorplan check of ``ccp_compact`` failed on its feed points (its die followed the smaller
       synthesis, 250.29 x 166.86 um), mended in e115762
     -
     - run R18's global route and detailed route
   * - a8e5017
     - the floorplan check of ``ccp`` failed on its feed points (die 279.45 x 186.30 um, the derived outline of R17),
       mended in 23d4966
     - 1,248 s
     - run R17's ECO route and run R18's first stages
   * - d14ac39
     - 12 of 12, both placements (1,046 and 906 s), the bench self-test with the snoop credit copy (878 s) and ``make
       function`` (492 s) among them
     - 1,314 s
     - run R16's first tree step and global route
   * - 8c29acc
     - 12 of 12, both placements (871 and 971 s) among them
     - 1,296 s
     - nothing
   * - 0c07df1
     - 12 of 12, both placements (860 and 936 s), the bench self-test (790 s) and ``make function`` (488 s) among them
     - 1,237 s
     - run R15's tree step and global route
   * - 369bc19
     - 12 of 12, both placements (831 and 900 s), the bench self-test (715 s) and ``make function`` (468 s) among them
     - 1,218 s
     - run R14's final stage, hand-off and sign-off
   * - 2cc4dd0
     - 12 of 12, both placements (781 and 860 s) on the mended RTL, the bench self-test with its six new faulty copies
       (713 s) and ``make function`` (449 s) among them
     - 1,100 s
     - run R14's tree step and global route
   * - f761261
     - 12 of 12, both placements (1,493 and 1,549 s) and ``ccp_compact``'s floorplan check and its failing cases among them
     - 2,053 s
     - nothing, at the default threads (8 flow threads each, 4 sign-off cores, 3 bench jobs)
   * - 5377e07
     - 11 of 11, ``ccp_compact``'s placement (1,597 s) and floorplan and scan check among them
     - 2,175 s
     - K1's global route at 8 threads
   * - 38b0cb8
     - 9 of 9
     - 780 s
     - nothing (8 flow threads, 4 sign-off cores, 4 bench jobs)
   * - 7b3a17e
     - 9 of 9
     - 908 s
     - R12's sign-off run
   * - 097659d
     - 9 of 9
     - 1,031 s
     - R11's detailed route
   * - 8d21471
     - 9 of 9
     - 880 s
     - one check session
   * - 37c5b5c
     - 9 of 9
     - 1,032 s
     - R10's sign-off run
   * - efeafd2
     - 9 of 9
     - 848 s
     - R10's detailed route
   * - fb3a997
     - 9 of 9, the ECO route case among them (188 s)
     - 915 s
     - R9's ECO stage (placement 678 s)
   * - 2e7c6a8
     - 8 of 8
     - about 41 minutes
     - R6's sign-off run
   * - edacb94
     - 8 of 8
     - about 25 minutes
     - nothing, at the default threads (placement 1,180 s)
   * - a572ffc
     - 8 of 8
     - about 36 minutes
     - the release 1.0 sign-off run (placement 1,505 s)
   * - 3dfa362
     - 8 of 8
     - about 28 minutes
     - R5's flow at 8 threads (placement 1,231 s)
   * - 8f6d61a
     - 8 of 8
     - 19 minutes 54 seconds
     - a sign-off run

The CI of the stop at 5e42d9a passed in 618 s, and that of the stop at 49c0fd6 in 959 s.

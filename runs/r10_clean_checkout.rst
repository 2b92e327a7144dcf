R10: the flow from a clean checkout with R5's ECO route, and the whole-die check read against it
==================================================================================================

R10 is a clean clone of 0bd0665 with an empty build folder on a machine of the same kind as R9's (15 cores, 48 GB),
at 8 threads and 12 for detailed routing: ``make route`` from 17:52, then, in the same clone, ``make final`` at
efeafd2 and at 37c5b5c, then ``make -j 6 handoff`` and ``make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record
-j 10"`` at 37c5b5c.
The commits after 0bd0665 change ``flow/eco_route.tcl`` and the recipes of ``flow/flow.mk``, neither of which enters
a stage key up to the ECO repair, so the ECO route was the first stage that these commits redid.

What changed against R9
-----------------------

- efeafd2: the ECO route removes every signal wire and routes again from the guides by default, as R5's did
  (``ECO_ROUTE_SCOPE`` ``all``); the route of the changed nets over the kept wires of R8 and R9 is the choice
  ``ECO_ROUTE_SCOPE`` ``changed``, which the gcd case of ``make eco-route-case`` runs.
  Three forms of that route failed: held as fixed shapes (R6 and R7, 175 markers in sign-off's routing check), kept
  with the trunk and the nets beside changed cells routed again (R8, 2 markers), and the same with the whole-die check
  (R9, 1,184 markers found after the first attempt, not finished).
- efeafd2: each ORFS step of a stage runs in a sub-make of its own, since ORFS's ``do-`` targets name no
  prerequisites and under ``make -j`` the final report ran before the fill (R8).
- 37c5b5c: the whole-die check runs only in the ``changed`` scope, from what R10's first ECO route showed (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - R10 minutes (R9, R5)
     - Notes
   * - synthesis, floorplan, placement
     - 2, 1, 8 (2, 1, 7; 4, 2, 14)
     -
   * - tree
     - 11 (11, 21)
     -
   * - global routing
     - 13 (13, 34)
     -
   * - detailed routing
     - 43 (42, 108)
     - violations 33,166, 4,449, 3,159, 84, 7, 6, 6, 0: R5's sequence; peak 35.9 GB at 12 threads
   * - ECO extraction and repair
     - 1 and 5 (6, 10)
     - the same figures as R5: setup -36.2 ps (TNS -66.3 ps) at SS and hold +2.1 ps at FF before; 147 cells added, 1
       resized, 296 nets to route again; setup +23.1 ps, hold +27.3 ps (SS) and +10.0 ps (FF) after
   * - ECO route, efeafd2 (every wire, with the whole-die check)
     - about 50 to the first attempt's check, then stopped by hand
     - wires removed from 88,779 nets; violations 33,533, 4,368, 3,163, 126, 4, 3, 2, 2, 0: R5's sequence pass for
       pass; then ``eco: route 1 clean in the router's report, 1206 markers over the whole die``, and 501 nets lost
       their wires for a second attempt
   * - ECO route, 37c5b5c (every wire, no whole-die check)
     - 45
     - wires removed from 88,779 nets; R5's violation sequence again, ending at 0 after the ninth pass; ``eco: 0
       routing violations, design routed: 1``
   * - final
     - 5
     - fill, report, GDS

From the clean checkout to the routed database took 79 minutes, and to the final database 135 minutes of stages
(the stopped ECO route and the pauses between commands left out); R5 took 5 hours 14 minutes.
No stage ran twice except the ECO route.

The whole-die check against R5's route
--------------------------------------

R10's first ECO route repeated R5's violation counts after every pass, and so did its second at 37c5b5c, whose final
database passed sign-off's routing check (6 of 6 items, below), as R5's had.
On the first, the whole-die check of fb3a997 (``drt::check_drc`` in the route's session) found 1,206 markers, about
as many as it found on R9's route of the kept wires (1,184).
Its count therefore does not stand for sign-off's routing check: used as the stage's criterion, it routes again 501
nets of a route that passes, and in R9 its second attempt had not ended when that machine was lost.
It was stopped by hand after the first attempt, and 37c5b5c makes it part of the ``changed`` scope only, where the gcd
case still needs it (5 markers left by the router's report, mended in a second attempt).
The same check in a session of its own on the routed database (``5_3_fillcell.odb``, 3 threads), started to see
whether the count depends on the route's session, was killed by the kernel at 38.8 GB beside the ECO route.
Run again alone after the sign-off run, on the ECO's result (``5_route.odb``, the database that the final stage fills
and sign-off passes; ``tests/cases/eco_route/check_drc.tcl`` at 4 threads, 7 minutes 35 seconds, 38.6 GB), it found
the same 1,206 markers: 804 end-of-line keep-out (Lef58EolKeepOut), 162 metal spacing, 102 corner spacing, 89
end-of-line spacing and 49 minimum width, on M2 (527), M3 (534), M4 (100), M5 (29) and M6 (16), spread over the whole
die. The count is therefore the check's own reading of the rules, not a state of the route's session; which of these
rules sign-off reads otherwise was not read.

Hand-off views and sign-off
---------------------------

``make -j 6 handoff`` took 6 minutes, and each of the seven views that ``views/`` holds (the LEF and six Liberty
models) was byte for byte equal to the committed one, which came from R5's final database: R10's final database
gives R5's views.
``make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record -j 10"`` then ran the sign-off run, the own checks and
the picture, beside a CI run of a clean clone of 37c5b5c; the sign-off run took 49 minutes (R5: 111), the exceptions
audit again the longest part. The tool's own lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  crossings    9 of 9 items passed, 143 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  slack        42 of 42 items passed, 290 s
   PASS  corners      11 of 11 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 349 s
   PASS  macros       15 of 15 items passed, 351 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  ir           2 of 2 items passed, 717 s
   PASS  gatesim      24 of 24 items passed, 784 s
   PASS  routing      6 of 6 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  mutants      2 of 2 items passed, 1159 s
   PASS  rtl          7 of 7 items passed, 1234 s
   PASS  clocks       13 of 13 items passed, 2950 s
   PASS  constrained  19 of 19 items passed, 2950 s
   PASS  exceptions   3 of 3 items passed, 2951 s
   PASS  sdc          22 of 22 items passed, 2951 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_100_cycles=100 bench_state_lookups_per_100_cycles=50 bench_fills_per_1000_cycles=66
   bench_snoop_latency_max_cycles=7 synth_cells=82033 die_area_um2=52364 core_area_um2=51860 cell_area_um2=12353
   wire_length_um=8.2163e+05 power_mw=155.73 period_ns=1.176 setup_slack_ns=0.016102 hold_slack_ns=0.006629
   timed_endpoints=62698 exceptions=14 excepted_endpoints=21604 max_delays_ns=1
   SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``runs/signoff.csv`` that ``--record`` wrote is byte for byte R5's, as is the picture that ``make picture-final``
drew (``runs/ccp_final.png``), so both stand as committed and now come from R10 as well.
Setup (+16.1 ps) and hold (+6.6 ps) are estimates, since paths through the memories use their typical-only views.

The own checks in the same ``make``: gate share 96.1% (13,776 of 14,340 flops), SLVT share 14.7% of 86,646 cells,
the four-state check (no control output unknown in 768 cycles), scan shift, the enable slack (6 gates, 2 modes, 3
corners) and the floorplan and scan check passed; the trunk report failed at all three corners with R5's figures:

.. code-block:: text

   core_clk: insertion 410.4 ps (limit 350), skew 99.7 ps (limit 80), SRAM clock pins included     (slow)
   fab_clk: insertion 210.4 ps (limit 350), skew 23.3 ps (limit 80), SRAM clock pins included      (slow)
   core_clk: insertion 329.4 ps (limit 350), skew 92.9 ps (limit 80), SRAM clock pins included     (typical)
   core_clk: insertion 286.5 ps (limit 350), skew 90.2 ps (limit 80), SRAM clock pins included     (fast)

``make`` therefore ended with an error on ``final-checks`` alone (``trunk-report``), the row that
``signoff/pending`` carries.

What R10 settles and what it leaves
-----------------------------------

- The flow at 37c5b5c gives SIGNOFF PASS from an empty build folder in a clean clone, in one session, with R5's
  database, views and figures. It was not one ``make signoff`` command: ``make route`` ran at 0bd0665 and ``make
  final`` at efeafd2 and 37c5b5c before it, with stage keys unchanged up to the ECO repair.
- The ECO routes every wire again, 45 minutes here; the route of the changed nets alone has not passed sign-off in
  any of its three forms (R7, R8, R9).
- The whole-die check reads 1,206 markers, in a session of its own too, on a route that sign-off's routing check
  passes with none; why they differ was not read.

V1: release 1.0
===============

Release 1.0 of ``ccp`` is the final database of run R5 (a clean checkout of 3dfa362, ``runs/r5_clean_checkout.rst``),
judged at commit a572ffc, which carries the ``runs/signoff.csv`` of R5's sign-off run with ``--record`` and is tagged
``v1.0``.

How it was run
--------------

A clean clone of a572ffc beside the main checkout, its ``build`` a link to R5's build folder, ran::

   make -k -j 4 signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff-release FLOW_THREADS=4

``make -n`` in that clone redid no flow stage: every stage key of a572ffc equals that of 3dfa362, since the commits
between them change only documents, the committed views, the trunk report's corners, ``signoff/pending``, run records
and ``runs/signoff.csv``.
The hand-off views were built again from the final database in this run, since their rules go by file dates and a fresh
clone's scripts are newer than R5's views; sign-off's ``rebuilt`` check then compared the committed views with these.
The run began at 20:47 and sign-off itself at about 21:16; for 36 minutes of it the project's CI ran beside it on a
clean clone of a572ffc (8 of 8 steps passed), and for 15 minutes trial E5 (``runs/e5_eco_route_changed_nets.rst``).

Sign-off with ``--release``
---------------------------

The tool's own lines (111 minutes in R5's record run; here sign-off ended 6,107 s after it began):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  crossings    9 of 9 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 335 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  macros       15 of 15 items passed, 472 s
   PASS  lvs          7 of 7 items passed, 625 s
   PASS  electrical   13 of 13 items passed, 741 s
   PASS  parasitics   3 of 3 items passed, 744 s
   PASS  corners      11 of 11 items passed, 747 s
   PASS  slack        42 of 42 items passed, 748 s
   PASS  power        4 of 4 items passed, 795 s
   PASS  ir           2 of 2 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1213 s
   PASS  rtl          7 of 7 items passed, 1544 s
   PASS  routing      6 of 6 items passed, 1588 s
   PASS  exceptions   3 of 3 items passed, 6105 s
   PASS  clocks       13 of 13 items passed, 6105 s
   PASS  constrained  19 of 19 items passed, 6105 s
   PASS  sdc          22 of 22 items passed, 6107 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ccp: 30 passed; not applicable: frozen, antenna, levels, faults

With ``--release`` nothing may be open, and the run passed: ``report.json`` has ``"verdict": "PASS"`` and
``"release": true``, and ``record`` compared 19 figures with ``runs/signoff.csv`` and found all within their bars.
The views that this run built again equal the committed ones (``rebuilt``, 7 of 7: the LEF equal, 0 entries of each
Liberty model differing).
Sign-off does not judge the trunk report's row in ``signoff/pending``, so SIGNOFF PASS here does not mean that the block
meets every limit of its specification (below).

Own checks and hand-off
-----------------------

The same ``make signoff`` ran the own checks on the final database and built the hand-off:

.. code-block:: text

   gate share: PASS (13776 of 14340 flops behind the regional gates, 96.1%, target at least 90%)
   vt share: PASS (SLVT 14.7% of 86646 cells, limit 32%)
   xcheck: PASS (no control output unknown in 768 core_clk cycles after reset)
   scan shift: PASS
   enable slack: PASS (6 gates, 2 modes, 3 corners)
   floorplan check: all passed
   core_clk: insertion 410.4 ps (limit 350), skew 99.7 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 210.4 ps (limit 350), skew 23.3 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk insertion, core_clk skew)
   core_clk: insertion 329.4 ps (limit 350), skew 92.9 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 166.2 ps (limit 350), skew 21.1 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk skew)
   core_clk: insertion 286.5 ps (limit 350), skew 90.2 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 143.9 ps (limit 350), skew 21.0 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk skew)
   make[1]: *** [scripts/checks.mk:40: trunk-report] Error 1
   make: *** [Makefile:60: final-checks] Error 1

The trunk report lines are those of the slow, typical and fast corners in turn. ``make`` ended with status 2 for the
trunk report alone; every hand-off view was built (GDS, LEF, netlist, SPEF at SS, TT and FF, six Liberty models, six
SDC files, each checked against the mode's own SDC, and the trunk report at three corners).

Open items that the release carries
-----------------------------------

- ``signoff/pending``, the trunk report: ``core_clk`` insertion 410.4 ps and skew 99.7 ps at the slow corner against
  the specification's 350 and 80 ps (typical 329.4 and 92.9, fast 286.5 and 90.2), after three trees; ``fab_clk``
  meets both. Sign-off does not judge this row: it is the project's own check.
- The ECO's route redoes every wire (``runs/e5_eco_route_changed_nets.rst``).
- Mutants 8, 10 and 21 survive sign-off's mutants check (90% caught, limit 85%); see ``runs/f1_f2_mutants.rst``.

Figures that rest on the fakeram macros' typical-only views (every timing figure with an SRAM on its path, power and
static drop) are estimates.

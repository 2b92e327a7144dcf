R5: the scan inputs' func budgets and the ECO margins, from a clean checkout
===========================================================================

R5 ran the whole flow in a clean clone of 3dfa362 with an empty build folder, on a machine of the same kind as R4's
(15 cores, 48 GB), at 8 threads and 12 for detailed routing: ``make final``, then ``make -j 5 handoff picture-final``
beside ``signoff run signoff/ccp.toml --only slack,electrical -j 5`` on the final database.
No file of the flow changed during the run.

What changed against R4
-----------------------

- The flow SDC gives the scan inputs their ``func`` budgets against the functional clocks as well (8f6d61a), so that
  the repair sees the ``scan_in[7]`` hold path that R4's sign-off found 3.7 ps short at FF.
- The ECO repairs setup to a 10 ps margin and slew to a 10% margin against its own extraction, since its route redoes
  every wire and R4's repair to 0 ps and no slew margin left -7.5 ps and 3 to 14 slew pins after that route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - synthesis, floorplan, placement
     - 4, 2, 14
     -
   * - tree
     - 21
     - 688 tree buffers below the gates (R4 683); before repair setup +21.5 ps and hold -115.6 ps at SS, hold -69.3 ps
       (TNS -24.3 ns) at FF on placement estimates; 3,247 hold buffers for 3,090 endpoints under 20 ps, then 525 for
       the 525 shift paths under 10 ps; after repair setup +52.6 ps, hold +24.5 ps (SS) and +8.0 ps (FF)
   * - global routing
     - 34
     - no overflow after the extra iterations, 984,333 um of wire; repair: 159 buffers and 7 resized cells for 89 slew
       misses, 5 buffers for 10 setup endpoints, 80 hold buffers for 95 endpoints under 20 ps, then 271 for 253 shift
       paths under 10 ps (R4: 933 and 268)
   * - detailed routing
     - 108
     - 33,166 violations after the first pass, 4,449 after the second, 3,159 after the third, 84 after the fourth and
       0 at the end; peak 35.7 GB at 12 threads. R4 took 59 minutes for the same work on another machine of this kind;
       here each of the first two passes took 32 minutes.
   * - ECO repair
     - 10
     - on the extraction of the routed database: setup -36.2 ps (TNS -66.3 ps) at SS, hold +18.0 ps (SS) and +2.1 ps
       (FF), no slew or capacitance miss before; 13 buffers for 12 slew misses inside the 10% margin, 2 buffers and 1
       cell swapped to a faster threshold for 22 setup endpoints under the 10 ps margin, 62 hold buffers; 147 cells
       added, 296 nets to route again; after, on the extraction and placement estimates for the changed nets, setup
       +23.1 ps (SS), hold +27.3 ps (SS) and +10.0 ps (FF), no slew miss
   * - ECO route
     - 109
     - every signal wire removed and routed again from the guides for the 296 changed nets: 33,533 violations after
       the first pass, 4,368 after the second, 3,163 after the third, 126 after the fourth and 0 after the ninth
   * - final
     - 8
     - fill, report with the static drop estimate, GDS

From a clean checkout to the final database took 5 hours 14 minutes, 3 hours 37 minutes of it in the two detailed
routes.
A full sign-off run takes about 81 minutes more (R4), and a release run, which must follow the recorded run, as long
again.

Sign-off preview
----------------

``signoff run signoff/ccp.toml --only slack,electrical -j 6 --out build/signoff/preview`` on R5's final database, with
the pending rows of R4 still in place, took 11 minutes:

.. code-block:: text

   FAIL  electrical   13 of 17 items passed, 661 s
           fail pending/slew/func/SS: nothing fails under the pending row ccp:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row ccp:electrical:slew/shift/SS: remove the row
           fail pending/slew/func/FF: nothing fails under the pending row ccp:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row ccp:electrical:slew/shift/FF: remove the row
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        42 of 44 items passed, 663 s
           fail pending/setup/func/SS: nothing fails under the pending row ccp:slack:setup/func/SS: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row ccp:slack:hold/func/FF: remove the row
           note: paths that touch fakeram7_256x34, fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
   figures: period_ns=1.176 setup_slack_ns=0.016102 hold_slack_ns=0.006629

Every failure is a pending row under which nothing fails, so all six rows of slack and electrical were removed from
``signoff/pending``; the trunk report's row stays.
Setup and hold figures are estimates, since paths through the memories use their typical-only views.

Clock trees
-----------

The trunk report of ``make handoff`` on the final database, extracted, slow corner:

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        158.4    177.5   1973      0    317.4    334.5    361.7     44.3
   core_clk  engine      134.3    153.6   8586      0    319.3    349.5    410.4     91.1
   core_clk  sf          202.5    221.7    512      4    334.6    341.1    357.8     23.2
   core_clk  lc          173.7    193.1    256     10    331.8    340.5    348.6     16.8
   core_clk  bridge      178.6    197.1    887      8    332.8    347.6    363.2     30.5
   core_clk  free            -        -    463      0    310.7    321.1    328.5     17.8
   core_clk  domain          -        -         12699    310.7    345.5    410.4     99.7
   core_clk: insertion 410.4 ps (limit 350), skew 99.7 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 210.4 ps (limit 350), skew 23.3 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk insertion, core_clk skew)

At the fast corner ``core_clk`` reaches 286.5 ps and 90.2 ps, and ``fab_clk`` 143.9 and 21.0 ps.
The tree is R4's: the same trunk, spokes and distribution below the gates, with different repair buffers on the data
nets around it.
Against R4 the skew fell from 134.6 to 99.7 ps and the insertion rose from 403.8 to 410.4 ps; the engine's latest
registers still set both, 61 ps after the engine's mean.
At the typical corner, from ``scripts/trunk_report.tcl`` with ``CORNER=typical`` on the same database (a session run
after this record's first form, when the report gained that corner), ``core_clk`` reaches 329.4 ps and 92.9 ps and
``fab_clk`` 166.2 and 21.1 ps; the verdict there is ``trunk report: FAIL (core_clk skew)``.
The hand-off's report now has the slow, typical and fast corners.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - R4
     - R5
   * - setup, sign-off, worst over modes and corners
     - -7.5 ps, 2 endpoints (``func`` SS)
     - +16.1 ps
   * - hold, sign-off, worst over modes and corners
     - -3.7 ps (FF, ``func``, ``scan_in[7]``)
     - +6.6 ps
   * - data pin slew over 0.32 ns
     - 0 (TT), 3 (SS), 14 (FF), worst 0.327 ns
     - none
   * - ECO before repair, extracted, SS
     - setup -38.6 ps (TNS -1.97 ns), 23 slew pins
     - setup -36.2 ps (TNS -66.3 ps), no slew pin
   * - nets the ECO changed
     - 1,032
     - 296
   * - hold buffers
     - 5,509 (3,798 tree step, 1,201 global routing, 510 ECO)
     - 4,185 (3,772 tree step, 351 global routing, 62 ECO)
   * - ``core_clk`` insertion and skew, slow
     - 403.8 and 134.6 ps
     - 410.4 and 99.7 ps
   * - ``fab_clk`` insertion and skew, slow
     - 209.7 and 23.7 ps
     - 210.4 and 23.3 ps

The scan inputs' ``func`` budgets in the flow SDC let the repair see the ``scan_in`` hold paths, and the ECO's 10 ps
setup margin and 10% slew margin covered what its route moved: where R4's repair to 0 ps ended at -7.5 ps after the
route, R5's ended at +16.1 ps.

Sign-off with ``--record``
--------------------------

``make -k signoff-run`` in a clone of a2a3ed5 beside the main checkout, with its ``build`` a link to R5's build folder,
ran ``signoff run signoff/ccp.toml --record`` on R5's final database in 111 minutes (the exceptions audit of ``func``
at SS ended last, at 6,687 s). Nothing else ran on the machine except one trunk report session at the typical corner.
The handoff views were taken as built by R5 (``make -t handoff``), since a2a3ed5 differs from 3dfa362 only in
documents, the committed views, ``signoff/pending`` and run records. The tool's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  bench        17 of 17 items passed, 137 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  crossings    9 of 9 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  mutants      2 of 2 items passed, 383 s
   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  macros       15 of 15 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 712 s
   PASS  power        4 of 4 items passed, 732 s
   PASS  parasitics   3 of 3 items passed, 851 s
   PASS  electrical   13 of 13 items passed, 852 s
   PASS  corners      11 of 11 items passed, 859 s
   PASS  slack        42 of 42 items passed, 859 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  routing      6 of 6 items passed, 1854 s
   PASS  exceptions   3 of 3 items passed, 6687 s
   PASS  constrained  19 of 19 items passed, 6688 s
   PASS  clocks       13 of 13 items passed, 6688 s
   PASS  sdc          22 of 22 items passed, 6690 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` is committed from this run. Figures from its ``report.json``: setup +16.1 ps and hold +6.6 ps
(estimates, typical-only SRAM views), static drop 2.39% on VDD (16.7 mV at ``clkbuf_tree_fab_leaf50``) and 2.13% on VSS,
power 155.7 mW on ``test=workload`` at TT (126.2 mW of it the macros' stated power, so an estimate), clock pin slew
43.1 ps at TT, ``core_clk`` port skew 30.9 ps at SS (limit 58.8), utilisation 54.0% of 86,646 placed cells,
mutants 90% (27 of 30; survivors 8, 10 and 21) and 100% in control logic, coverage 99.63% of lines and 99.66% of
branches.

Sign-off does not judge the trunk report: its row in ``signoff/pending`` is the project's own check against the
specification's ``core_clk`` insertion and skew limits, which R5 misses (above). SIGNOFF PASS here therefore does not
mean the block meets every limit of the specification.

Own checks
----------

Of the own checks (``make -k final-checks FLOW_THREADS=4``, started after the views), these had ended when this record
was first written:

.. code-block:: text

   gate share: PASS (13776 of 14340 flops behind the regional gates, 96.1%, target at least 90%)
   vt share: PASS (SLVT 14.7% of 86646 cells, limit 32%)
   xcheck: PASS (no control output unknown in 768 core_clk cycles after reset)
   scan shift: PASS
   trunk report: FAIL (core_clk insertion, core_clk skew)

The two that ended after it also passed:

.. code-block:: text

   enable slack: PASS (6 gates, 2 modes, 3 corners)
   floorplan check: all passed

The enable slack table's worst rows, read afterwards from ``build/checks/enable_slack.txt``:

.. code-block:: text

   gate    mode   corner  setup_ps   hold_ps  launched_by
   engine  func   SS         634.4     385.1  u_clock_ctrl.en_engine_q$_DFF_P_/QN
   fab     func   FF        2240.2     143.1  u_clock_ctrl.en_fab_q$_DFF_P_/QN
   fab     shift  FF        9740.2     143.1  u_clock_ctrl.en_fab_q$_DFF_P_/QN

The views of ``make handoff`` were committed from R5, so sign-off's rebuilt check will compare with them.

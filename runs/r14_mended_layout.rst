R14: layout of the mended RTL
=============================

R14 lays out the RTL of the six port repairs (``runs/b1_port_repairs.rst``) from a clone of 71939f6 on a build folder
that held only its synthesis and floorplan (made in the main checkout from the same files a few minutes earlier), with
one command from 03:44:

.. code-block:: text

   make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record -j 10" HANDOFF_ADOPT=1

at the flow's pinned threads (8, 12 for detailed routing, 10 sign-off cores).
``HANDOFF_ADOPT=1`` copies the run's own LEF and Liberty views to ``views/`` before the sign-off run, since the new
netlist changes them, so sign-off's ``rebuilt`` check compares R14's views with themselves.

The ECO stage was stopped twice and started again on the same routed database, after the commits that add its slew
step: its repair left one pin at 377 ps against the 0.32 ns limit (below), the step added for it found nothing on its
first try because its report was read through ``with_output_to_variable``, which captured nothing, and it found and
buffered the pin once it read a report file (c175201, then 369bc19).
The stages before the ECO kept their keys and were not run again.
The machine ran CI on a clean clone of 2cc4dd0 beside the tree step and global routing, and nothing else.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - synthesis and floorplan
     - 03:38 to 03:42, in the main checkout
     - 10,523 um2 of cells, 1,045 um2 of scan growth, 15,359 um2 of macros at 52%: the same 280.26 x 186.84 um die
   * - placement
     - 03:44 to 03:54
     -
   * - tree step
     - to 04:09
     - hold buffers 2,816 and 701 (R12 2,790 and 542); after repair +47.8 ps setup and +26.5 ps hold (slow),
       +7.5 ps hold (fast)
   * - global route and its repair
     - to 04:49
     - 30 extra congestion iterations to no overflow (R12 needed 6); 1,046,897 um (R12 981,710); hold buffers 153 and 5;
       ``clock guides: 82 runs of 18 clock nets above the leaves moved to M6 and M7, 687.1 um``
   * - detailed route
     - 04:49 to 05:51 at 12 threads, 36.4 GB
     - violations by pass 37,597, 5,596, 3,846, 103, 4, 2, 2, 0
   * - ECO extraction, repair and route of every wire
     - 06:18 to 07:32 (route from 06:28), after the two stops
     - before the repair -39.8 ps setup (slow, 272 endpoints), +2.4 ps hold (fast), 12 slew pins (slow); after it +10.1
       and +10.0 ps, no slew pin; 3 and 138 hold buffers and one slew buffer; route violations by pass 37,280, 5,413,
       4,070, 123, 1, 0
   * - fill, final report, GDS, views, own checks, sign-off
     - from 07:32
     -

The stage keys before the ECO are those of 71939f6, and the run's own CI (a clean clone of 369bc19) passed beside its
final stage and sign-off.

The ECO's slew step
-------------------

The ECO repairs on extracted parasitics for the nets that it does not touch, but ``repair_design`` sizes its buffering by
each net's Steiner estimate.
Net ``net17351`` runs from a BUFx5 at (107.1, 26.5) um, west of the keep-out, to an AO21 at (168.5, 27.3) um just east
of it, and its route goes round the keep-out's north edge, so the repair saw nothing to mend while the extracted net
gave 377 ps at that pin, before the repair and after it.
``flow/eco.tcl`` now reads the slew misses that remain after the hold repair and gives each such load pin a BUFx4 of its
own halfway from its driver, moved north of the keep-out where the midpoint lies inside it.
On R14 it found that one pin (``eco: 1 slew misses after the repair, 1 buffers inserted``) and the ECO's last report
read no slew miss at either corner.

Clock trees
-----------

The trunk report on the final database (``make handoff``, extracted, one session a corner):

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        139.1    158.1   1973      0    291.3    314.5    327.4     36.0
   core_clk  engine      106.3    126.6   8587      0    290.9    321.6    356.2     65.2
   core_clk  sf          197.1    216.3    512      4    322.9    327.2    331.1      8.2
   core_clk  lc          157.9    177.5    256     10    324.3    333.1    339.8     15.6
   core_clk  bridge      181.9    201.7    887      8    317.9    331.9    361.6     43.7
   core_clk  free            -        -    463      0    307.6    316.4    327.6     20.0
   core_clk: insertion 361.6 ps (limit 350), skew 70.6 ps (limit 80), SRAM clock pins included     (slow)
   fab_clk: insertion 211.3 ps (limit 350), skew 23.2 ps (limit 80), SRAM clock pins included      (slow)
   core_clk: insertion 292.1 ps (limit 350), skew 67.9 ps (limit 80), SRAM clock pins included     (typical)
   fab_clk: insertion 168.0 ps (limit 350), skew 23.2 ps (limit 80), SRAM clock pins included      (typical)
   core_clk: insertion 257.2 ps (limit 350), skew 68.6 ps (limit 80), SRAM clock pins included     (fast)
   fab_clk: insertion 146.6 ps (limit 350), skew 25.0 ps (limit 80), SRAM clock pins included      (fast)
   trunk report: FAIL (core_clk insertion)   (slow; PASS typical and fast)

Against R12 (328.4 ps) the latest ``core_clk`` register arrives 33.2 ps later, in the bridge region (361.6 ps) and the
engine region (356.2 ps).
Two causes show in the tree step's log:

- the bridge gate stands at (241.1, 113.1) um, at the middle of its tops, so its arm from the keep-out's north-west
  corner is 211 um long and ``flow/trunk.tcl`` gives it two repeaters where R12's arm of 182 um had one; its gate input
  arrives at 181.9 ps against 150.3 ps;
- the spoke balancing counts a BUFx2 delay buffer as ``CCP_DELAY_STEP`` (20 ps), where it takes 27 to 28 ps, and in three
  passes it put one on seven engine spokes that were 20.6 to 23.4 ps short of the latest, each of which then became
  later than the latest (``spoke pass 1: clkbuf_tree_engine_spoke2 late 307.0 ps, 20.6 ps before the latest, 1 delay
  buffers``).

The gate balancing then raised the mesh, sf and lc branches to the bridge's arrival with 1 to 3 delay buffers each.
Both causes lie in the tree step, so the next run starts there.

Own checks
----------

Gate share 96.1% (13,777 of 14,341 flops), SLVT share 14.9% of 88,102 cells, the four-state check, scan shift, the enable
slack at every corner in both modes and the floorplan and scan check passed; the trunk report failed at the slow corner,
so ``make`` ended with an error in ``final-checks``.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  crossings    9 of 9 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 215 s
   FAIL  electrical   11 of 13 items passed, 360 s
        fail slew/func/SS: 6 pins over; worst _145752_/C 0.3252 ns (at most 0.32), _145616_/C 0.3251 ns (at most 0.32)
        fail slew/shift/SS: 6 pins over; worst _145752_/C 0.3252 ns (at most 0.32), _145616_/C 0.3251 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 363 s
   FAIL  slack        41 of 42 items passed, 365 s
        fail setup/func/SS: -0.020572 ns (at least 0), _148728_/QN to u_engine.u_tracker.g_buffer[5].line_q[61]$_DFFE_PP_/D;
             132 of 30672 endpoints miss, by 0.8734 ns in all
   PASS  corners      11 of 11 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 636 s
   PASS  macros       15 of 15 items passed, 680 s
   PASS  power        4 of 4 items passed, 824 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  routing      6 of 6 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1221 s
   PASS  mutants      2 of 2 items passed, 1273 s
   PASS  rtl          7 of 7 items passed, 1402 s
   PASS  exceptions   3 of 3 items passed, 4003 s
   PASS  constrained  19 of 19 items passed, 4003 s
   PASS  clocks       13 of 13 items passed, 4003 s
   PASS  sdc          22 of 22 items passed, 4008 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=83192 die_area_um2=52364 core_area_um2=51860 cell_area_um2=12407 wire_length_um=8.6803e+05
   power_mw=155.76 period_ns=1.176 setup_slack_ns=-0.020572 hold_slack_ns=0.007638 ...
   SIGNOFF FAIL ccp (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record

Sign-off ran from 07:52 to 09:05 (4,008 s), and the command ended with status 2.

The setup misses lie at SS in ``func``, on paths into the tracker's line buffers
(``u_engine.u_tracker.g_buffer[*].line_q``) and into ``fab_rsp_data``; the ECO had repaired setup to +10.1 ps on
placement estimates and the route of every wire took 31 ps more, where R12's route gained 2 ps.
The slew misses are 6 pins between 0.3212 and 0.3252 ns at SS, after the ECO's repair to a 10% margin had left none on
its estimates (``_145752_/C 0.3252 ns``).
Setup, hold, power and drop are estimates, since paths through the memories use their typical-only views.
``runs/signoff.csv`` and the views in ``views/`` stay R12's, since R14 did not pass; its picture is
``runs/r14_final.png``.

.. image:: r14_final.png

What R14 leaves
---------------

- The tree: count delay buffers at their delay where they stand, and shorten or re-plan the bridge arm, then run again
  from the tree step.
- The ECO: a larger setup margin than 10 ps against the route of every wire, and a slew margin above 10%.
- The three rows of ``signoff/pending`` go when a run passes them.

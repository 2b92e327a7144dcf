R12: the fourth clock tree, from a clean checkout
=================================================

R12 is a clean clone of e49d9e9 (the tree of 907b00d, ``t4_tree_trials.rst``) with an empty build folder on the
machine of R10 and R11, and one command from 01:16:

.. code-block:: text

   make -k -j 5 signoff picture-final HANDOFF_ADOPT=1 SIGNOFF_FLAGS="--record -j 10"

at the flow's pinned threads (8, 12 for detailed routing, 10 sign-off cores).
Two things set it apart from R11's command:

- ``HANDOFF_ADOPT=1`` copies the run's own LEF and Liberty views to ``views/`` before the sign-off run
  (``flow/handoff.mk``), since the new tree changes the Liberty views and the committed ones were R5's. The sign-off
  run's ``rebuilt`` check therefore compared R12's views with themselves; the views now in ``views/`` are R12's, and
  a later run from a clean checkout must rebuild them byte for byte.
- The detailed route was held (SIGSTOP of the command's process group) from 02:00:58, as it started, to 02:27:19, while
  R11's sign-off run took 17 to 26 GB; two detailed routes or a detailed route beside a sign-off run do not fit in
  48 GB. A stopped process computes nothing, so the hold changes no result; it lengthens the route step's time in the
  log by 26 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - synthesis, floorplan, placement
     - 01:16 to 01:28
     - the same stage keys as R11, the same placement
   * - tree step
     - 9 min 29 s, to 01:38
     - trial F's gates and tops; hold buffers 2,790 and 542 (R11 3,247 and 525)
   * - global route and its repair
     - 23 min 6 s, to 02:01
     - hold buffers 176 and 303 (R11 80 and 271); ``clock guides: 109 runs of 26 clock nets above the leaves moved to
       M6 and M7, 1078.4 um``
   * - detailed route
     - 02:27 to 03:12 at 12 threads (held before), 35.7 GB
     - violations by pass 33,470, 4,450, 3,268, 76, 16, 4, 4, 0
   * - ECO extraction, repair and route of every wire
     - 03:12 to 04:08 (route of every wire from 03:20, 12 threads)
     - before the repair: setup -25.9 ps (slow), hold +1.0 ps (fast); after: +20.4 and +10.0 ps; 4 and 197 hold
       buffers
   * - fill, final report, GDS, views, sign-off
     - 04:08 to 05:12; sign-off run 3,016 s from 04:21:41
     - ECO route violations by pass 33,268, 4,405, 3,068, 89, 5, 4, 4, 0

Hold buffers over the run: 4,012 (3,332 at the tree step, 479 after global routing, 201 in the ECO), against R5's and
R11's 4,185.

Clock trees
-----------

The trunk report on the routed database before the ECO (``5_3_fillcell.odb``, extracted, slow corner, a session of its
own beside the ECO):

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        111.8    133.3   1973      0    266.7    293.3    302.0     35.3
   core_clk  engine      105.9    126.4   8586      0    289.8    308.3    329.2     39.4
   core_clk  sf          149.6    168.9    512      4    290.1    297.7    306.3     16.2
   core_clk  lc          145.8    166.2    256     10    291.1    300.7    310.0     19.0
   core_clk  bridge      150.3    172.0    887      8    287.5    314.1    327.0     39.5
   core_clk  free            -        -    463      0    296.3    302.9    308.2     11.9
   core_clk: insertion 329.2 ps (limit 350), skew 62.5 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 215.8 ps (limit 350), skew 22.9 ps (limit 80), SRAM clock pins included
   trunk report: PASS

The latest ``core_clk`` registers still hang below the engine's ``top11``, but its spoke, 134 um of half perimeter on
M6 and M7 now, takes 39 ps of wire where R10's took 68:

.. code-block:: text

   329.2 | root in127 out154 h26 | spoke11 in161 out189 h134 | top11 in228 out267 h54 | middle58 in270 out297 h10 | leaf276 in298 out324 h15
   327.0 | bridge root in172 out199 | spoke1 in201 out227 h72 | top1 in237 out269 h96 | leaf1 in285 out320 h15

On the final database (``make -k final-checks`` and the hand-off's report, extracted):

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        111.3    132.7   1973      0    264.7    292.5    301.4     36.7
   core_clk  engine      105.7    126.1   8586      0    288.9    307.8    328.4     39.5
   core_clk  sf          149.5    168.7    512      4    289.9    297.4    306.2     16.3
   core_clk  lc          145.5    165.9    256     10    290.6    299.4    309.6     18.9
   core_clk  bridge      150.3    172.0    887      8    288.3    314.3    327.7     39.4
   core_clk  free            -        -    463      0    296.2    301.7    306.2     10.0
   core_clk: insertion 328.4 ps (limit 350), skew 63.7 ps (limit 80), SRAM clock pins included     (slow)
   fab_clk: insertion 216.6 ps (limit 350), skew 22.9 ps (limit 80), SRAM clock pins included      (slow)
   core_clk: insertion 263.5 ps (limit 350), skew 57.6 ps (limit 80), SRAM clock pins included     (typical)
   fab_clk: insertion 172.6 ps (limit 350), skew 21.5 ps (limit 80), SRAM clock pins included      (typical)
   core_clk: insertion 229.6 ps (limit 350), skew 54.3 ps (limit 80), SRAM clock pins included     (fast)
   fab_clk: insertion 150.4 ps (limit 350), skew 21.7 ps (limit 80), SRAM clock pins included      (fast)
   trunk report: PASS   (at each corner)

Against R10's 410.4 and 99.7 ps the slow-corner insertion fell by 82 ps and the skew by 36 ps; every region's mean lies
between 292.5 and 314.3 ps and its latest register at most 21 ps after it.
The fourth tree meets both limits where three did not; ``signoff/pending`` lost its row before this run.

Own checks in the same command: gate share 96.1% (13,776 of 14,340 flops), SLVT share 14.7% of 86,386 cells, the
four-state check, scan shift, the enable slack (worst setup 625.4 ps, engine, ``func`` SS; worst hold 154.5 ps, fab,
FF), the floorplan and scan check and the trunk report passed, so ``make`` ended without an error.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s          (R12's views against themselves, HANDOFF_ADOPT=1)
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  bench        17 of 17 items passed, 78 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  crossings    9 of 9 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   13 of 13 items passed, 239 s
   PASS  slack        42 of 42 items passed, 246 s
   PASS  corners      11 of 11 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  power        4 of 4 items passed, 483 s
   PASS  macros       15 of 15 items passed, 571 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  routing      6 of 6 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  rtl          7 of 7 items passed, 1188 s
   PASS  exceptions   3 of 3 items passed, 3015 s
   PASS  clocks       13 of 13 items passed, 3015 s
   PASS  constrained  19 of 19 items passed, 3015 s
   PASS  sdc          22 of 22 items passed, 3016 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=82033 die_area_um2=52364 core_area_um2=51860 cell_area_um2=12324 wire_length_um=8.2029e+05
   power_mw=155.79 period_ns=1.176 setup_slack_ns=0.022192 hold_slack_ns=0.006915 ...
   SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Items read from the run's report: clock pin slew at TT 56.6 ps at worst (limit 60), port skew 36.4 ps for ``core_clk``
at SS (limit 58.8), data pin slew 0.319 ns at worst (limit 0.32), static drop 2.39% on VDD and 2.13% on VSS, 155.8 mW
on the workload at TT, 0 routing violations and shorts.
Setup (+22.2 ps), hold (+6.9 ps), power and drop are estimates, since paths through the memories use their typical-only
views.
The clock slew and the data pin slew are nearer their limits than in R5 (43.1 ps and 0.314 ns).
``runs/signoff.csv``, ``runs/ccp_final.png`` and the six Liberty views in ``views/`` come from this run; the LEF is
byte for byte R5's.

What R12 leaves
---------------

- A run from a clean checkout of the head that rebuilds the committed views byte for byte, without ``HANDOFF_ADOPT``,
  has not been made.
- The ECO still routes every wire (56 minutes here with its repair); the route of the changed nets alone has not passed
  sign-off.

R11: one make signoff from an empty build folder
================================================

R11 is a clean clone of fcd94c9 with an empty build folder (a link to a new folder under /var/cache) on the machine of
R10 (15 cores, 48 GB), and one command from 23:12:

.. code-block:: text

   make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record -j 10"

at the flow's pinned threads (8, 12 for detailed routing, 10 sign-off cores).
Beside it ran the tree trials of ``t4_tree_trials.rst`` (3 to 4 threads each), a CI run of 097659d and, from 02:27, the
detailed route of run R12; nothing of these shares a file with R11's clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis
     - 1 min 51 s
     - 0.4 GB
   * - floorplan
     - 52 s
     - 1.1 GB
   * - placement
     - 8 min 18 s
     - 2.0 GB
   * - tree step
     - 13 min 33 s
     - 3.6 GB
   * - global route and its repair
     - 15 min 57 s
     - 4.7 GB
   * - detailed route
     - 50 min 50 s
     - 35.8 GB
   * - ECO extraction, repair and route of every wire
     - 00:44 to 01:36 (route from 00:50)
     -
   * - fill, final report and GDS
     - 01:36 to 01:40 (report 4 min 13 s)
     - 4.7 GB
   * - hand-off views
     - 01:40 to 01:50
     -
   * - sign-off run
     - 2,465 s (01:50 to 02:34)
     - 17 to 26 GB for the whole machine in its first 20 minutes, 9.4 GB in its last 15

The detailed route took 51 minutes against R10's 43, since the tree trials ran beside it.
Its violation counts repeat R5's and R10's pass for pass (33,166, 4,449, 3,159, 84, 7, 6, ..., 0), and so do the ECO
route's (33,533, 4,368, 3,163, 126, 4, ..., 0).
From the command to the sign-off verdict took 3 hours 22 minutes.

Result
------

The sign-off run's verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        42 of 42 items passed, 214 s
   PASS  routing      6 of 6 items passed, 761 s
   PASS  drc          3 of 3 items passed, 897 s
   PASS  exceptions   3 of 3 items passed, 2464 s
   PASS  sdc          22 of 22 items passed, 2465 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_100_cycles=100 bench_state_lookups_per_100_cycles=50 bench_fills_per_1000_cycles=66
   bench_snoop_latency_max_cycles=7 synth_cells=82033 die_area_um2=52364 core_area_um2=51860 cell_area_um2=12353
   wire_length_um=8.2163e+05 power_mw=155.73 period_ns=1.176 setup_slack_ns=0.016102 hold_slack_ns=0.006629
   timed_endpoints=62698 exceptions=14 excepted_endpoints=21604 max_delays_ns=1
   SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

(the other 23 checks' lines as in R10's record, all PASS).
The seven hand-off views, ``runs/signoff.csv`` and ``runs/ccp_final.png`` are byte for byte the committed ones, R5's.

The own checks in the same command passed (gate share 96.1%, SLVT share 14.7%, the four-state check, scan shift, the
enable slack at 6 gates, 2 modes and 3 corners, the floorplan and scan check) except the trunk report, with R5's figures:
``core_clk`` 410.4 ps of insertion and 99.7 ps of skew at the slow corner, 92.9 and 90.2 ps of skew at the typical and
fast corners; ``fab_clk`` 210.4 and 23.3 ps.
``make`` ended on that error alone (``final-checks``), the row that ``signoff/pending`` carried at fcd94c9.

What R11 settles
----------------

The flow at fcd94c9 goes from an empty build folder to SIGNOFF PASS in one ``make signoff``, in 3 hours 22 minutes on
this machine, and repeats R5's database, views and figures, with the ``core_clk`` trunk as its only miss.
The fourth tree that runs R12 is built from is ``t4_tree_trials.rst``.

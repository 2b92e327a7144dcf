R21: the mended RTL with the second ECO in the chain of stages
==============================================================

R21 lays out the RTL of f9bddb8 again from an empty build folder, on the outline fixed at freeze, with the flow of
812c97b in the main checkout:

.. code-block:: text

   make -k -j 5 signoff picture-final

at the flow's pinned threads (8, 12 for detailed routing).
Its first ECO's routed database was then copied into a second build folder, whose checkout had the chain of stages of
04dae19: the second ECO (``flow/eco_fix.tcl``, then ``flow/eco_route.tcl`` with its own databases and the M4
obstruction of ``CCP_ECO_FIX_KEEPOUT``) is a stage of the chain, and the final stage reads its routed database.
The rest of the flow, the hand-off views and sign-off ran there in one command:

.. code-block:: text

   make eco-fix
   make -k -j 5 signoff picture-final HANDOFF_ADOPT=1 SIGNOFF_FLAGS="--record -j 10"

Up to the first ECO's routed database, R21 repeats R19 figure for figure (the tree's repair, the global route's wire
length, every pass of both detailed routes and every figure of the ECO's repair), so its first final database is
R19's.
That database was also built in the main checkout, and sign-off's ``electrical`` and ``rebuilt`` checks were run on it
alone (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - synthesis, floorplan, placement
     - 00:17 to 00:28
     - as R19
   * - tree step
     - to 00:40
     - before repair +12.8 ps setup and -63.3 ps hold (slow), -40.8 ps hold (fast); after it +52.5 ps setup, +23.8 ps
       hold (slow) and +9.4 ps (fast), as R19
   * - global route and its repair
     - to 01:01
     - 981,744 um; ``clock guides: 104 runs of 29 clock nets above the leaves moved to M6 and M7, 876.7 um``, as R19
   * - detailed route
     - to 01:53 at 12 threads
     - violations by pass 34,215, 4,593, 3,224, 164, 6, 2, 2, 1, 0, as R19
   * - ECO extraction, swaps and repair
     - to 02:03
     - -3.8 ps setup (slow) and -11.6 ps hold (fast) before; 270 swaps; +49.4 ps setup, +15.0 ps hold (fast) after;
       1,816 cells added, 3,642 nets changed, as R19
   * - ECO route of every wire
     - to 02:55
     - 31 cells moved off the keep-out's sides, 3,706 nets changed; violations by pass 34,752, 4,914, 3,518, 173, 21,
       2, 2, 0, as R19
   * - second ECO: extraction, swaps and slew buffers
     - 02:56 to 02:58
     - see below
   * - second ECO: route of every wire
     - to 03:53 at 12 threads
     - wires of 91,484 nets removed, M4 obstruction at (71.20, 62.88) to (71.37, 62.97) um; violations by pass 34,661,
       4,734, 3,531, 145, 10, 2, 2, 0; ``eco: 0 routing violations, design routed: 1``
   * - fill, final report, GDS
     - to 03:58
     -
   * - hand-off views, own checks, sign-off run
     - 03:58 to 05:03
     - SIGNOFF FAIL on the three stale rows of ``signoff/pending`` alone, then SIGNOFF PASS without them; trunk
       report fails (below)

Second ECO
----------

``flow/eco_fix.tcl`` on the extraction of the first ECO's routed database:

.. code-block:: text

   eco fix before slow: setup worst 10.5 tns 0.0, hold worst 34.6 tns 0.0, max_slew 20
   eco fix before fast: setup worst 297.0 tns 0.0, hold worst 9.8 tns 0.0, max_slew 17
   eco fix: 28 threshold swaps, 0 cells kept for hold
   eco fix swapped slow: setup worst 46.6 tns 0.0, hold worst 34.6 tns 0.0, max_slew 17
   eco fix: net23389, 8 of 17 load pins over the slew limit, buffer at (151.0, 38.6) um
   eco fix: net23389, 9 of 17 load pins over the slew limit, buffer at (152.6, 55.2) um
   eco fix: 28 threshold swaps, 2 slew buffers, 3 nets changed: net23389 eco_fix_slew_net_125200 eco_fix_slew_net_025199
   eco fix repaired slow: setup worst 46.6 tns 0.0, hold worst 34.6 tns 0.0, max_slew 0
   eco fix repaired fast: setup worst 297.0 tns 0.0, hold worst 9.8 tns 0.0, max_slew 0

The 17 load pins of ``net23389`` over the limit at SS lay in a box whose half-perimeter is over the 45-um group size,
so they were split into two groups, each driven by a BUFx8 at its middle.
The route of every wire then ended clean in the router's report, 51 minutes at 12 threads with a peak of 35.4 GB.
This is the first run of the second ECO in this form that reached the end of its route; the earlier form, which routed
only the changed nets, ended with 29 violations every time on R19 (``runs/r19_mended_layout.rst``).

First final database
--------------------

Sign-off's ``electrical`` and ``rebuilt`` checks on the first final database (R19's), in the main checkout at 812c97b:

.. code-block:: text

   signoff run signoff/ccp.toml --only electrical,rebuilt -j 2 --out build/signoff/r21-elec

``electrical`` failed six items, the slew of ``net23389``'s load pins in both modes at every corner (20 pins at SS, worst
0.3964 ns, and 17 at TT and FF, worst 0.3895 and 0.3962 ns), all under the row ``ccp:electrical:slew/*`` of
812c97b, so the check read OPEN.
``rebuilt`` failed all seven items: the committed views were R12's, and that database's abstract and models differ
(6,106 to 6,422 Liberty entries a model).
With R12's views committed, ``make signoff`` on that database therefore fails ``rebuilt`` as well as its three misses.

Sign-off
--------

The full sign-off run of the second command above (``--record -j 10``, from 04:08 to 05:03) on R21's final database:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row ccp:electrical:slew/*: remove the row
   FAIL  routing      6 of 8 items passed
         fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row ccp:routing:rules/Lef58EolKeepOut/M4: remove the row
         fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ccp:routing:rules/Metal_Spacing/M4: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/rule/M4.S.1: nothing fails under the pending row ccp:drc:rule/M4.S.1: remove the row
   SIGNOFF FAIL ccp (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, levels, faults, record

Every item of R19's three misses passed; only the rows that listed them failed, since nothing failed under them.
The worst data pin slew is 0.2688 ns (``place17069/A``, SS), routing has 0 violations and 0 shorts, and the DRC deck
found no marker on its 111 windows.
Setup is +36.4 ps at worst (``func``, SS; ``shift`` +64.5 ps), hold +8.7 ps (FF, both modes); R19 read +10.5 and
+9.8 ps, so the second ECO's swaps outlasted its route, which cost 1.1 ps of hold at FF.
The static drop is 2.39% on VDD and 2.13% on VSS, and the workload draws 155.3 mW at TT (estimates).
The bench passes 17 of 17 items, coverage is 99.64% of lines and 99.66% of branches, mutants are 90% caught (100% of
control; survivors 10, 21 and 22, as R19), and gate-level simulation passes 24 of 24 runs.
The own checks of ``make final-checks`` pass (floorplan and scan, gate share 95.9%, SLVT 4.4% of 89,058 cells, scan
shift, enable slack at 569.4 ps of setup and 131.3 ps of hold at worst, xcheck), except the trunk report (below).

The three rows then left ``signoff/pending``, and the checks concerned were run again on the same database in a third
checkout with the views adopted above and the new ``signoff/pending``:

.. code-block:: text

   signoff run signoff/ccp.toml --only electrical,routing,drc,rebuilt -j 4 --out build/signoff/conf

   PASS  rebuilt      7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL ccp (not signed off): 4 passed; not run: ...

A full run in the same third checkout, whose views and ``signoff/pending`` are those of 8b0e5c1 (04:45 to 05:41,
beside the partial run and CI):

.. code-block:: text

   signoff run signoff/ccp.toml --record -j 8 --out build/signoff/ccp

   SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``runs/signoff.csv`` equals the first run's.
The ``trunk-report`` row of ``signoff/pending`` is the project's own key, which sign-off does not judge.

Trunk report
------------

The trunk report of ``make handoff`` at the slow corner:

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        138.9    158.2   1973      0    293.6    312.4    319.9     26.3
   core_clk  engine      107.3    127.9   8587      0    275.5    325.3    352.5     77.0
   core_clk  sf          169.3    188.6    512      4    305.3    310.5    327.1     21.8
   core_clk  lc          143.8    164.2    256     10    291.3    300.5    308.1     16.8
   core_clk  bridge      155.7    175.7    887      8    285.4    311.1    339.2     53.8
   core_clk  free            -        -    481      0    292.6    300.9    316.0     23.4
   core_clk  domain          -        -         12718    275.5    320.3    352.5     77.0
   core_clk: insertion 352.5 ps (limit 350), skew 77.0 ps (limit 80), SRAM clock pins included
   fab_clk   fab          57.1     76.1   1562      8    191.0    202.6    213.2     22.2
   fab_clk   free            -        -    101      0    188.4    192.8    195.5      7.1
   fab_clk   domain          -        -          1671    188.4    202.0    213.2     24.9
   fab_clk: insertion 213.2 ps (limit 350), skew 24.9 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk insertion)

At the typical corner ``core_clk`` reads 282.3 ps of insertion and 68.3 ps of skew, and at the fast corner 247.8 and
65.7 ps; both pass.
The tree itself is R19's: the second ECO adds no clock buffer and swaps none.
Its route of every wire draws the clock nets again too, and the latest engine register moved from 350.0 ps (R19) to
352.5 ps, 2.5 ps over the plan's limit.
The miss stands as the ``trunk-report`` row of ``signoff/pending``, and ``make signoff`` ends with an error from
``make final-checks`` for it.

Left
----

- ``core_clk`` insertion at SS is 352.5 ps against the 350-ps limit (the trunk report).
  A route that draws the clock nets again can move it by a few ps either way, so a mend needs a margin at the tree,
  or a last step after the route that speeds the latest engine leaves without a new route (their buffers' SLVT twins,
  for instance), guarded for hold at FF; neither was tried.
- Sign-off's DRC runs the deck on 111 of the die's 551 windows, as the tool draws them.
- The second ECO's obstruction covers only the one marker that sign-off found on R19.

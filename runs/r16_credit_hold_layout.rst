R16: layout of the RTL with the snoop credit hold
=================================================

R16 lays out the RTL of edf0c17, in which a copy-back, CompAck or CfgAck waits for the snoops sampled before it when
credits are few, from synthesis.
It ran in a clone of the main branch with a build folder of its own, with one command:

.. code-block:: text

   make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record -j 10" HANDOFF_ADOPT=1

at the flow's pinned threads (8, 12 for detailed routing, 10 sign-off cores).
The clone started at 0d1314a (the ECO's setup margin of 80 ps) and took the later commits as the run went on: the bench
test of the repair, the documents and the removal of ``signoff/pending`` (none of them an input of a flow stage), the
120-um trunk segments of 0d69700 and the ECO route step of 7e52d0e, each before the stage that reads it.

The first tree, with trunk segments of up to 110 um, was stopped in the repair after global routing, and the run went on
from the tree step with the 120-um segments of 0d69700, on the same placement.
The first ECO route was stopped when one marker beside the keep-out outlived the router's iterations, and the route ran
again with the step of 7e52d0e on the same repaired database.
Both are described below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - synthesis, floorplan, placement
     - 16:17 to 16:33
     - the same 280.26 x 186.84 um die (10,552 um2 of cells, 1,046 um2 of scan growth)
   * - first tree step (110 um)
     - to 17:01
     - 14 trunk buffers, two of them on the bridge arm (222 um); bridge latest 337.1 ps on placement estimates, so the
       mesh branch took a delay buffer (304.8 to 330.9 ps); before repair -103.5 ps setup (slow), after it +36.9 ps,
       2,894 and 723 hold buffers
   * - first global route
     - to 17:22, stopped in its repair
     - no overflow after 6 extra iterations, 1,031,796 um
   * - tree step (120 um)
     - 17:27 to 17:42
     - 13 trunk buffers, one on the bridge arm; bridge 319.9 ps and engine 326.5 ps on placement estimates, mesh 303.1 ps
       with no delay buffer; before repair -86.3 ps setup (slow), after it +32.6 ps setup and +24.5 ps hold (slow),
       +9.8 ps hold (fast); 2,331 and 722 hold buffers
   * - global route and its repair
     - to 18:03
     - no overflow after 7 extra iterations at the 22% layer adjustment, 1,023,830 um; hold buffers 182 and 289;
       ``clock guides: 69 runs of 25 clock nets above the leaves moved to M6 and M7, 685.7 um``
   * - detailed route
     - to 19:14 at 12 threads
     - violations by pass 35,118, 5,008, 3,876, 177, 37, 33, 27, 2, then one marker to the router's last iteration
   * - ECO extraction and repair
     - 19:15 to 19:24
     - before the repair -27.5 ps setup (slow, TNS -114.7 ps), -1.2 ps hold (fast), 4 slew pins (slow); after it
       +79.8 ps setup on placement estimates; 66 slew and 7 setup buffers, 408 cells resized, 150 hold buffers, no
       slew-step buffer; 1,453 nets changed
   * - first ECO route
     - 19:27 to 20:31, stopped
     - violations by pass 34,765, 5,202, 3,549, 184, 9, 5, 5, 2, then the one marker of the detailed route (below)
   * - ECO route of every wire, with 35 cells moved off the keep-out's sides (7e52d0e)
     - 20:38 to 21:47
     - violations by pass 35,247, 4,982, 3,629, 166, 14, 4, 4, 1, 1, 0
   * - fill, final report, GDS, views, own checks
     - 21:47 to 22:10
     - 88,252 cells
   * - sign-off
     - from 22:10
     - setup at SS failed at 22:17; the record was written while the later checks ran

The first tree
--------------

The placement of the new netlist puts the bridge gate at (245.1, 120.5) um, at the middle of its tops, 222 um from the
trunk head at (108.1, 35.1) um, where R15's stood 211 um away.
At 110 um a segment, ``flow/trunk.tcl`` gave the arm two repeaters (at x = 182.1 and y = 46.4 um), and the bridge
registers read 337.1 ps on placement estimates against R15's 318.6 ps.
In R15 the bridge branch grew by 16.3 ps from those estimates to the final database, so this tree would have read about
353 ps there, over the 350-ps insertion limit, as R14's did with the same second repeater.
With 120-um segments the arm takes one repeater, and the tree step ran again on the same placement.

The marker beside the keep-out
------------------------------

The detailed route ended its 64 iterations with one marker, and the first ECO route kept the same one from its 9th pass
on:

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction: (7 layers) net:net19551
           bbox = (112.0910, 13.6440) - (112.1040, 13.6620) on Layer M2

The keep-out is a blockage from x = 112.104 to 168.156 um and up to y = 31.32 um on M1 to M7.
``net19551`` is driven by ``place19591``, a BUFx3 that the placement repair put at (111.672, 12.420) um, whose right edge
touches the keep-out, and the router found no access to its output pin outside the M2 spacing of the obstruction.
The ECO route would have routed the net again twice and then stopped with FLW-951, since a route among the other wires
surround finds the same access.
``flow/eco_route.tcl`` now lays strips 0.2 um wide along the keep-out's west, east and north sides, legalizes, removes
the strips and routes the nets of the moved cells again; on R16's repaired database it moved 35 cells
(``eco route: 35 cells moved off the keep-out's sides, 1530 nets changed in all``).
The ECO's repair was kept, since its key does not include the route script.
The gcd case of ``make eco-route-case`` still passes with the new step (no blockage there, no cell moved).

Clock trees
-----------

The trunk report on the final database (``make handoff``, extracted, one session a corner) passes at every corner:

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        109.4    130.3   1973      0    263.3    284.3    296.2     32.9
   core_clk  engine      107.3    128.1   8602      0    274.7    315.2    339.1     64.4
   core_clk  sf          171.8    191.2    512      4    308.4    315.1    322.1     13.7
   core_clk  lc          143.0    163.2    256     10    279.1    295.7    305.8     26.7
   core_clk  bridge      156.3    177.1    887      8    289.9    300.4    320.4     30.5
   core_clk  free            -        -    463      0    273.6    291.7    303.6     30.1
   core_clk  domain          -        -         12715    263.3    308.1    339.1     75.8
   fab_clk   fab          57.1     75.7   1562      8    186.8    202.2    220.6     33.7
   fab_clk   domain          -        -          1671    186.8    201.6    220.6     33.7     (slow)
   core_clk: insertion 339.1 ps (limit 350), skew 75.8 ps (limit 80)      (slow)
   core_clk: insertion 272.2 ps (limit 350), skew 68.3 ps (limit 80)      (typical)
   core_clk: insertion 237.0 ps (limit 350), skew 63.9 ps (limit 80)      (fast)
   fab_clk: insertion 220.6 ps, skew 33.7 ps (slow); 177.3 and 31.9 (typical); 155.7 and 33.6 (fast)

With one repeater the bridge branch ends at 320.4 ps, and the latest register is in the engine region (339.1 ps, 12.6 ps
later than on placement estimates).
The skew of the domain is 75.8 ps at the slow corner, 4.2 ps under its limit, since the mesh branch again took no delay
buffer (303.1 ps on estimates, 23.4 ps short of the engine's latest) and its earliest register arrives at 263.3 ps.

Own checks
----------

Gate share 96.1% (13,792 of 14,356 flops), SLVT share 6.9% of 88,252 cells, the four-state check (768 cycles), scan
shift, the enable slack (``enable slack: PASS (6 gates, 2 modes, 3 corners)``), the floorplan and scan check
(``floorplan check: all passed``) and the trunk report pass.

Sign-off
--------

``signoff run signoff/ccp.toml --record -j 10`` from 22:10.
These lines had been printed when the record was written:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  bench        17 of 17 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  crossings    9 of 9 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 403 s
   FAIL  slack        41 of 42 items passed, 406 s
           fail setup/func/SS: -0.029413 ns (at least 0), u_bridge.u_reset.u_fab_request_sync/q$_DFF_P_/QN to
                u_engine.u_tracker.g_buffer[2].line_q[506]$_DFFE_PP_/D; 24 of 30702 endpoints miss, by 0.2971 ns in all
   PASS  corners      11 of 11 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 453 s

Gate-level simulation, macros, power, drop, routing, DRC and the constraint checks had not ended, and their results are
not read here, so neither the verdict line nor R16's figures are in this record, and R16 is not signed off.
The views, ``runs/signoff.csv`` and the integration figures stay R12's.
The bench run of sign-off includes ``snoop_credits``, so the netlist of R16 carries the repair in the bench's terms
(gate-level simulation of it was among the checks not yet read).

The worst path starts at the synchronizer of the fabric reset request in the bridge's reset unit, a register on the mesh
region's free-running tap whose clock arrives at 282.1 ps, and runs through 1.08 ns of logic and 13 placement and repair
buffers to the tracker's line buffers, whose clock arrives at 253.3 ps after the sign-off derates.
The same start point led the tree step's paths before its repair (-120.4 ps on placement estimates).
The ECO had repaired setup to +79.8 ps on placement estimates for the changed nets, so its route of every wire took
109 ps on this path, against 62.5 ps in R15 and 31 ps in R14; the 80-ps margin did not cover it.
Net ``place15578`` alone (BUFx10, fanout 26) takes 129.7 ps.
The picture of the final database is ``runs/r16_final.png``.

Left
----

- The 24 setup endpoints at SS, from the fabric reset request synchronizer into the tracker's line buffers. The register
  sits on the mesh region's free-running tap, and its logic reaches the tracker; a placement that keeps
  it beside the bridge, or an ECO stage on the routed database that repairs without routing every wire again, was not
  tried.
- The route of every wire in the ECO costs 31 to 109 ps of setup, more than any margin so far predicts.
- The later sign-off checks of R16 were not read.

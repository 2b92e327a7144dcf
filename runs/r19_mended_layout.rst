R19: layout of the mended RTL on the fixed outline
==================================================

R19 lays out the RTL of f9bddb8 (unchanged at the head of the branch) on the outline fixed at freeze, 280.26 x 186.84 um,
from synthesis, with one command in the main checkout at 841b2d1:

.. code-block:: text

   make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record -j 10" HANDOFF_ADOPT=1

at the flow's pinned threads (8, 12 for detailed routing, 10 sign-off cores).
The build folder of R18 did not survive the machine's replacement, so R19 started from an empty one.
Up to the ECO's extraction R19 repeats R18 figure for figure: the same tree (engine latest 332.5 ps and mesh 331.3 ps on
placement estimates), +52.5 ps setup and +9.4 ps hold (fast) after the tree's repair, +32.9 ps after the global-route
repair, and the same violation counts in every pass of the detailed route.
The one change against R18 is 841b2d1, which the make was restarted for once the detailed route had been stamped: the
ECO repairs shift paths between registers to 15 ps of hold instead of 10.

The final database of that command failed sign-off on the slew of one net and on one routing marker.
A second ECO on the routed ECO database (``flow/eco_fix.tcl``, ``flow/eco_fix_route.tcl``) then ran in a clone with a
copy of the build folder; its route of the changed nets did not end clean, so R19 has no second sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - synthesis, floorplan, placement
     - 17:57 to 18:08
     - 82,360 cells synthesized; 52% utilization of the core at the floorplan
   * - tree step
     - to 18:21
     - 12 trunk buffers; before repair +12.8 ps setup and -63.3 ps hold (slow), -40.8 ps hold (fast); after it +52.5 ps
       setup, +23.8 ps hold (slow) and +9.4 ps (fast); 2,564 and 627 hold buffers
   * - global route and its repair
     - to 18:44
     - no overflow after 9 extra iterations, 981,744 um; setup +32.9 ps; 375 and 244 hold buffers;
       ``clock guides: 104 runs of 29 clock nets above the leaves moved to M6 and M7, 876.7 um``
   * - detailed route
     - to 19:35 at 12 threads
     - violations by pass 34,215, 4,593, 3,224, 164, 6, 2, 2, 1, 0
   * - ECO extraction, swaps and repair (841b2d1)
     - 19:36 to 19:49
     - before: -3.8 ps setup (slow), -11.6 ps hold (fast), 1 slew pin; 270 cells to SLVT: +40.4 ps setup; 55 slew
       buffers, 8 functional hold buffers, then 1,750 shift endpoints under the new 15-ps margin; after the repair
       +49.4 ps setup, +15.0 ps hold (fast), no slew pin; 1,816 cells added, 3,642 nets changed
   * - ECO route of every wire
     - 19:50 to 20:41
     - 31 cells moved off the keep-out's sides, 3,706 nets changed; violations by pass 34,752, 4,914, 3,518, 173, 21,
       2, 2, 0
   * - fill, final report, GDS
     - to 20:45
     -
   * - hand-off views, own checks, first sign-off run
     - 20:45 to 21:53
     - SIGNOFF FAIL on ``electrical``, ``routing`` and ``drc`` (below); every other check passes
   * - second ECO, first form
     - 21:26 to 22:19
     - 28 swaps, one slew buffer, 3 nets to route; the route stopped twice with DRT-1231, then ended with 29
       violations
   * - second ECO, with the nets of those violations routed again
     - 22:20 to 23:21, stopped
     - the same two DRT-1231 stops, then 29 violations after the third and fourth routes alike, with the 16 nets of
       the violations routed again in between

The ECO's hold margin on shift paths
------------------------------------

In R17 the ECO's route of every wire took 9.3 ps of the 10 ps of hold that the repair had left at the fast corner, and
the worst hold after the repair was a shift path at that margin.
841b2d1 repairs shift paths in the ECO to 15 ps, as functional paths are.
That took 1,750 hold buffers where R18's repair had added 258 cells in all.
Hold at the fast corner then read +9.8 ps at sign-off after the route of every wire (``u_bridge.u_wdat.strobe_q[61]``,
a shift path), but that route also took setup at the slow corner from +49.4 ps to +10.5 ps, where R17's lost 3.6 ps.
The flow's own extraction of the final database read the same +10.5 ps and +9.8 ps as sign-off.

First sign-off run
------------------

On the final database of the command above, sign-off passed 26 checks and failed three:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 20 pins over; worst place14982/A 0.3964 ns (at most 0.32), place14983/A 0.3962 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (71.28, 62.93) in ccp, (71.28, 62.92) in ccp
   FAIL  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and cfg[10] at 71.284 62.925 um
   SIGNOFF FAIL ccp (not signed off): 26 passed; failed: routing, drc, electrical

Setup was +10.5 ps (``func``, SS), hold +9.8 ps (FF), the trunk report and every own check on the final database passed.
The trunk report at the slow corner (``make handoff``):

.. code-block:: text

   trunk report for 6_final.odb, corner slow, constraints/ccp_func.sdc, parasitics extracted from the routing
   clock tree built, 750 repeaters on the clock nets, clocks propagated
   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        138.9    158.2   1973      0    293.6    312.4    320.4     26.8
   core_clk  engine      107.1    127.7   8587      0    274.5    325.1    350.0     75.5
   core_clk  sf          169.3    188.6    512      4    305.3    310.2    327.9     22.6
   core_clk  lc          143.9    164.2    256     10    291.3    300.6    307.3     16.0
   core_clk  bridge      155.3    175.3    887      8    285.8    310.2    338.1     52.3
   core_clk  free            -        -    481      0    292.6    300.5    316.0     23.4
   core_clk  domain          -        -         12718    274.5    320.0    350.0     75.5
   core_clk: insertion 350.0 ps (limit 350), skew 75.5 ps (limit 80), SRAM clock pins included
   fab_clk   fab          57.3     76.4   1562      8    191.3    202.8    214.1     22.9
   fab_clk   free            -        -    101      0    188.7    193.4    195.4      6.7
   fab_clk   domain          -        -          1671    188.7    202.3    214.1     25.4
   fab_clk: insertion 214.1 ps (limit 350), skew 25.4 ps (limit 80), SRAM clock pins included
   trunk report: PASS

All 20 slew pins are loads of one net, ``net23389``: a BUFx8 at (115.2, 49.4) um, just north of the keep-out's west
end, drives 31 loads spread from x = 132 to 157 um and y = 32 to 70 um through 40 fF of wire.
In a probe session on the final database (the flow's extraction), a larger or SLVT driver took the worst load's slew only
from 0.396 to 0.385 ns (BUFx16f, SLVT), so the slew is the wire's, and the net needs a buffer near its loads.
The marker is a wire end of ``cfg\[10\]`` (a BUFx3 at x = 134 um to an inverter at x = 62 um) beside a VDD shape on
M4, which the router did not report, as in run R8.

Second ECO
----------

``flow/eco_fix.tcl`` works on the extraction of the ECO's routed database and changes few nets, so that the route of the
changed nets alone (``flow/eco_fix_route.tcl``) leaves every other wire as sign-off read it:

- LVT cells on paths under 40 ps of setup slack at SS take their SLVT twins unless a pin of the cell holds by less than
  20 ps (``CCP_SWAP_HOLD_GUARD``): 28 swaps took setup on the extraction from +10.5 to +46.6 ps, with hold unchanged at
  +9.8 ps; ``load_slew23429``, the driver of ``net23389``, lies on the worst path.
- ``net23389``'s 17 loads over the limit at SS after the swaps take a BUFx8 at their middle, (151.9, 47.4) um.
- ``cfg\[10\]`` loses its wire and is routed again with an M4 obstruction over the marker, removed after the route.

The router stopped twice with DRT-1231, on the scan-enable pins ``u_engine.inval_addr_q[30]/SE`` and
``u_mesh_port.u_rxdat.entry_q[1][212]/SE``, whose nets had not changed; their nets lost their wires too and the route
ran again, as ``flow/eco_route.tcl`` does.
The third route then ended with 29 violations, a count that it reached within its first ten reports and kept to its
last iteration: 9 shorts, 12
end-of-line keep-outs, 6 spacing and 2 end-of-line spacing markers, each between a routed net (``net19051``, a scan
enable net routed again for DRT-1231, ``net23389`` and the new buffer's net) and a kept wire of another net, among them
the clock net ``clknet_tree_mesh_leaf61``.
The router does not rip up the kept wires that block it, as in runs R7 to R9.
``flow/eco_fix_route.tcl`` now routes the nets of such violations again too, up to eight routes in all, as
``flow/eco_route.tcl`` does for the nets of the markers that its check finds.
That form ran at 10ca7b0 and did not converge: the third route again ended with 29 violations, the 16 nets named in them
(two trunk nets, ``clknet_trunk_bridge_run1`` and ``clknet_trunk_sf_head``, and the mesh leaf among them) lost their
wires, and the fourth route ended with the same 29 violations between the same nets, so the run was stopped there.
The nets that lose their wires in the route session have no global-route guides of their own, since the incremental
global route ran in the ECO session before; whether guides for them let the router clear the violations was not
tried.

Left
----

- R19 is not signed off, and the views in ``views/`` and the README's picture and targets stay R12's.
  R19's first final database is drawn in ``runs/r19_final.png``.
- The second ECO's route of the changed nets does not end clean (29 violations, the same after every route), so its
  final stage, views and sign-off have not run. The stage stays in the tree as a trial outside the chain of stages
  (``make eco-fix``), and ``make final`` gives R19's first final database.
  From 04dae19 on, the trial routes every signal wire again with ``flow/eco_route.tcl`` instead, and
  ``flow/eco_fix_route.tcl`` is gone; R19's three misses stood in ``signoff/pending`` from 812c97b.
  Run R21 ran that form to the end of its route and put the stage in the chain (``r21_second_eco.rst``).
- The route of every wire, which the ECO's 1,816 buffers made necessary, cost 38.9 ps of setup at SS and left the slew
  miss; a smaller hold repair in the ECO (R18's 258 cells) kept setup in R17 but left hold under a picosecond.
- ``core_clk`` insertion is 350.0 ps at SS against the 350-ps limit.
- ``flow/eco_fix.tcl``, ``flow/eco_fix_route.tcl`` and ``flow/eco_fix_extract.tcl`` repeat parts of ``flow/eco.tcl``,
  ``flow/eco_route.tcl`` and ``flow/eco_extract.tcl`` (the legalization of new cells, the route's retries, the
  extraction session). Moving them into shared procedures changes the inputs of R19's ECO stages, whose databases the
  second ECO starts from, so it is left for the next layout.

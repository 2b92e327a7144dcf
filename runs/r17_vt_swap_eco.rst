R17: layout of the credit reservation, and threshold swaps in the ECO
=====================================================================

R17 lays out the RTL of f9bddb8, in which snoops reserve the credits they find at edge 0, from synthesis.
It ran in a clone of the main branch with a build folder of its own, stage by stage (``make grt``, ``make route``, then
the ECO and ``make final``), at the flow's pinned threads (8, 12 for detailed routing).
The clone started at f9bddb8 and took the flow commits 79b8fff (tree and global-route margins), 914a4f1 and d9ec02e
(global-route margin and endpoint share) and a8e5017 (threshold swaps in the ECO), each before the stage that reads it.

R17 cannot be signed off.
``flow/die_size.tcl`` derived the die from the synthesized area, which the new RTL made 166 um2 smaller (10,386 um2 of
cells), so the die came out at 279.45 x 186.30 um (52,061 um2), outside the specification's 52,363 to 52,364 um2 and off
the feed points of the top (the CI run of a8e5017 failed the floorplan check on ``feed-point die``).
Since 23d4966 the die is the outline fixed at freeze (``CCP_DIE``), and run R18 lays out the same RTL on it.
R17 was taken to its final database only for what it shows of the margins and of the ECO, and sign-off was not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - synthesis, floorplan, placement
     - 23:21 to 23:36
     - 279.45 x 186.30 um die, 53% utilization of the core after placement
   * - tree step
     - to 23:55
     - 12 trunk buffers; engine latest 326.7 ps, bridge 321.7 ps, mesh 305.0 ps on placement estimates; before repair
       -42.9 ps setup (slow), after it +59.7 ps at the new 60-ps margin, +24.8 ps hold (slow) and +7.9 ps (fast)
   * - global route and its repair, first at a 50-ps margin
     - 00:00 to 00:30, stopped twice
     - repair from -2.9 ps to +35.1 ps in 44 iterations, then no change over 60 more at 4 s each with 1,658 endpoints
       under the margin, at all of them and at 5% of them alike
   * - global route and its repair at 35 ps (d9ec02e)
     - 00:30 to 00:57
     - no overflow, 976,525 um; setup repaired to +28.4 ps (485 endpoints under the margin, 139 cells resized); hold
       buffers 167 and, for the shift paths, 307; ``clock guides: 68 runs of 24 clock nets above the leaves moved to M6
       and M7, 646.4 um``
   * - detailed route
     - 01:01 to 02:10 at 12 threads
     - violations by pass 32,704, 4,490, 3,143, 119, 15, 11, 7, 2, 2, 0
   * - ECO extraction, swaps and repair (a8e5017)
     - 02:11 to 02:20
     - before: -21.5 ps setup (slow, TNS -536.5 ps), +1.5 ps hold (fast), 19 slew pins (slow) and 5 (fast); 417 cells to
       SLVT in one pass: +44.9 ps setup, 9 and 4 slew pins; after the repair +44.9 ps setup, +10.0 ps hold (fast), no slew
       pin; 239 cells added (hold and slew buffers), 4 resized, 491 nets changed
   * - ECO route of every wire
     - 02:21 to 03:23
     - 31 cells moved off the keep-out's sides, 570 nets changed; violations by pass 32,986, 4,743, 3,156, 134, 14, 2, 2, then one for 9 passes, then 0
   * - fill, final report, GDS
     - 03:24 to 03:30
     - 237,898 instances with fill, 8,605 of them SLVT

Margins before detailed routing
-------------------------------

R16's repair after the tree reached +32.6 ps on placement estimates and read -72.0 ps on global-routing parasitics, and
its global-route repair reached +8.1 ps, which the detailed route's extraction read as -27.5 ps.
R17 repairs after the tree to 60 ps and at global route to 35 ps.
The global-route repair then started from -2.9 ps and ended at +28.4 ps, and the extraction after detailed routing read
-21.5 ps, so a repair at global route still loses about 50 ps to the detailed route on this block.
At a 50-ps margin the repair stopped improving at +35.1 ps and ran on without change, so 35 ps is the margin kept.

Threshold swaps
---------------

ASAP7's LVT and SLVT twins differ only in their implant layers (``LVTN`` and ``LVTP`` against ``SLVTN`` and ``SLVTP``
obstructions in the cell LEFs), so a swap leaves every pin and wire as routed, and the extracted parasitics stay true.
The ECO now swaps, on the extracted parasitics, every LVT cell that is neither a register, a clock gate, a tie nor a hold
cell on the paths under 40 ps of setup slack at the slow corner, and the drivers of pins over the slew limit, before the
buffering repair, and a swapped cell is neither legalized nor counted as changed.
A trial on R16's routed database with the same loop took setup from -27.5 to +40.0 ps with 705 swaps, and reading the
SPEF again gave +40.0 ps, so the gain does not rest on estimates.
On R17 417 swaps took setup from -21.5 to +44.9 ps.
The hold and slew buffers that the repair still adds change 491 nets, so the route of every wire ran here as well.
On the final database with the flow's own extraction (one SPEF read into both corners, a probe session, not sign-off),
setup at the slow corner is +41.3 ps and hold at the fast corner +0.7 ps:

.. code-block:: text

   final slow: setup worst 41.3 tns 0.0, hold worst 26.7 tns 0.0
   final fast: setup worst 230.5 tns 0.0, hold worst 0.7 tns 0.0

The route of every wire took 3.6 ps of the swaps' setup, where in R16 it took 109 ps of the buffering repair's, so the
setup that the swaps gain lasts.
It took 9.3 ps of the hold margin at the fast corner (+10.0 ps after the repair), so hold is the figure to watch at
sign-off.
The worst setup endpoints are now the mesh port's input and output registers (``u_mesh_port.u_rxdat.in_flit_q[288]``,
``u_mesh_port.u_txdat.flit[114]``), and the fabric reset request synchronizer's paths into the tracker no longer lead.

Left
----

- R17's die is not the specification's; R18 lays out the same RTL on the fixed outline.
- Any buffer the ECO adds makes it route every wire again, about 60 minutes here. Hold at the fast corner was +1.5 ps
  before the ECO, and its 15-ps hold margin added most of the 239 cells; the route then left +0.7 ps.
- Sign-off's extraction and corners were not run on R17.

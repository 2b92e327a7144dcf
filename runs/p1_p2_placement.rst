P1 and P2: the full design placed on the designed floorplan
===========================================================

P1 took the RTL at ``TRACKER_DEPTH`` 8 through synthesis, floorplan, grid, scan swap, global placement, scan stitching and
detailed placement, while the engine was still being finished.
P2 repeated it on the finished RTL of commit 89254ff.
The floorplan hook sizes the die from the synthesized cell area, the expected scan growth and the macros at 52%.

.. code-block:: text

   die: cells 10343 um2, scan growth 1045 um2, macros 15359 um2, at 52% of the core
   die: DIE_AREA 0 0 279.450 186.300, CORE_AREA 0.540 0.540 278.910 185.760

Setup met at the slow corner after placement with ideal clocks, from the flow's report of P2:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 26.07
   core_clk period_min = 1105.56 fmax = 904.52
   fab_clk period_min = 1925.85 fmax = 519.25

The worst setup path runs from the write-data sideband of the bridge (``u_bridge.u_wdat.side_q``) into a tracker line buffer.
The worst hold path before the tree (-10 ps at the fast corner) ends at a bridge macro's write data pin, whose 50 ps hold
time is left for the tree and hold repair.

The placer did not reach its congestion target:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 11226 (7.03%)
   [INFO GPL-1005] Routability final weighted congestion: 1.1250

The cells crowd the band between the data macro row and the keep-out, where the 512-bit line paths from the west edge meet
the tracker buffers and the data macros.
This is the first thing to judge at global routing.

The project's own checks on the P2 database:

.. code-block:: text

   gate share: PASS (13776 of 14339 flops behind the regional gates, 96.1%, target at least 90%)
   vt share: PASS (SLVT 10.1% of 82010 cells, limit 32%)
   scan chain balance: core_clk {2082 2083 2083 2082 2083 2083}, fab_clk {830 831}   (run P1)
   floorplan check: all passed

``signoff run --early`` on the P2 database passed lock, placement (taps), exceptions, constrained and sdc in both modes.

Run times at 6 threads: synthesis 2.5 minutes, floorplan with scan swap and grid 1.5 minutes, global placement 10 minutes,
repair 3 minutes, detailed placement 3 minutes.

Not run: clock tree, global and detailed routing, parasitic extraction, and every sign-off check that needs them.

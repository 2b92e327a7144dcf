C1: the first clock tree and global route
=========================================

C1 took the main flow's placed database (the P2 configuration) through the stock tree builder and global routing, in a
work folder of its own (``make -f flow/route.mk route-seed tree global-route``, ``WORK_HOME`` ``build/flow-cts``, 6 threads).
The placed trunk of the plan was not built in this run.
Before the tree, ``flow/cts.tcl`` sets the clock wire estimate to M5, moves each regional gate and its enable register to
the middle of the gate's registers, moves the ``fab_clk`` root mux beside its pin, and takes the 30 memory clock pins off
the clock nets.
The tree is ``clock_tree_synthesis`` with BUFx12 as root and tree buffer and no non-default rule.
After it, ``flow/post_cts.tcl`` hangs each memory clock pin on its region's tree, reads the SDC again with the built tree,
and repairs timing.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_engine" has 8586 sinks.
   [INFO CTS-0098] Clock net "clk_engine"
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 14 delay buffers

The tree builder balanced the gated branches by adding delay buffers ahead of the shallow gates, so every ``core_clk``
gate waits for the engine branch, whose 8,586 registers spread over the whole core.
Slack with the built tree and the SDC read again, before repair:

.. code-block:: text

   before repair slow: setup wns 17.8 tns 0.0
   before repair slow: hold wns -168.3 tns -44624.6
   before repair fast: setup wns 370.5 tns 0.0
   before repair fast: hold wns -147.5 tns -98407.9

The project's trunk report on the tree (before repair, placement estimates with the platform's clock wire resistance,
``constraints/ccp_func.sdc``) gives, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Region
     - Gate in (slow)
     - Mean (slow)
     - Max (slow)
     - Skew (slow)
     - Max (fast)
     - Skew (fast)
   * - ``core_clk``
     - mesh
     - 190.4
     - 455.2
     - 542.7
     - 119.7
     - 378.3
     - 117.0
   * - ``core_clk``
     - engine
     - 161.8
     - 443.9
     - 470.3
     - 48.6
     - 304.9
     - 43.9
   * - ``core_clk``
     - sf (4 SRAMs)
     - 273.0
     - 444.4
     - 491.9
     - 75.4
     - 313.9
     - 55.0
   * - ``core_clk``
     - lc (10 SRAMs)
     - 295.0
     - 433.3
     - 679.6
     - 257.4
     - 483.1
     - 225.4
   * - ``core_clk``
     - bridge (8 SRAMs)
     - 220.6
     - 459.9
     - 503.2
     - 99.6
     - 340.9
     - 89.1
   * - ``core_clk``
     - free
     -
     - 470.0
     - 557.2
     - 119.8
     - 382.3
     - 103.8
   * - ``fab_clk``
     - fab (8 SRAMs)
     - 124.4
     - 315.9
     - 354.6
     - 69.7
     - 213.3
     - 41.3
   * - ``fab_clk``
     - free
     -
     - 298.1
     - 304.4
     - 17.0
     - 183.4
     - 17.6

.. code-block:: text

   core_clk: insertion 679.6 ps (limit 350), skew 276.0 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 354.6 ps (limit 350), skew 69.7 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk insertion, core_clk skew, fab_clk insertion)

At the fast corner ``core_clk`` reads 483.1 ps of insertion and 231.3 ps of skew, and ``fab_clk`` 213.3 and 47.5, within
its limits.
The same tree read with the M5 clock wire estimate, in the tree step's own session, put the latest register at 349 ps
at the slow corner, so the report's figures are about 100 ps higher on wire resistance alone.
Either way ``core_clk`` misses both limits.
The line cache data macros set its maximum, and without them the domain's skew would still be 154 ps, since the mesh and
free-running branches each spread over about 120 ps.

The memory clock pins are the main fault.
Thirteen tag and bridge pins have a register of their region within 30 um and joined its leaf net through a buffer at the
pin.
The eight data macros of the line cache have no line cache register near them, since the ``lc`` registers sit by the tag
macros on the south edge, so they hang on a chain of buffers from the ``lc`` gate to the data row.
Their clock pins load 25 fF each, and the first attempt, with the pins directly on a leaf net 150 to 230 um away, put
their clock at 821 ps with 787 ps of slew.
With a buffer at each pin they still arrive at 550 ps against about 350 ps at the registers that feed them:

.. code-block:: text

   Clock core_clk
    348.78 source latency u_engine.port_q[254]$_DFF_P_/CLK ^
   -549.78 target latency u_engine.u_line_cache.g_way[0].g_data[1].u_data/u_ram/clk ^
   -226.15 hold skew

Hold repair was stopped after 13 minutes, since it had 13,278 endpoints to mend and was not going to end in the time
available:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 13278 endpoints with hold violations.
        3860 |       0 |    8658 |            0 |    +2.3% | -137.783 | -29034.709 | u_bridge.u_wdat.u_publish_sync/meta_q[4]$_DFF_P_/D

Its worst endpoint is a pointer synchronizer of the bridge, timed under ``scan_clk``, which clocks both domains through the
root muxes.
The flow SDC leaves ``scan_en`` free, so the crossing paths of the functional logic are timed for hold in the
shift clock, where the two domains' trees differ by about 270 ps.
Global routing ran on the tree without repair (the step's own snapshot ``4_1_tree.odb``, copied to ``4_cts.odb``), so there
are no slack or buffer figures after repair yet.

The router used M2 to M7, with the keep-out's obstructions on M1 to M7 in the database, ``-allow_congestion`` and no
repair after it.
The routing resources that the router found:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1224310        880322          28.10%
   M4         Horizontal    1247453        929775          25.47%
   M6         Horizontal    1204267        816952          32.16%

The router did not finish in the time available: it was stopped during its extra iterations against overflow, at about a
minute each, so there is no routed database and no per-layer overflow table from it.
Its congestion reports after 5, 10 and 15 of those iterations list the gcells (0.57 um square, about 160,000 in all)
still over capacity:

.. list-table::
   :header-rows: 1

   * - Extra iterations
     - Gcells over, horizontal
     - Gcells over, vertical
     - Overflow, tracks
     - Over the data row
     - Between the data row and the keep-out
   * - 5
     - 4,618
     - 3
     - 5,713
     - 3,935
     - 671
   * - 10
     - 2,265
     - 7
     - 2,481
     - 1,403
     - 859
   * - 15
     - 1,413
     - 5
     - 1,577
     - 746
     - 667

After 15 iterations 0.9% of the gcells were still over, against the placer's estimate of 7% of its own tiles, and each
five iterations cleared less than the five before.
Nearly all of the overflow is horizontal.
Half of it lies over the two data macros that stand back to back in the middle of the row (``g_way[0].g_data[3]`` and
``g_way[1].g_data[0]``, x 120 to 154 um), and the other half in a column below them, down to the keep-out's north edge,
which is the band that the placer reported.
The data macros block M1 to M4, so over the row the only horizontal layer is M6, which the grid straps take a third of.
Wires between the two pin channels either side of that pair, and from the tracker into them, must cross two macros with
no channel between them.

.. image:: c1_congestion.png
   :alt: gcells over capacity after 15 extra iterations of global routing


Next:

- Build the planned trunk: placed buffers from the ``core_clk`` pin along the keep-out's west side to its north-west
  corner, the gates at the trunk's ends, and ``clock_tree_synthesis -clk_nets`` on the tap nets only.
  The stock builder's answer, every gate delayed to match the engine branch, is what costs the insertion budget.
- Give the line cache data row a branch of its own from the ``lc`` gate, with the gate by the data row rather than by
  the tags, and balance it with the ``lc`` registers before hold repair.
- Take the cross-domain paths out of hold repair in the shift clock, or balance the two trees in ``scan_clk``, before
  repair is run again.
  Either is a constraint or tree decision to be made in the plan first.
- Open a routing channel between the two middle data macros, or thin the M6 straps over the data row, and route again
  before any detailed routing.
  The router ran with no layer adjustment (``GRT-0022 Global adjustment: 0%``), so the figures above carry no margin.
- Repair timing again once the memory clocks are balanced, and then judge congestion after repair, since hold buffers in
  the band under the data row add to it.

Not run or not checked: timing repair to the end, detailed placement after repair, global routing to the end (so no
per-layer overflow and no map from the router's own grid, whose dump in ``flow/grt.tcl`` never ran), detailed routing,
parasitic extraction, and the sign-off timing and clock checks.
The picture shows the gcells of the report after 15 extra iterations in red, with the macros and the keep-out (hatched).
The trunk report reads placement estimates with the platform's clock wire resistance, not the M5 figure that the tree
was built with.

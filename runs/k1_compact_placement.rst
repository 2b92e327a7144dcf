K1: first placement of ccp_compact
==================================

K1 is ``make VARIANT=compact cts`` and then ``make VARIANT=compact grt`` in the main checkout with the flow files of
7382b7d (``flow/compact.mk`` at 65% utilization, stage keys from floorplan ``0cf5555e5ab8aec1`` to global route
``b0734b6bf7fe9754``), after the review of ``doc/design_review.rst`` (rows D-1 to D-9), at 8 threads.
The tree step ran from 15:56 to 16:43 beside run R13, and global routing from 17:49 beside a CI run.
It judges the derivative's floorplan at placement, at the tree step and at global routing, before any detailed route.
``ccp``'s figures beside it are those of R13, whose placement and tree step repeat R12's.

Placement
---------

.. image:: ccp_compact_place.png

The placed picture (``make picture VARIANT=compact``) shows the rows filled almost evenly, the engine spread across the
band and into the west strip and round the tag macros, as the review expected (D-2), and no empty corner such as
``ccp`` has.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccp`` (R13)
     - ``ccp_compact`` (K1)
   * - die
     - 280.26 x 186.84 um
     - 251.10 x 167.40 um
   * - utilization at the floorplan, placed
     - 52%
     - 65.3%, 65.5% with repair buffers
   * - global placement, iterations to overflow 0.193
     - 1,184
     - 1,656
   * - half-perimeter wire length at that point (database units)
     - 664,043,240
     - 702,597,056 (+5.8%)
   * - setup before the tree step's repair, slow
     - +31.0 ps
     - -144.0 ps (TNS -2,740.9 ps), worst at ``u_engine.u_tracker.g_buffer[5].line_q[375]``
   * - after the repair, setup and hold, slow
     - +30.7 and +21.7 ps
     - +33.0 and +23.3 ps (5 resized cells, 6 buffers)
   * - hold buffers at the tree step
     - 2,790 and 542
     - 1,967 and 658
   * - floorplan and scan check on the placement
     - all passed
     - all passed (pin sides south 22, east 643, west 786; 8 chains of 2,112 or 2,113 and 830 or 831 flops)

Global placement converged but took 40% more iterations, and the wire length rose although the die shrank, because the
engine's registers spread beyond its band.
The setup misses before repair lay on the tracker's line buffers, the 512-bit line path, and took 11 changes to mend.

Clock tree
----------

``make tree-levels`` on the tree step's database before repair (placement estimates, slow corner), against the same
report on R13's database:

.. code-block:: text

   region   gate CLK (ccp / compact)   latest sink (ccp / compact)   tops (ccp / compact)
   mesh       120.9 / 137.0              313.3 / 351.1                 5 / 10
   engine     114.1 / 113.5              319.2 / 351.7                11 / 15
   sf         159.4 / 197.7              302.2 / 345.9
   lc         150.4 / 179.5              315.7 / 350.5
   bridge     158.3 / 183.4              321.1 / 344.6

The derivative's tree arrives about 30 ps later than ``ccp``'s at the same stage, 351.7 ps against 321.1 ps, where
``ccp`` went on to 328.4 ps on its final database.
The cause lies below the mesh and engine gates, whose registers are spread wider than in ``ccp``:

- the mesh region needs 10 tops where ``ccp``'s needs 5, and before balancing its latest spoke already reaches 351 ps,
  against 315 ps in ``ccp`` (``spoke pass 1`` lines of the tree step's log);
- the engine needs 15 spokes where ``ccp``'s has 11, and its latest path runs through a spoke net of 155 um that the
  tree step's clock net repair split with a BUFx12f repeater (``wire18538``, 22 ps) and a 28 ps delay buffer that the
  spoke balancing placed ahead of it;
- the spoke balancing then took four passes, raising every spoke of both regions towards these, and the gate balancing
  put 1 to 3 delay buffers ahead of the sf, lc and bridge gates, whose gate inputs arrive 25 to 38 ps later than in
  ``ccp``.

The latest path on placement estimates:

.. code-block:: text

   u_clock_ctrl.u_mux_core/u_mux   in    1.1 out  57.9 | net 34.4 um
   clkbuf_trunk_engine_head        in   65.6 out 103.9 | net 77.7 um
   u_gate_engine/u_icg             in  113.5 out 134.3
   clkbuf_tree_engine_root         in  134.8 out 161.5 | net 37.7 um, 15 loads
   clkbuf_delay_33                 in  163.7 out 191.8
   clkbuf_tree_engine_spoke1       in  192.2 out 218.2 | net 78.5 um
   wire18538 (BUFx12f)             in  227.0 out 249.2 | net 76.6 um
   clkbuf_tree_engine_top1         in  257.8 out 288.0 | net 50.1 um
   clkbuf_tree_engine_middle6      in  291.3 out 317.8 | net 38.5 um
   clkbuf_tree_engine_leaf12       in  320.2 out 348.0 | net 21.7 um, 36 loads
   u_engine.u_tracker.g_buffer[6].line_q[274] CLK 351.7

The latest mesh register shows the same pattern, with a repeater of the clock net repair on the trunk arm itself:

.. code-block:: text

   clkbuf_trunk_mesh_head          in   65.5 out 102.5 | net 31.4 um
   wire18539 (BUFx16f)             in  105.2 out 128.5 | net 125.7 um, the gate and the mesh free tap
   u_gate_mesh/u_icg               in  137.0 out 158.2
   clkbuf_tree_mesh_root           in  158.7 out 184.4 | net 28.6 um, 10 loads
   clkbuf_delay_22                 in  186.9 out 213.8
   clkbuf_tree_mesh_spoke10        in  214.2 out 240.9 | net 126.2 um
   clkbuf_tree_mesh_top10          in  258.8 out 293.3 | net 87.0 um
   clkbuf_tree_mesh_middle35       in  301.2 out 327.7
   clkbuf_tree_mesh_leaf109        in  328.2 out 350.7
   u_mesh_port.u_txdat.flit[127] CLK 351.1

The mesh arm runs 157 um to the gate and on to the mesh's free tap, which the narrower west strip puts far from the
gate, and the tree step's repair of clock nets puts a 23 ps repeater on it that ``flow/trunk.tcl`` does not plan for.

With ``ccp``'s rise of 7 ps from this stage to the final database, the derivative's tree would end near 358 ps, over the
350 ps limit, so detailed routing is not started on this tree.

Global route
------------

Global routing ran its 30 extra iterations in 79 minutes, so the repair after it, with the derivative's slew margin of
25% (``flow/compact_pre_grt.tcl``), was not reached. It stopped with ``GRT-0116`` (congestion), where ``ccp`` (R13, as R12) needed 6 and ended with none:

.. code-block:: text

   Layer  Resource  Demand   Usage   Max H / Max V / Total Overflow
   M2       611454  332481  54.38%    2 / 0 / 14
   M3       863893  497736  57.62%    0 / 2 / 5
   M4       669427  299711  44.77%    2 / 0 / 36
   M5       801345  281082  35.08%    1 / 1 / 2
   M6       660416  290701  44.02%    2 / 1 / 512
   M7       665165   63852   9.60%    1 / 3 / 399
   Total   4271700 1765563  41.33%    8 / 7 / 968
   [INFO GRT-0018] Total wirelength: 1234542 um          (ccp: 981,710 um, usage 24.52%, no overflow)

The congestion report lists 131 global-routing cells, 136 of their 143 tracks of overflow horizontal.
Counted in 25 um squares, 59 lie at x 175 to 200 um and y 50 to 75 um, 31 at x 175 to 200 um and y 25 to 50 um, and no
other square has more than 9.
That is the east end of the engine band, over and just above the cache tags (x 170.64 to 192.06 um, up to y 42 um) and
below the bridge columns, which in the shorter die come down to y 55.30 um, against 74.74 um in ``ccp``.
Traffic between the engine and the bridge and fabric port (``u_engine.port_data``, ``u_bridge.u_wdat.ram_data``) must
pass east through that corner, where ``ccp`` left 32.7 um between the tag tops and the bridge and the derivative leaves
13.3 um.
The plan's track count took the band at the data row's west end, so it did not see this corner, and the review did not
either; it is row D-10 of ``doc/design_review.rst``.
No congestion map picture was drawn.

What follows
------------

K1 does not pass global routing, so the floorplan changes before anything else: the east end of the engine band must
gain the height that the bridge columns took, for example by moving the cache tags clear of the bridge columns' span or
by stacking the bridge columns from a higher start, and the plan must count the tracks through that corner.
The tree must also come to ``ccp``'s depth before the derivative is routed.
The next trial bounds the spread below the mesh and engine gates rather than the outline: repeaters placed by
``flow/trunk.tcl`` on every arm, tap branch and spoke net longer than about 100 um, so that the tree step's repair of
clock nets places none of its own, and balancing that counts a delay buffer at its delay where it stands (28 ps here,
against the 20 ps of ``CCP_DELAY_STEP``), so that such a buffer is not put on the latest path to close a gap of 21 ps.
Both change ``flow/trunk.tcl`` or ``flow/post_cts.tcl``, which ``ccp``'s stage keys hash, so they must come as the
derivative's own settings or hooks.

Clock tree history
==================

``core_clk`` met the specification's 350 ps of insertion and 80 ps of skew with the fourth form of its tree, in run
R12.
The three forms before it missed both limits.
``fab_clk`` has met them since run R3.
This record gives the cause and the fix at each step, and the run records named here hold the reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Parasitics
     - ``core_clk`` insertion / skew, slow (ps)
     - ``fab_clk`` insertion / skew, slow (ps)
   * - C1
     - stock tree builder below the gates
     - placement estimates
     - 679.6 / 276.0
     - 354.6 / 69.7
   * - R1
     - placed trunk, tree builder below each gate (T1, variant f)
     - extracted
     - 560.3 / 209.2
     - 494.5 / 137.8
   * - R2
     - the same with T2's variant b, clock nets on M4 to M7
     - extracted
     - 491.2 / 156.9
     - 379.0 / 49.2
   * - R3
     - a distribution of its own below each gate (T3, trial g), clock nets on M6 and M7
     - extracted
     - 407.4 / 118.7
     - 212.7 / 26.0
   * - R4
     - the same with each spoke 8 um out from its gate (T3, trial h)
     - extracted
     - 403.8 / 134.6
     - 209.7 / 23.7
   * - R5, R10
     - R4's tree, with other repair buffers around it
     - extracted
     - 410.4 / 99.7
     - 210.4 / 23.3
   * - R12
     - the fourth form (T4, trial F)
     - extracted
     - 328.4 / 63.7
     - 216.6 / 22.9

Stock tree builder
------------------

C1 ran ``clock_tree_synthesis`` with BUFx12 buffers on the placed database (``c1_first_tree.rst``).
The builder balanced the gated branches by delaying the shallow gates to the engine branch, whose 8,586 registers
spread over the whole core.
The line cache data macros, with no ``lc`` register near them, hung on a chain of buffers from the ``lc`` gate and
took their clock at 550 ps against about 350 ps at the registers that feed them.

.. code-block:: text

   core_clk: insertion 679.6 ps (limit 350), skew 276.0 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 354.6 ps (limit 350), skew 69.7 ps (limit 80), SRAM clock pins included

The fix was a placed trunk from the pin round the keep-out to the gates, with the tree builder limited to the nets
below the gates and the free-running taps.

Placed trunk with the builder's trees
-------------------------------------

T1 (``t1_trunk.rst``) placed the root mux, a root buffer, a split buffer at the keep-out's north-west corner and one
arm to each gate, and balanced the branches with BUFx2 delay buffers ahead of each gate or tap.
Variant f, with each gate at the middle of its clock pin load, was committed and gave branch means of 381 to 402 ps
on placement estimates.
In variant c the tree below the engine gate took about 180 ps for five levels against a budget of 110 ps, and every
other branch was delayed to it.
On R1's routed database (``r1_first_full_pass.rst``) single leaves set the maximum, among them memories on leaf nets
and large leaves with 0.40 ns of slew.
The double width of the trunk rule was the likely cause of the M4.W.3 width markers and routing violations beside the
split buffer, so from R2 on the rule has kept double spacing only.

T2 (``t2_tree_trials.rst``) found 67 clock nets of R1 with a sink slew over 60 ps, the worst of them leaves of 60
registers spread over up to 126 x 46 um.
Its variant b (a buffer beside each near memory pin, leaf clusters of 30 within 50 um) went into R2, which brought
insertion to 491.2 ps but still carried the builder's seven levels below the engine gate.

A distribution of its own below each gate
-----------------------------------------

T3 (``t3_tree_trials.rst``) replaced the builder's trees below the gates with roots, spokes, tops, middles and leaves
placed by ``flow/trunk.tcl``, SRAM clock pins as leaves beside their pins, and a head buffer for each arm in place of
the split buffer.
Routing the clock nets on M6 and M7 instead of M4 to M7 took the latest register from 480 to 418 ps on global-routing
parasitics (trial f), and trial g, which also balanced the spokes within each gate, went into the flow (d586836).
R3 (``r3_tree_to_route.rst``) routed that tree to 407.4 ps and 118.7 ps.
Its latest registers sat below engine tops whose spokes the global router had taken round the spoke buffers stacked
at the gate, so each spoke was moved 8 um towards its top (trial h) for R4 (``r4_clean_checkout.rst``).

R5 (``r5_clean_checkout.rst``), released as 1.0, and R10 (``r10_clean_checkout.rst``) carry R4's tree.
In R4 every region's mean lay between 307 and 336 ps, but the branches were balanced on their means, which left the
spread inside each subtree.
In R5 the engine's latest registers arrived 61 ps after the engine's mean.
The trunk report's row stayed in ``signoff/pending`` with these figures.

.. code-block:: text

   core_clk  engine      134.3    153.6   8586      0    319.3    349.5    410.4     91.1
   core_clk: insertion 410.4 ps (limit 350), skew 99.7 ps (limit 80), SRAM clock pins included

The fourth form
---------------

T4 (``t4_tree_trials.rst``) walked R10's routed tree from each leaf to its gate and found three causes:

- The 100 latest registers hang below the engine's ``top11``, whose spoke was routed 175 um with 133 um on M2 to M4 and
  took 68 ps of wire, against 25 ps for ``spoke3`` of about the same span, routed mostly on M6 and M7. The clock layer
  range of ``set_routing_layers -clock`` is only a preference to the global router, and on R10's global route 19 clock
  nets above the leaves had 67 runs of 3 um or more on M2 to M5 (644 um).
- Branches balanced on their means left the late registers of the other regions 8 to 27 ps after their means.
- With a repeater every 90 um from the head, the 182 um bridge arm had its second repeater 2 um ahead of its gate, a
  stage of 27 ps that drove only the gate, and the bridge then set the balancing target for every other branch.

The fixes (097659d) space the arm repeaters evenly at most 100 um apart, balance every branch on its latest sink, and
move the guides above the leaves to M6 and M7 after global routing (``flow/clock_guides.tcl``).
On R10's placement they gave 369.9 ps and 67.8 ps on global-routing parasitics (trials AC and D).
The latest sinks then waited on buffers placed at the mean of what they drive, beside the crowded side of their group,
so 907b00d places every tree buffer and gate at the middle of its group's bounding box.
That gave 340.2 ps and 62.7 ps (trial F), with 6 spoke delay buffers instead of 16.

R12 (``r12_fourth_tree.rst``) is the full flow with this tree from a clean checkout.
The clock guide step moved 109 runs of 26 nets (1,078.4 um), and the spoke of ``top11`` took 39 ps of wire instead of
68:

.. code-block:: text

   329.2 | root in127 out154 h26 | spoke11 in161 out189 h134 | top11 in228 out267 h54 | middle58 in270 out297 h10 | leaf276 in298 out324 h15
   core_clk: insertion 328.4 ps (limit 350), skew 63.7 ps (limit 80), SRAM clock pins included     (slow)
   core_clk: insertion 263.5 ps (limit 350), skew 57.6 ps (limit 80), SRAM clock pins included     (typical)
   core_clk: insertion 229.6 ps (limit 350), skew 54.3 ps (limit 80), SRAM clock pins included     (fast)
   trunk report: PASS   (at each corner)

The path line is from the routed database before the ECO, and the trunk report lines from the final database.
``signoff/pending`` lost the trunk report's row before R12.

R19 to R22 keep this tree on the mended RTL and the fixed outline.
Each route of every wire after it draws the clock nets below the gates again: the latest ``core_clk`` register at SS
read 350.0 ps after the first ECO's route (R19, ``r19_mended_layout.rst``) and 352.5 ps after the second ECO's
(R21, ``r21_second_eco.rst``).
The clock trim after the last route (``flow/clock_trim.tcl``) swapped the LVT delay buffer ahead of the engine's
``spoke11`` to SLVT and took it to 349.6 ps, with 74.1 ps of skew (R22, ``r22_clock_trim.rst``).

Not checked
-----------

- C1's global route did not finish, so its figures rest on placement estimates only.
- The T4 trial figures come from a global route without the moved guides, so they are not comparable with R12's
  routed figures.
- A run from a clean checkout that rebuilds R12's Liberty views byte for byte without ``HANDOFF_ADOPT`` had not been
  made when R12 was recorded.

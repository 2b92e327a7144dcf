T3: a distribution of its own below each gate
==============================================

T3 rebuilt the tree step on run R2's placed database (3_place.odb of 4384f1d) to bring the clock trees towards
350 ps of insertion and 80 ps of skew.
Each trial ran the tree step up to the database before repair (4_1_tree.odb), and a script that is now
``scripts/tree_levels.tcl`` (``make tree-levels``) read the arrival at every level of each tree at the slow corner,
with the 5% late derate, first on placement estimates with clock wires as M5 and then on global-routing parasitics
(the tree database routed globally with the rules of ``flow/pre_grt.tcl``).
The committed script estimates clock wires as M6, as the flow now does.
Trial g's global-routing reading was not finished when this record was written.

Cause
-----

R2's trees came from the tree builder's H-tree below each gate: seven buffer levels for the engine's 8,586 registers
(leaf clusters of 30, five H-tree levels, a root), 210 to 300 ps below the gate, and up to 94 um of wire ahead of the
bridge memories' buffers.
Every branch was then brought to the latest one, in both domains, so the slowest branch set the insertion of
``fab_clk`` as well as of ``core_clk``.

Trials
------

b
   A distribution built by ``flow/trunk.tcl``: leaves of at most 36 registers within 32 um (BUFx24), middles of 6
   leaves within 40 um, tops of 6 middles within 80 um, a root buffer beside the gate, one spoke buffer beside the
   root for each top, SRAM clock pins as leaves of their own, a head buffer for each arm at the keep-out corner in
   place of one split buffer, and ``fab_clk`` balanced apart from ``core_clk``.
c
   b without the root buffer, the gate sized up to ICGx5 to drive the spokes, and BUFx24 trunk buffers.
d
   b with an ICGx2 SLVT gate and its root, the mux driving the arm heads with no root buffer, an SLVT mux, and tops
   of 8 middles within 100 um.
e
   d with no middle level in regions of at most 64 leaves.
f
   e's tree database, with every clock net routed on M6 and M7 instead of M4 to M7.
g
   e, with the spokes of each gate balanced to the latest of them and clock estimates on M6.
   With the double-spacing rule on the 53 root and spoke nets as well, its global routing had not ended after 45
   minutes and was stopped; without it, the same database routed globally in 6 minutes. The rule stays on the trunk
   only.

Global-routing readings are at the slow corner, clock nets on M4 to M7 unless stated.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``core_clk`` registers and SRAMs, min / latest (ps)
     - branch means (ps)
     - ``fab_clk`` min / latest (ps)
     - hold before repair, slow / fast (worst ps, TNS ns)
   * - R2 tree, T2 trial b
     - 358 (1st percentile) / 475
     - 388 (registers)
     - extracted in R2: 330 / 379
     - -115.0 fast
   * - b
     - 318 / 429
     - 341 to 380
     - 223 / 257
     - -60.9 / -13.9, -67.9 / -40.8
   * - c (placement only)
     - 309 / 381
     - 339 to 356
     - 205 / 236
     - -44.9 / -13.6, -51.1 / -39.5
   * - d
     - 330 / 467
     - 367 to 385
     - 229 / 270
     - -102.5 / -25.8, -94.3 / -59.6
   * - e
     - 303 / 480
     - 336 to 360
     - 201 / 231
     - -134.9 / -14.9, -126.2 / -43.2
   * - f (M6 and M7)
     - 287 / 418
     - 323 to 345
     - 199 / 223
     - -92.0 / -17.3, -86.2 / -40.6
   * - g (placement only)
     - 309 / 357
     - 327 to 347
     - 195 / 226
     - -38.1 / -7.6, -49.8 / -31.5

In c the sized-up gate took 44 to 57 ps to drive the spokes, as long as the ICGx2 and root together, and slowed the
spokes with its slew, so the root stayed.
In d and e the latest registers sat below tops whose spokes ran 80 to 150 um; on M4 and M5 such a spoke took up to
82 ps of wire at global routing against 2 ps for a near one.
Routing the clock nets on M6 and M7 (f) took the latest register from 480 to 418 ps and the branch means down by about
15 ps, with no other change.
The far tops then still arrived 50 to 60 ps behind the near ones, which g balances within each gate.

Stage delays on global-routing parasitics, trial f, engine (8,586 registers over 162 x 111 um):

.. code-block:: text

   engine  gate CLK  141.0 GCLK  160.4
     root    in  160.8  160.8  160.8 (1)  out  189.1  189.1  189.1 (1)
     spoke   in  193.8  194.2  194.4 (12)  out  221.2  221.8  222.3 (12)
     top     in  223.2  237.5  278.9 (12)  out  249.0  270.4  326.3 (12)
     middle  in  252.6  281.9  342.4 (62)  out  280.6  311.9  377.8 (62)
     leaf    in  282.5  313.6  381.6 (273)  out  305.1  342.1  411.7 (273)
     sinks       306.0  345.0  418.4 (8586)

Hold endpoints by class
-----------------------

Trial e on placement estimates, fast corner, before repair, with the flow SDC (``scan_mode`` and ``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - scan shift, Q to SI, ``core_clk`` and ``scan_clk``
     - 1,147
     - -54.3
   * - memory inputs, ``core_clk``
     - 443
     - -38.5
   * - mesh port inputs
     - 212
     - -26.2
   * - fabric port inputs
     - 207
     - -24.3
   * - memory inputs, ``fab_clk``
     - 132
     - -20.5
   * - same-domain functional D pins, ``core_clk``
     - 98
     - -23.6
   * - scan shift, ``fab_clk``
     - 28
     - -8.6
   * - D pins under ``scan_clk``
     - 1
     - -23.6

The shift hold misses came from chains that hop between the trees of different gates, since the chains were stitched
in one serpentine over the die: the worst ran from a bridge register to an engine tracker register.
The flow SDC had also timed every functional path, between the domains too, under ``scan_clk``; such a check exists in
no signed-off mode, because ``scan_en`` high selects SI at every scan flop in shift.
The flow SDC now leaves the scan flops' D pins untimed under ``scan_clk`` (only the reset synchronizer's D pin remains),
and the chains are stitched one gate's flops at a time.

Later trials
------------

Two more trials were read after run R3 had started from g, and neither is in the flow.

h
   g with each spoke placed 8 um from the gate towards its top.
   In g, the spokes stood together at the gate, and global routing took some long spokes round that crowd on M2 to M5:
   the engine's fifth spoke (126 um from its top) had 260 um of route, 190 of it on M2 to M5, and 103 ps of wire
   delay, against 8 to 16 ps for spokes of 60 to 90 um.
   With the spokes spread, ``core_clk`` read 306 to 380 ps on global-routing parasitics (branch means 321 to 343,
   engine 306 to 354) and ``fab_clk`` 201 to 226 ps, so the skew of ``core_clk`` came to 74 ps.
   Setup before repair read -234 ps (TNS -98.9 ns) against -130 ps for g, on a tracker line path whose nets took
   80 to 160 ps of wire, after 10 extra iterations of global routing; whether the spread spokes caused that was not
   read.
i
   h with the five arm heads beside the mux at the pin instead of at the keep-out corner, since in h the AO22 mux
   drove the 35 um to the corner with 100 ps of slew and took 55 ps.
   On placement estimates the engine branch came 15 ps earlier, but global routing ended with congestion
   (GRT-0116), with the five double-spaced arms leaving the pin side by side.

Result
------

Trial g went into the flow (d586836), with the scan chains stitched by gate, the hold repair kept 30 ps off setup, and
repair after global routing; run R3 is that flow on a new placement.

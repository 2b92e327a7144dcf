R6 and R7: the ECO route of the changed nets alone, with every other wire held as fixed shapes
=============================================================================================

Run R6 is R5's database with a new ``flow/eco_route.tcl`` (ea1e5a6), redone from R5's ECO repair (``make final`` in a
clone whose ``build`` is R5's build folder, so that only the ECO route and the final stage ran again at unchanged stage
keys), and trial E6, which led to it.
The ECO repair itself, its 296 changed nets and the 147 cells that it added are R5's.
R6's sign-off run failed on wires that the repair session's extraction had reordered, and run R7 is the same with the
extraction moved to a session of its own (e216caa).

How the route works
-------------------

A detailed route over the kept wires as routed wires (R4, E4, E5) grew past the machine's memory in its first pass.
The router reads a special net's shapes as fixed, as it does the power grid, and routes only the nets that are not
special.
So before the route every kept signal wire is detached from its net and its shapes are written to a special wire of
that net, and the net is marked special.
The router's write clears the wire of every net in the block, and a detached wire belongs to none, so it survives.
After the route the special wires go, the nets are regular again and each gets its own wire back.

The routed set is the repair's 296 changed nets and every kept net with a wire or via from M1 to V2 within 100 nm of a
cell all of whose signal pins are on changed nets (the added, resized and moved cells), so that no fixed shape sits
against a pin that the router must reach.
The trunk nets (the trunk rule's 11 nets) are always held.

.. code-block:: text

   eco route: 296 nets changed
   eco route: 1044 nets to route (748 beside 148 changed cells, 0 with odd shapes), 88031 held as 1785123 fixed shapes

Trials
------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - E6, first
     - kept nets held with their guides
     - the router reads a special net's guides too and stops at once: ``[ERROR DRT-0218] Guide is not connected to
       design for net _055159_``, a held net
   * - E6, second, 8 threads
     - guides of held nets set aside and put back after the route; trunk nets routed again
     - pin access 9 min 25 s; first pass 19 min 38 s, 4,622 violations, 28.6 GB; then ``Error: checkConnectivity break,
       net clknet_trunk_fab_root`` (3 pins not reached) and a crash in ``dbITerm::setAccessPoint``
   * - R6, first, 12 threads
     - trunk nets held
     - pin access 5 min 35 s; 5,021 violations after the first pass (12 min 36 s), 634, 313, 11, then 3 until the
       last iteration, which left 0; 36 min 18 s and 30.5 GB peak; then the same crash as the router wrote its result
   * - pin access alone, 6 threads each
     - the held database with ``pin_access`` only, as is and with the held nets' pins cleared of their preferred
       access points
     - as is: the crash in ``dbITerm::setAccessPoint``; cleared: done
   * - R6, 12 threads
     - preferred access points of held pins cleared
     - the same route, written without a fault (below)

Reading of the crash, from the two pin-access runs and the stack, not from the code: the router's pin access renews the
access points of the cell masters that the repair added or resized and frees the old entries, while the pins of a
special net keep pointers to those entries, which the write then dereferences.
A held pin with no preferred access point is written back with none, and only the router reads these points.

The first pass's memory grew as in E5 (13.5 GB at a tenth of it), but it levelled off near 28 GB and fell at the end of
each batch of windows, so the growth belongs to a batch in flight, not to the kept wires.
E5's watchdog, set at 31 GB, had stopped it at a fifth of the pass.

R6
--

The stage, from its start to the written database, took 44 minutes at 12 threads, against 109 minutes for R5's route of
every wire.
Its detailed route took 36 minutes 22 seconds with a peak of 30.5 GB (R4's ECO route of every wire, 35.8 GB).

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:06:25, elapsed time = 00:05:38, memory = 4174.30 (MB), peak = 4292.59 (MB)
   [INFO DRT-0199]   Number of violations = 5021.
   [INFO DRT-0199]   Number of violations = 634.
   [INFO DRT-0199]   Number of violations = 313.
   [INFO DRT-0199]   Number of violations = 11.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 28480 um.
   [INFO DRT-0267] cpu time = 06:03:54, elapsed time = 00:36:22, memory = 28314.44 (MB), peak = 30500.44 (MB)
   eco route: 88031 kept wires attached again, 1044 nets routed
   eco route: 9 new wire shapes within the trunk rule's spacing of a trunk wire
   eco: 0 routing violations, design routed: 1
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - ECO route
     - R5 (every wire)
     - R6 (changed and neighbouring nets)
   * - nets routed
     - 89,121 signal nets
     - 1,044
   * - new wire
     - 984,333 um estimated by global routing for the whole block
     - 28,480 um
   * - violations after the first pass, at the end
     - 33,533, 0 after the ninth
     - 5,021, 0 after the last
   * - stage time, peak memory
     - 109 min; 35.8 GB in R4's
     - 44 min, 30.5 GB

The wires of the two databases were compared net by net afterwards, every wire and via of a net as a sorted list
(a one-off script in the trial's work folder, not committed): of the 88,779 nets with a wire before the route,
88,083 have exactly the same shapes after it and 696 differ, against 748 kept nets routed again beside changed cells;
298 nets gained a wire, the 296 changed ones and two nets (``_013123_``, ``_013927_``) that had no wire in the
repaired database and are not on the repair's list, which the router took as well because they were not held.
Why those two had lost their wires was not traced, and the script counts neither of them among the nets routed nor in
the trunk spacing count below.

Most of the time is the first two passes, each of which visits every window of the die whether or not it holds a net
to route (12 and 11 minutes).
The windows of the later passes hold violations only, and those took under 3 minutes in all.

Sign-off and the reordered wires
--------------------------------

``make -k signoff-run`` with ``--record -j 8`` in the clone at 2e7c6a8 (views of R6 committed) failed LVS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 885 s
           fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 16.623 um,
           on M2 at 46.734 25.497 um, on M2 at 46.734 33.435 um, on M2 at 180.696 46.395 um, on M2 at 80.934 51.723 um
           and 11 more

The five named places lie on held nets whose wires have exactly the same shapes as before the route (``_011942_``,
``_004081_``, ``net16792``, ``_013339_``, ``net17090``), each at the end of an M2 segment.
Their wires were not written as the router writes them: all 88,779 wires of the repair's database, and so the 88,031
held ones of R6's final database, carry the flag of an extractor's reordering, against none in the routed database
(``5_3_fillcell.odb``) and none in R5's final one, whose wires the ECO had routed afresh.
The ECO repair had extracted parasitics in its own session and written its database after that.
In DEF a reordered wire ends, for example, in ``VIA23 ( 9120 * ) ( 9117 * 0 )``: a last step of 3 nm with no
extension after a point with the default one.
In the database that wire's M2 shape starts at 9.111 um, and the place missing from the GDS (9.114 um) lies between that
and the last point (9.117 um), so the GDS drawn from the DEF ends the wire at the point with no extension, where
OpenROAD gives the step before it its own default extension.
That is a reading of the DEF, the database's shapes and the failing places, not of either tool's code.
R6's DEF holds 430 such pairs of points and R5's none.

Fix (e216caa): the extraction runs in a session of its own (``flow/eco_extract.tcl``) that writes only the SPEF, and the
repair reads it, so the repair's database keeps the router's wires.
The route session now stops when a kept wire carries the reordering flag; on R6's repaired database it stops as it
should:

.. code-block:: text

   [ERROR FLW-0952] eco route: 88779 kept wires were reordered by an extraction after the route

The rest of that run, stopped after 62 minutes to free memory for R7, read as follows.
Setup and hold (worst +22.2 ps at SS and +7.5 ps at FF over both modes, estimates, from the run's own reports),
electrical, corners, parasitics, power, static drop, gate-level simulation (24 of 24), mutants, equivalence and the RTL
checks passed.
Sign-off's routing check failed on the same wires: 34,535 ``Min Area/M2`` and 10,063 corner-spacing markers, and a few
spacing and end-of-line markers on two held nets (``net15915``, ``net668``) and one routed net
(``u_engine.port_data[487]``).
DRC on sign-off's own windows failed as well, with 25,960 ``V1.M2.EN.2`` markers (enclosure of V1 by M2), 2,655 of
``M3.S.6`` and 348 of ``M2.S.6`` (corner-to-corner spacing) and a few others, and a separate ``--only drc --seed 7``
run on other windows found 31,205 markers in six rules, 28,068 of them ``V1.M2.EN.2``, spread over the whole die.
That fits wire ends drawn without their extension.
The one marker of ``M4.S.2`` lies at the routed net ``u_engine.port_data[487]`` in both draws.

R7
--

R7 is R5's build with e216caa: ``make final`` in a clone redid the extraction (2.5 minutes), the repair (12 minutes,
the same as R5's: 147 cells added, 1 resized, 296 nets to route, setup -36.2 ps before and +23.1 ps after at SS on the
extraction and placement estimates) and the route, beside the end of R6's sign-off run and a DRC run.

.. code-block:: text

   eco route: 1044 nets to route (748 beside 148 changed cells, 0 with odd shapes), 88031 held as 1747854 fixed shapes
   [INFO DRT-0199]   Number of violations = 5004.
   [INFO DRT-0199]   Number of violations = 630.
   [INFO DRT-0199]   Number of violations = 320.
   ...
   [INFO DRT-0267] cpu time = 05:46:57, elapsed time = 00:37:39, memory = 26395.20 (MB), peak = 29882.11 (MB)
   eco route: 88031 kept wires attached again, 1044 nets routed
   eco route: 9 new wire shapes within the trunk rule's spacing of a trunk wire
   eco: 0 routing violations, design routed: 1

``signoff run signoff/ccp.toml --only routing,lvs,drc -j 6`` on R7's final database, beside the hand-off views and
the own checks:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 289 s
   FAIL  routing      5 of 16 items passed, 1768 s
           fail rules/Corner_Spacing/M2: 81 in .../routing/violations.txt: _008454_ and net12621 at 45.626 87.075 um, ...
           fail rules/Corner_Spacing/M4: 10 ...
           fail rules/Lef58EolKeepOut/M4: 42 in ...: _030572_ and net13564 at 159.335 55.968 um, ...

So the reordering was the cause of R6's LVS failure and of its thousands of routing markers, and R7 passes LVS.
All 175 of R7's routing markers lie between a net that the route held and one that it routed (91 corner spacing, 63
end-of-line keep-out, 16 end-of-line spacing, 4 metal spacing), counted against the held and routed sets of R6, which
R7 shares.
The router had reported none of them, so it does not enforce these rules against the fixed shapes of a special net, as
it need not against the power grid.
DRC of that run had not ended when the session's time ran out, and the own checks on R7 (gate share, SLVT share,
four-state, scan shift, enable slack and the floorplan check) passed, with the trunk report as in R6.

Outcome
-------

The held-wire route is taken back out of the flow (b0de2a1), and the flow and views are R5's again, because the
database that it makes fails sign-off's routing check, where R5's passes.
Its findings stand: the first pass's memory levels off near 30 GB for this block at 8 or 12 threads, the repair's
extraction must not leave reordered wires in a database whose wires are kept, and special-net shapes are not a safe
stand-in for kept wires.
Not tried: the kept wires held as routed wires of type FIXED on their own nets, which the router reads with every rule
as regular shapes and leaves unwritten.

Trunk rule
----------

The held trunk wires are fixed shapes to the router, which keeps the LEF spacing from them and not the rule's double
spacing (sign-off's routing check also holds nets with a rule to the LEF, and says so).
The route session counts the new wire rectangles closer to a trunk rectangle on the same layer than twice the layer's
minimum spacing: 9 of the new shapes are, against none by construction in R5, where the router laid every wire with the
rule.
Their effect on the trunk is in R6's trunk report below.

E7: the ECO route of the changed nets over the kept wires in the router's order
===============================================================================

Trial E7 routes R5's 296 changed nets over every other wire as the router wrote it, as R4's first ECO and trials E4
and E5 did, but on a repaired database whose wires no extraction has reordered.
Its input is run R7's ``5_4_eco_repaired.odb`` (the ECO of e216caa on R5's routed database, with the extraction in a
session of its own), with R5's ``5_1_grt.sdc`` and the 296 nets of ``5_4_eco_nets.txt``.
The script was ``flow/eco_route.tcl`` of 0ea3534 with the removal of every wire replaced by a count of the kept wires,
their guides and any reordered wire, and the same route and retry loop.
It ran through the flow's ``run`` target at 12 threads in a work folder of its own, with a watchdog at 42 GB or under
3 GB available, and nothing else on the machine but one tree trial at 4 threads.

The tool's own lines
--------------------

.. code-block:: text

   e7: 88779 kept wires, 0 reordered, 88779 with guides
   [INFO DRT-0199]   Number of violations = 552.
   [INFO DRT-0267] cpu time = 03:19:44, elapsed time = 00:18:42, memory = 31474.89 (MB), peak = 34752.04 (MB)
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0267] cpu time = 03:33:34, elapsed time = 00:20:03, memory = 31842.88 (MB), peak = 35380.80 (MB)
   [ERROR DRT-1231] Pin u_engine.u_tracker.g_buffer\[4\].line_q\[11\]$_DFFE_PP_/SI does not have access point
   eco: route 1 stopped, rerouting 1 nets: _007419_
   ...
   [INFO DRT-0199]   Number of violations = 614.
   [INFO DRT-0199]   Number of violations = 125.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 62.
   (62 from the 5th to the 57th iteration, each of them in no time)

The route was stopped by hand before its third attempt, 105 minutes in, since that attempt would have routed the trunk
nets again and taken another 45 minutes.

Reading
-------

Memory levelled off at 31 to 34 GB in the first pass and peaked at 35.4 GB, as the full route does (34.9 GB in R5).
The growth that stopped E5 at 29.9 GB with a fifth of its first pass done is the same rise, so E5's reading that the
pass would need well over 100 GB was wrong, and the route of the changed nets over kept wires fits the machine.
It saves less time than that count of nets suggests, because the first two passes still walk the whole die (pin access
7 minutes, then about 19 and 20 minutes) before the router turns to the windows with violations.

The first attempt stopped in its third pass on the scan input of a register whose net ``_007419_`` the repair never
touched, as ``signoff help closing`` describes for ECOs on ASAP7.
The second attempt, with that net routed again, ended with 62 violations that the router no longer worked on.
Sorted by the nets named in its last report (14 changed, 35 kept):

.. list-table::
   :header-rows: 1

   * - Class
     - Markers
     - Nets
   * - spacing between two kept nets, or a kept net and a cell
     - 30
     - the trunk nets (``clk_core``, ``clk_fab``, ``clknet_trunk_*``) against VDD, VSS and their neighbours
   * - shorts on M2 between a changed and a kept net
     - 11
     - kept wires beside cells on changed nets, for example ``u_engine.u_line_cache.way_rdata[427]`` and ``net21532``
   * - end-of-line, keep-out and spacing between a changed and a kept net
     - 16
     - the same places
   * - cut spacing on one changed net
     - 5
     -

The trunk's kept wires read as violations once they are fixed, although the full route left none and sign-off's
routing check passes them in R5.
Kept shapes beside the pins of cells on changed nets block the router, which does not move a kept wire after its
second pass.

Fix
---

Commit 0135164 routes the trunk nets again from their guides, and every kept net with a shape on M1 to V2 within
100 nm of any cell on a changed net, not only of the cells that the repair added.
On E7's input that selects 4,491 nets (11 trunk nets), and 25 of the 33 kept signal nets named in E7's last report; the
other eight lie against trunk nets that are routed again.
The net of the stop, ``_007419_``, lies beside no cell on a changed net even with a halo of 1.5 um, so a stop of that
kind can come again, and the retry loop then costs another route.
The change is judged by run R8 (``r8_eco_route.rst``).

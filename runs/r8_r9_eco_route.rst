R8 and R9: ECO route of the changed nets over the kept wires, and the whole-die check after it
===============================================================================================

R8: the ECO route of 0135164 on R5's build
------------------------------------------

R8 ran ``make final`` in a clean clone of 0135164 whose build folder held R5's stages up to the detailed route (the
repaired database's MD5 equal to R7's), at 8 threads and 12 for detailed routing, then ``make -k -j 5 signoff
picture-final``.
Its build and logs were lost with the machine before this record was written; the figures below are those read
from its logs while it ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO extraction, repair
     - 1 min 22 s and 10 min 43 s; before: setup -36.2 ps (TNS -66.3 ps) at the slow corner, hold +2.1 ps at the fast
       one; 147 cells added, 1 resized, 296 nets to route again; after: setup +23.1 ps, hold +27.3 ps (slow) and
       +10.0 ps (fast)
   * - ECO route
     - 72 minutes (R5: 109): 4,491 nets routed again, the 296 changed nets, the 11 trunk nets and 4,184 kept nets
       beside 851 cells on changed nets; violations 20,019, 1,091, 518, 21, 3, 3, 0; peak 35.0 GB at 12 threads;
       ``eco: 0 routing violations, design routed: 1`` at the first attempt
   * - kept wires
     - of 84,584 kept nets, 234 had their wires changed by the router (a dump of every kept net's shapes before and
       after)
   * - ``make -k -j 5 signoff``
     - stopped in the final stage, where ORFS's report ran before its fill inside one sub-make under ``-j``; ``make
       final`` alone, then ``make -k -j 5 signoff picture-final``
   * - sign-off
     - every check passed except ``rebuilt`` (1 of 7: the committed views were R5's) and ``routing`` (5 of 7): two
       markers, Lef58EolKeepOut and Metal_Spacing on M4, between VDD and net12914 at (71.284, 99.111) um

R8 is therefore SIGNOFF FAIL on the routing rules at one spot, with a router report that ended at 0 violations.

Cause, read on the flow's gcd
-----------------------------

The router's count covers what its last passes worked on.
``drt::check_drc`` over the whole die of the flow's own asap7 gcd after its stock detailed route, whose log ends
``Number of violations = 0``, finds 5 markers (corner spacing on M2 between ``_126_`` and ``_128_``, metal spacing and
end-of-line keep-out on M3 on ``net124``), the same kinds as R8's two.

Fix (fb3a997)
-------------

``flow/eco_route.tcl`` now runs ``drt::check_drc`` over the whole die whenever a route ends with a clean report of
the router's own, and the signal nets of each marker lose their wires and are routed again in the next attempt (at
most three), as nets in the router's report already were; a marker left at the end stops the stage (FLW-951), and a
missing report stops it too (FLW-953).
``make eco-route-case`` (``scripts/eco_route_case.sh``, in CI) builds gcd, writes the case
``tests/cases/eco_route/stub_beside_kept_wire.tcl`` (one net unrouted as if changed, a stub 30 nm beside a kept M3
wire) and runs the script on it:

.. code-block:: text

   before the route: 7 markers
   eco route: 1 nets changed
   eco route: 17 nets to route (2 trunk nets, 14 beside 2 cells on changed nets)
   eco: route 1 clean in the router's report, 5 markers over the whole die
   eco: route 1 left violations, rerouting 3 nets: _126_ _128_ net124
   eco: route 2 clean in the router's report, 0 markers over the whole die
   eco: 0 routing violations, design routed: 1
   after the route: 0 markers
   PASS: no marker after the ECO route

The stub's own two markers were mended by the router in the first attempt; the five it left were the stock route's.
With the whole-die check replaced by an empty report (the case's ``bad`` mode) the stage ends "clean" and the case
fails with 5 markers, as it must.
This is the flow's repair step, not a sign-off check: only ``signoff run`` judges the routing rules.

R9: a clean checkout on a new machine
-------------------------------------

R9 is a clean clone of d39264f with an empty build folder on a new machine of the same kind (15 cores, 48 GB), at 8
threads and 12 for detailed routing: ``make route`` from 14:17:50, then ``make final`` in the same clone at fb3a997
from 16:40, which reused every stage up to the detailed route (their keys are unchanged) and ran the ECO with the
whole-die check.

.. list-table::
   :header-rows: 1

   * - Stage
     - R9 minutes (R5)
     - Notes
   * - synthesis, floorplan, placement
     - 2, 1, 7 (4, 2, 14)
     -
   * - tree
     - 11 (21)
     -
   * - global routing
     - 13 (34)
     -
   * - detailed routing
     - 42 (108)
     - violations 33,166, 4,449, 3,159, 84, 7, 6, 6, 0: R5's sequence; peak 35.8 GB at 12 threads
   * - ECO extraction and repair
     - 6 (10)
     - the same figures as R5 and R8 (setup -36.2 to +23.1 ps slow, hold +2.1 to +10.0 ps fast, 147 cells, 296 nets)
   * - ECO route
     - about 30 to the first attempt's end (R8: 72 for all of it)
     - violations 20,019, 1,091, 518, 21, 3, 3, 0: R8's sequence; then ``eco: route 1 clean in the router's report,
       1184 markers over the whole die``, and 496 nets (net12914, R8's marker net, among them, and 22 clock tree
       nets) lost their wires for a second attempt, which was running when this record was written and ends with the
       session

From the clean checkout to the routed database took 75 minutes, against R5's 3 hours 3 minutes, with the same
results at the same thread counts, so this machine runs the flow about 2.4 times as fast as R5's.
At that pace one ``make signoff`` from an empty build folder (flow, then the sign-off run of about 111 minutes on
R5's machine) fits a session; it has not been run.


The whole-die check found 1,184 markers where R8's sign-off routing check found 2 on the same route; which of them
sign-off counts was not read, and whether the second and third attempts end with none is not known.

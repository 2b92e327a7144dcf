E5: a route of the changed nets only, on R5's repaired database
===============================================================

Trial E5 repeats the first trial of run E4 (``e4_eco_route_trials.rst``) on run R5's ECO input, with its memory logged
every 15 seconds and a watchdog of its own in place of the kernel's.
It ran through the flow's ``run`` target at 8 threads, in a work folder of its own, on copies of R5's
``5_4_eco_repaired.odb``, ``5_1_grt.sdc`` and ``5_4_eco_nets.txt``, while the release run of sign-off was in its
exceptions audit (two single-thread timing sessions, about 12 GB in all).
Its script was not committed: it is ``flow/eco_route.tcl`` of a572ffc with the removal of every wire replaced by this,
ahead of the unchanged route and retry loop:

.. code-block:: tcl

   foreach net [$block getNets] {
     if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
     if {[dict exists $changed_set [$net getName]]} {
       if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
     } elseif {[$net getWire] ne "NULL"} {
       $net clearGuides
     }
   }

A watchdog stopped the route at 31 GB of its own, under 5 GB available on the machine, or after 100 minutes, so that the
sign-off run beside it could not run out of memory.

The tool's own lines
--------------------

.. code-block:: text

   eco route: 296 nets changed
   e5: guides cleared on 88779 kept nets
   [INFO DRT-0157] Number of guides:     3108
   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:02:48, elapsed time = 00:07:55, memory = 1581.34 (MB), peak = 1640.62 (MB)
   [INFO DRT-0184] Done with 1393 vertical wires in 10 frboxes and 1031 horizontal wires in 7 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:50, memory = 17094.55 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:37, memory = 29913.34 (MB).
   e5 watchdog: stopped at 15 min, 30 GB, 4 GB available

Reading
-------

The router took the kept wires without a violation, as in E4, and had little to route: 3,108 guides and about 2,400
wires in track assignment, against the full route's 90,000 nets.
Yet its memory grew by 12.8 GB for each tenth of the first pass: 2.2 GB at the start of the pass, 17.1 GB at 10% and
29.9 GB at 20%.
E4, at 4 threads, read 16.6 GB at 10%, so the growth follows the pass's progress over the die and not the thread count.
At that rate the first pass alone would need well over 100 GB, against the machine's 47 GB and the full route's peak of
35.8 GB at 12 threads.
Pin access also covered the whole die (7 minutes 55 seconds at 8 threads) for 296 nets.
The cause inside the router was not traced: the figures fit a pass that keeps, window by window, the objects that it
builds from the kept wires, but that is a reading of the log, not of the code.

Result
------

A route of the changed nets alone over the kept wires does not fit this machine in the router as installed, at any
thread count: R4's first ECO (guides of the untouched nets kept) ended in 3.5 million violations and a crash, E4 was
killed at 30 GB beside other runs, and E5 reached 29.9 GB at a fifth of its first pass alone with a sign-off audit.
The ECO keeps its full route from the guides (109 minutes in R5 at 12 threads, 35.8 GB peak in R4), and
``flow/eco_route.tcl`` is unchanged, since a change there would redo the ECO stage of the released database.
Not tried: a scratch route of the changed nets with every kept net made a special net (its wires as fixed shapes), and
its wiring spliced back into the database, which bounds the router's work by the changed nets alone.

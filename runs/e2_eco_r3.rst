E2: the ECO's repair on R3's routed database
=============================================

E2 ran ``flow/eco.tcl`` with ``CCP_ECO_REPAIR_ONLY=1`` on run R3's routed database (5_3_fillcell.odb), through the
flow's ``run`` target at 4 threads, so that the repair could be judged without a detailed route.
Its slack is read on OpenRCX extraction for the nets that it left alone and on placement estimates for the nets that
it changed, with the flow's SDC (``scan_mode`` and ``scan_en`` free).

Two stops
---------

The first attempt stopped in ``repair_design``:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_ctrl.u_gate_lc/u_icg/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net16877

The script held every driver of a clock net, the clock gates among them, and the repair would have buffered the
``scan_en`` net ahead of a gate's SE pin.
It now holds the clock buffers only (6b4a9f2, ``flow/eco.tcl``, section "clock network stays as built").

Run E1 on R2's database had stopped with GRT-0703 on the first move of setup repair, whose sequence starts with buffer
removal.
With ``-skip_buffer_removal`` the incremental global router took every change of this run without an error, which
supports that cause; R2's database was not run again.

Result
------

.. code-block:: text

   eco before slow: setup worst -4.4 tns -4.4, hold worst 36.6 tns 0.0, max_slew 151, max_capacitance 0
   eco before fast: setup worst 244.4 tns 0.0, hold worst 7.0 tns 0.0, max_slew 105, max_capacitance 0
   eco: 82 cells added, 2 resized, 0 moved, 0 removed, 164 nets to reroute
   eco repaired slow: setup worst 1.6 tns 0.0, hold worst 44.2 tns 0.0, max_slew 5, max_capacitance 0
   eco repaired fast: setup worst 244.4 tns 0.0, hold worst 15.0 tns 0.0, max_slew 1, max_capacitance 0

``repair_design`` added 28 buffers on 29 nets over the slew limit and resized one cell, setup repair swapped one cell's
threshold voltage, and hold repair added 54 buffers at a 15 ps margin.
The flow SDC does not hold the shift mode's port references, so the output-hold misses of sign-off's ``shift`` mode in
R3 are not seen here; they need the shift constraints changed (``signoff/pending``).

Detailed route
--------------

A full run of the script on the same database at 8 threads repaired the same 82 cells and then ran out of memory in
the first pass of its detailed route, which works over the whole die even with only 164 nets unrouted:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:01:20, memory = 22152.46 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:03:19, memory = 35767.23 (MB).
   Out of memory: Killed process 9076 (openroad.bin) total-vm:44411800kB, anon-rss:43292240kB

The flow's own detailed route of the whole design peaked at 36.7 GB at 12 threads in R3; the ECO's session holds
the extraction of two corners and the timer's data as well.
Next: write the repaired database and route it in a session of its own with no parasitics loaded, or route only the
changed nets with every other net held as special wiring, and read sign-off on the result.
Not done: the detailed route of the changed nets and a sign-off run on a patched database.

E3: repair and route in sessions of their own
---------------------------------------------

E3 ran the ECO as it now stands in ``make``: ``flow/eco.tcl`` repairs, routes the changed nets globally and writes
``5_4_eco_repaired.odb``, and ``flow/eco_route.tcl`` routes them in detail from that database in a new session.
It started from R3's routed database (5_3_fillcell.odb) in a folder of its own, beside a full sign-off run on R3 and
run R4's early stages.

.. code-block:: text

   eco before slow: setup worst -4.4 tns -4.4, hold worst 36.6 tns 0.0, max_slew 151, max_capacitance 0
   eco: 77 cells added, 2 resized, 0 moved, 0 removed, 155 nets to reroute
   eco repaired slow: setup worst 1.6 tns 0.0, hold worst 42.0 tns 0.0, max_slew 5, max_capacitance 0
   eco repaired fast: setup worst 244.4 tns 0.0, hold worst 12.3 tns 0.0, max_slew 1, max_capacitance 0

The repair session took 10 minutes.
The route session was stopped twice while it shared the machine: at 8 threads the kernel ended it at 29.5 GB, 10% into
its first pass, and at 4 threads a memory guard ended it at 29 GB, also at 10%.
Its memory follows the design, not the thread count, so the ECO route is about as large as the flow's own detailed route
(36.7 GB in R3) and runs only with the machine to itself, as it does in ``make``.
The route of E3 did not finish, so its result was not read by sign-off.

E4: two trials on R4's routed database, a route of the changed nets only and setup repair with buffer removal
==============================================================================================================

Both trials ran through the flow's ``run`` target at 4 threads, in a work folder of their own, on copies of run R4's
databases, while run R5's placement and tree step and a sign-off run of R4 shared the machine.
Their scripts were not committed: each is the committed ECO script with the one change named below.

Route of the changed nets only
------------------------------

Input: R4's ``5_4_eco_repaired.odb``, the ECO repair's result, in which the 1,032 nets that the repair changed have new
guides and no wires and every other net keeps its detailed route.
R4's first ECO route had left the guides of the untouched nets in place and ended with 3.5 million violations after the
first pass and a crash.
This trial removed those guides (``dbNet clearGuides`` on every signal net that has a wire and is not in
``5_4_eco_nets.txt``), so that only the changed nets had anything to route, and then ran ``detailed_route`` with the
flow's arguments:

.. code-block:: text

   incr: 90290 nets with guides, 89258 with wires; changed 1032 (guided 1032, wired 0); guides cleared on 89258; untouched without wire 0:
   [INFO DRT-0267] cpu time = 00:45:07, elapsed time = 00:11:31, memory = 1955.84 (MB), peak = 2018.12 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:31, memory = 16630.24 (MB).
   Out of memory: Killed process 18509 (openroad.bin) total-vm:30425328kB, anon-rss:29919976kB

The router accepted the kept wires (no violation at 10% of the first pass, where R4's first attempt had millions), but
its first pass still walks every routing window of the die: pin access took 11.5 minutes, the first tenth of the pass
3.5 minutes, and memory grew to 30 GB at 4 threads before the kernel ended the process (the sign-off run held about
14 GB).
The full route from the guides took 64 minutes at 12 threads in R4 with a peak of 35.8 GB, so this form would save
little time and no memory.
Not done: a run alone on the machine to its end; a route bounded to the windows that hold changed nets (the router
has no such option).

Setup repair with buffer removal
--------------------------------

Input: R4's ``5_3_fillcell.odb``.
The committed ``flow/eco.tcl`` up to setup repair, without ``repair_design`` and without ``-skip_buffer_removal``:

.. code-block:: text

   eco before slow: setup worst -38.6 tns -1968.3, hold worst 25.0 tns 0.0, max_slew 23, max_capacitance 0
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [INFO RSZ-0094] Found 395 endpoints with setup violations.
   ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16670/Y' and net 'net16630' at grid (37905, 31065): found route to 1 pins, expected 58

The repair stopped after 397 moves, with 0 buffers removed and 6 cells resized in its table, on the output net of a
placement buffer whose stored global route reached 1 of its 58 pins.
Run E1 had stopped the same way (GRT-0703) on R2's database, and R4's ECO, with ``-skip_buffer_removal``, changed
1,032 nets without a stop.
Reading, not proven by a trace of the moves: in an incremental global route on a routed database the router starts from the routes stored with each net;
a buffer removal, even one tried and taken back, joins two nets, and the joined net's stored route does not reach the
pins that it gained.
The ECO keeps ``-skip_buffer_removal``; ``flow/eco.tcl`` names this trial as the evidence.

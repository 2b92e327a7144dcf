Fabric coherence port: plan
===========================

The fabric coherence port (level and top module ``ccp``) joins one half of the on-die FPGA fabric to the CPU mesh.
It holds a 32 KiB line cache and a snoop filter for the fabric, answers the home's snoops for every line that the cache or
the fabric holds, and moves lines between ``core_clk`` (850 MHz) and ``fab_clk`` (at most 400 MHz) through a bisynchronous
bridge.
It is hardened once, flat, in ASAP7 with the 7.5-track cells, and is signed off by ``signoff run signoff/ccp.toml``.
What is seen at the ports is specified in ``doc/interface.rst``.
Each measured figure names its run.
The figures of the built design come from run R22 (``runs/r22_clock_trim.rst``), the layout of the mended RTL whose
figures are in the README's targets; figures that name R12 (``runs/r12_fourth_tree.rst``, the final database of release
1.1, on the RTL before the port repairs) or another run are that run's.

Targets
-------

The targets are the specification's and stand, locked, in ``signoff/ccp.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV on cells and nets, 10% on the SRAMs (typical view only)
   * - ``core_clk``
     - 1.176 ns, uncertainty 35 ps setup and 8 ps hold
   * - ``fab_clk``
     - 2.5 ns, uncertainty 75 ps setup and 8 ps hold
   * - ``scan_clk``
     - 10 ns, shift mode only
   * - port budgets
     - mesh 470 ps in and out, fabric 1,250 ps, scan 4 ns, from the mean clock arrival at the port registers
   * - clock trees
     - insertion at most 350 ps on each clock, skew at most 80 ps in each domain with SRAM clock pins
   * - regional gates
     - five on ``core_clk``, one on ``fab_clk``, at least 90% of flops behind them, enables timed with no exception
   * - threshold mix
     - SLVT at most 32% of cells
   * - static IR drop
     - at most 3% on each rail
   * - throughput
     - one lookup per ``core_clk`` cycle (``bench_lookups_per_100_cycles`` at least 100)
   * - snoop response
     - at most 7 ``core_clk`` cycles, port register to port register


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - line cache data, way w in macros 4w to 4w+3
     - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - 11,236
   * - snoop filter tags, one per way
     - fakeram7_256x34
     - 4
     - 8.93 x 42.0
     - 1,500
   * - line cache tags, one per way
     - fakeram7_256x34
     - 2
     - 8.93 x 42.0
     - 750
   * - bridge FIFOs, four per direction
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - 1,873
   * - total
     -
     - 22
     -
     - 15,359

Both arrays have 256 sets indexed by address bits 13 to 6, so one lookup address serves the filter and the cache.
A tag word holds address bits 43 to 14 (30 bits) in bits 29 to 0 and four state bits.
For the filter, bit 30 is valid, bit 31 cached and bit 32 fabric-copy, and bit 33 is 0.
For the cache, bits 31 and 30 name the filter way that holds the line's entry and bits 33 and 32 hold MESI.
Replacement state (1 bit per cache set, 2 bits per filter set) is kept in flops, because writing a tag for every hit would
cost a lookup slot.

The fakeram macros have only a typical view, so their timing is derated by 10% and every figure that rests on them is an
estimate.
Their clock-to-output is 218 ps and their setup 50 ps, which leaves about 840 ps of logic after a tag read inside one
``core_clk`` period once derate and uncertainty are taken.
The kit's fakeregfile_64x64 LEF and Liberty have separate write and read clocks, but its shipped Verilog has one, so the
project models that macro from its LEF pins (``macros/fakeregfile_64x64.v``).

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - flit captured in the input port register
   * - C1
     - queue head and arbitration, tag macro addresses driven, tracker address compare; tags read at its end
   * - C2
     - way compare in filter and cache, victim and free-entry choice, tracker match registered
   * - C3
     - decision: next MESI state, response, allocation, race rule; data macros read
   * - C4
     - tag write in this cycle's issue slot; dataless response handed to the ``txrsp`` output register; beat 0 of a data
       response straight from the data macros (or a write-back entry's buffer); invalidation offered to the bridge
   * - C5
     - beat 1 of a data response, or read data pushed toward the bridge

A snoop flit sampled at edge 0 reaches the queue head in C1 (edge 1 to 2), so a dataless response is loaded into its output
register at edge 5 and the last beat of a data response at edge 6, one edge inside the limit of seven.
The tag macros have one port, so a lookup that writes tags takes the issue slot of its C4, and the arbiter leaves that slot
free.
Snoops are issued ahead of tracker lookups and fabric requests, and lookups other than snoops are issued at most every other
cycle, so a snoop waits for at most one tag-write slot.

The stalls are the set interlock, locked ways, tracker ownership and the race rule, as listed in the collision table of the
specification.
There is no bypass of tag state, so every lookup reads the tags that all older lookups wrote, victims included.
Only a lookup writes tags, in its write slot, and a transaction that ends writes none, so a filter entry whose cache-present
and fabric-copy bits are both clear counts as free.
A store that looks up again with ReadUnique writes its pending tag into its held cache way and sets cache-present in its
filter entry, as a miss does.
A lookup that may make a word toward the fabric is issued only when the queue toward the bridge has room for it and for the
words of the lookups already in flight.
A request that finds its set full waits for a tracker entry of that set to end, and an entry that ends in the cycle of that
decision still wakes it.
These rules come from the pipeline model (``doc/models.rst``).

Tracker
~~~~~~~

Each entry holds the line address, its set and ways in both arrays, the opcode and source, a state machine and a 64-byte
buffer with a byte mask.
``txnid`` on ``txreq`` is the entry's index.
A fill arrives as two ``rxdat`` beats into the entry's buffer, is written to the four data macros of its way in one cycle and
forwarded to the fabric.
An SC fill of a store whose data has already arrived is installed S in the tags alone, because the buffer then holds the
store's bytes over the fill, and the line is written whole by the commit that follows CleanUnique.
The data macros have no write mask, so a partial store reads the old line into its buffer before merging.
Tracker depth is the parameter ``TRACKER_DEPTH``, set from the first synthesis within 8 to 24, and is 8.
The workload run of R22's sign-off measures 66 fills per 1,000 cycles at that depth, with a fill round trip of about
111 cycles.

Credits and queues
~~~~~~~~~~~~~~~~~~

The snoop credit loop is six cycles: the port's ``lcrdv`` register, the mesh's flit register, the input register, the queue,
the dequeue at arbitration and the credit register.
Eight snoop credits therefore let a snoop arrive in every cycle with two to spare.
The ``rxrsp`` and ``rxdat`` queues hold four flits each, since a response or a data beat is drained into its tracker entry in
the cycle after it reaches the queue head.

Crossing bridge
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Storage
     - Carries
   * - response stream
     - core to fab
     - 4 x 64x64 macros, 256 bits by 64, with a flop sideband (kind, id, last)
     - read data, write completions, invalidations (address in the data word), status
   * - write data
     - fab to core
     - 4 x 64x64 macros, 256 bits by 64
     - store beats; a WritePartial's 64 strobe bits ride in one extra word ahead of its beats
   * - requests
     - fab to core
     - flop FIFO, 16 deep
     - request headers

Each FIFO keeps binary and Gray pointers in its own domain, and each Gray pointer crosses through a two-flop synchronizer,
as in the bisynchronous FIFO of "Achieving QoS in NoC-based MPSoCs through Dynamic Frequency Scaling" (Section III).
Full and empty come from the synchronized pointers only.
A pointer takes about three cycles of the far clock to cross, so a round trip costs about 3 fabric and 3 core cycles
(11 ns), which four words would cover at the fabric's rate.
The 64-word depth comes from the macro and absorbs 32 lines of burst from the core side, which writes up to 2.1 times
faster than the fabric side reads.

The core side of the bridge runs behind the ``bridge`` gate, whose enable is ANDed with a pattern that passes num out of every
den cycles, as in the clock generation module of the same reference (Section III.A).
A registered flag that is set while an invalidating snoop with a fabric copy is in C2 overrides the pattern, and stays set
until the older words and the invalidation are in the FIFO.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
   * - ``core_clk``
     - south edge, west of the keep-out
     - 1.176 ns
     - main clock
   * - ``fab_clk``
     - east edge, mid height
     - 2.5 ns
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - south edge
     - 10 ns
     - shift mode only

In ``func``, ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, a clock mux at each domain root selects ``scan_clk``, and every regional gate is held open by its test
enable.
Crossings between ``core_clk`` and ``fab_clk`` are bounded with ``set_max_delay -ignore_clock_latency`` of 1.0 ns and
``set_false_path -hold``.
No clock group or blanket false path is used.

Each reset is asserted asynchronously into a two-flop synchronizer of its own domain and released through it.
Every other flop has a synchronous reset, because the ASAP7 scan flops have no asynchronous reset, and the regional gates
are held open while their domain is in reset so that the reset reaches every flop.
The bridge has one reset per side.
In the domain that keeps running, the other domain's reset pin is synchronized on assertion as well as release before any
flop sees it, and both sides stop before either clears its pointers.

Clock trunk and regional gates
------------------------------

``core_clk`` enters on the south edge just west of the keep-out.
Its root mux, an AO22 because ASAP7 has no mux cell, stands at the pin and drives, with no buffer between, one head
buffer for each of the five arms (mesh, engine, sf, lc, bridge) at the keep-out's north-west corner.
Each arm runs from its head to its gate, horizontally first, and its repeaters are spaced evenly so that no segment
is longer than 120 um (``CCP_TRUNK_SEGMENT``), so an arm of up to 240 um takes one repeater.
The bridge arm is the longest, at 211 to 222 um in runs R14 to R16, and a second repeater on it costs about 20 ps at its
registers.
``fab_clk`` enters on the east edge at mid height, and its mux and root buffer drive one arm to the ``fab`` gate.
The muxes, the gates (ICGx2) and the trunk and tree buffers (BUFx24) are SLVT.

Each regional gate is placed at the middle of the bounding box of its tops, with its enable register beside it.
A gate sees the clock a third to a half of the insertion delay before its flops.
Its enable is a register on the region's free-running branch and drives only a short wire into the gate, so the early
gate clock costs it no more than that wire's slack.
In run R22 the worst enable slack is 569.4 ps for setup (bridge, ``func``, SS) and 131.3 ps for hold (fab, FF), and
95.9% of flops (13,777 of 14,359) sit behind the gates.

A few registers run free so that nothing that arrives is lost while a region sleeps: the input registers of both ports,
the ``lcrdv`` capture and transmit credit counters, the link activation state, the gate enable registers, and the
pointer and reset synchronizers.
Each hangs on a tap beside the nearest gate of its domain, fed from that gate's trunk end and balanced with the gated
branches, so that ports and the first gated stage see one clock arrival.
Only the small trees below these taps are left to the tree builder.
The mesh enable samples the ``rx*_flitv`` and ``*_lcrdv`` inputs, which the mesh drives from registers, so a flit captured at
one edge enters the gated queue at the next.

The trunk nets, from the root muxes to the trunk ends, carry a double-spacing rule at minimum width from global routing
on, and the nets below the gates and taps keep the default rule.

Clock nets are routed on M6 and M7 (``CCP_CLOCK_LAYERS``), whose resistance is about 12 ohm/um against 19 to 20 on M4
and M5, and the tree step estimates clock wires as M6.
The global router takes that layer range as a preference only and leaves runs of clock nets on M2 to M5, where a long
spoke took 68 ps of wire against 25 ps for one of about the same span on M6 and M7 (run R10).
At the end of the global route step ``flow/clock_guides.tcl`` therefore moves every guide run of at least 3 um
(``CCP_CLOCK_GUIDE_MIN_UM``) on M2 to M5 of a clock net above the leaves to M6 if horizontal or M7 if vertical, widened
by 1.2 um on each side (``CCP_CLOCK_GUIDE_SLACK_UM``), with a stack of guides from M2 to M7 at each end of the run.
Leaf nets keep the global router's guides.

Distribution below the gates
----------------------------

The tree below each gate is built by ``flow/trunk.tcl`` ahead of the tree builder, with levels that follow from the sink
count and spread of each region.
Leaves, middles and tops are placed at the middle of the bounding box of what they drive, which bounds the longest wire
to the latest sink.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
   * - root
     - BUFx24, beside the gate
     - one spoke for each top
   * - spoke
     - BUFx24, 8 um from the gate towards its top
     - one wire to one top
   * - top
     - BUFx24
     - at most 8 middles within 100 um (half perimeter)
   * - middle
     - BUFx24
     - at most 6 leaves within 40 um, only in regions of more than 64 leaves
   * - leaf
     - BUFx24
     - at most 36 registers within 32 um, or one SRAM clock pin from beside the pin

Each long wire below a gate runs from one driver to one load, and the spokes stand apart because the global router
takes long spokes that leave one crowded spot round it on lower layers, at up to twice their length.
An SRAM clock pin is a leaf of its region, so the memory is clocked at the depth of the registers around it and never
waits on a wire from a distant net.

Balancing is done on placement estimates at the slow corner with ``scan_mode`` held low, by BUFx2 delay buffers
ahead of a branch, each counted at 28 ps (``CCP_DELAY_STEP``), the delay that a BUFx2 takes there.
The spokes of each gate are first brought to the latest of them, because a far top arrives up to 60 ps after a near one.
Every gate and free-running tap is then brought to within one delay buffer of the latest branch of its own domain.
A branch is judged by its latest sink (``CCP_BALANCE_QUANTILE`` 1.0), because the insertion limit binds the latest
register and a branch's mean hides the spread inside its subtrees.
The two domains are balanced apart, because no timed path crosses between them in a signed-off mode.
Delay buffers ahead of the ``core_clk`` mux's scan input make ``scan_clk`` reach both muxes together.
The delay buffers are LVT, so that the routes after the tree leave a step that can speed a branch without touching a
wire: the clock trim (``flow/clock_trim.tcl``, ``make clock-trim``, under Timing repair) swaps such a repeater for its
SLVT twin where a clock pin behind it arrives too late.

Clock budget
------------

The budget meets the insertion limit at the slow corner with the 5% late derate along the engine branch (8,587
registers), whose tree is the deepest, and its stages add up to 307 ps.
Run R22 is read on its final database, extracted, along the path to the latest ``core_clk`` register (the trunk report
of ``make handoff``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - R22, latest register (ps)
   * - mux and arm to the gate input
     - 115
     - 107.3
   * - gate
     - 20
     - 20.6
   * - root
     - 28
     - 27.6
   * - spoke and its wire
     - 45
     - 70.6 (root wire 8.9, spoke 28.7, its 134.8 um wire 33.0)
   * - top and its wire
     - 35
     - 51.3 (42.2 and 9.1)
   * - middle and its wire
     - 32
     - 35.7 (31.9 and 3.8)
   * - leaf and its wire
     - 32
     - 36.5 (28.0 and 8.5)
   * - insertion, latest register
     - 350
     - 349.6
   * - skew in each domain, SRAM clock pins included
     - 80
     - 74.1 (``core_clk``), 24.9 (``fab_clk``)

.. code-block:: text

   core_clk: path of the latest pin u_engine.u_tracker.g_buffer\[2\].line_q\[75\]$_DFFE_PP_/CLK
     instance                                 cell                         in      out net_hp_um
     u_clock_ctrl.u_mux_core/u_mux            AO22x2_ASAP7_75t_SL         1.1     52.2     37.6
     clkbuf_trunk_engine_head                 BUFx24_ASAP7_75t_SL        61.3     98.2     78.1
     u_clock_ctrl.u_gate_engine/u_icg         ICGx2_ASAP7_75t_SL        107.3    127.9      1.4
     clkbuf_tree_engine_root                  BUFx24_ASAP7_75t_SL       128.2    155.5     27.8
     clkbuf_tree_engine_spoke4                BUFx24_ASAP7_75t_SL       164.4    193.1    134.8
     clkbuf_tree_engine_top4                  BUFx24_ASAP7_75t_SL       226.1    268.3     77.9
     clkbuf_tree_engine_middle17              BUFx24_ASAP7_75t_SL       277.4    309.3     25.3
     clkbuf_tree_engine_leaf84                BUFx24_ASAP7_75t_SL       313.1    341.1     19.7

The spoke, top, middle and leaf of that path exceed their budgets by 25.6, 16.3, 3.7 and 4.5 ps, because ``spoke4``
drives a 134.8-um wire to its top and ``top4`` spans 77.9 um.
The path meets the limit with 0.4 ps to spare: the budget's 43 ps of reserve is spent.
Every repeater on it is SLVT and none is a delay buffer, so the clock trim has nothing left to swap there; more margin
would take a shorter engine spoke or one level less, in a new tree.
The other gates take their clock later (gate inputs 138.9 to 169.3 ps in R22) but drive smaller regions, and their
latest registers arrive by 339.2 ps (bridge).

The figures of record are the trunk report's on the routed and extracted database (``make trunk-report``), here R22's
final database.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion / skew (ps)
     - ``fab_clk`` insertion / skew (ps)
   * - slow
     - 349.6 / 74.1
     - 213.2 / 24.9
   * - typical
     - 282.3 / 68.3
     - 169.8 / 25.0
   * - fast
     - 247.8 / 65.7
     - 147.6 / 26.3

At the slow corner every ``core_clk`` region's latest register arrives at most 28.1 ps after the region's mean (bridge;
engine 24.6 ps).
The clock pin slew is 44.6 ps at worst against sign-off's 60 ps at TT.
``core_clk`` port skew is 26.3 ps at worst (FF) against a limit of 58.8 ps.
How the tree came to this form is recorded in ``runs/clock_tree_history.rst``.

Floorplan
---------

The die is a rectangle, its width 1.5 times its height.
The first estimate was 50,000 cells, about 9,000 um2 of cells after scan and 15,359 um2 of macros, so 52% utilization
gives a core of about 265 x 177 um.
The outline is recomputed from the first synthesis and fixed at RTL freeze, at 280.26 x 186.84 um, which
``flow/die_size.tcl`` takes from ``CCP_DIE`` rather than from the synthesized area of later RTL.

.. code-block:: text

    north +------------------------------------------------------------------+
          |      | [A1 | B1][A2 | B2][A3 | B3][A4 | B4]  data, 8 x 256x128 |    | F |
          | mesh |   pins face the channel inside each pair          | bridge | a |
          | port |-------------------------------------------------- | 8 x    | b |
    west  | pins |  tracker line buffers        engine              | 64x64  |   | east
          |      |  [SF tags x4]   [keep-out]   [LC tags x2]         | 2 cols | p |
    south +-------------------[core_clk][ PVT monitor ]--------------------+

Macros sit flush with the die's north edge and with each other's backs, so no row narrower than 14 um is left without taps.
The 512-bit line path runs from the mesh strip along the tracker to the data row.
The keep-out is a fifth of the width by a sixth of the height (about 53 x 29.5 um), centred on the south edge.
It holds no cells and no signal or clock wires on M1 to M7, and the grid below M7 stops at its edge.
Signals route on M2 to M7.
Pins are placed by script: mesh on the west edge, fabric and ``fab_clk`` on the east edge, clocks, resets and scan on the
south edge outside the keep-out.

Power
-----

The grid has M1 and M2 follow-pin rails, M5 and M6 straps, and M7 straps that carry the block's supply pins.
M8 and M9 belong to the top's grid.
Macro grids join each macro's M4 rails to M5.

For the static drop, macro power is counted as 6 mW for each 256x128, 2 mW for each 256x34 and 1.5 mW for each 64x64, 72 mW
in all.
The block is fed only where the top's M8 straps cross its M7 pins, at the pitch given in ``doc/integration.rst``.
The limit is 3% on each rail, 21 mV at the typical 0.7 V supply.
In run R22 the static drop is 2.39% on VDD and 2.13% on VSS, and the workload draws 155.3 mW at TT.
These are estimates, because the memories have typical-only views.

Timing repair
-------------

Timing is repaired after the tree, after global routing and in two ECOs, each with its own margins, and the clock
trim after the last route keeps margins of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics
     - Setup margin (ps)
     - Hold margin (ps)
     - Slew margin
   * - after the tree (``flow/post_cts.tcl``)
     - placement estimates
     - 60
     - 20, and 10 on shift paths between registers
     - none
   * - after global routing (``flow/grt.tcl``)
     - global routing
     - 35
     - 20, and 10 on shift paths between registers
     - 20%
   * - ECO on the routed database (``flow/eco.tcl``)
     - extracted
     - 40 by threshold swaps, then 20
     - 15, shift paths between registers too
     - 20%
   * - second ECO on the ECO's routed database (``flow/eco_fix.tcl``)
     - extracted
     - 40 by threshold swaps only
     - none; no swap where a pin holds by less than 20 ps
     - BUFx8s among the load pins over the limit, one for each group within 45 um of half-perimeter
   * - clock trim on the second ECO's routed database (``flow/clock_trim.tcl``)
     - extracted
     - none; a swap keeps 20 ps, or what there was
     - none; a swap keeps 10 ps, or what there was
     - none

Hold buffers stay off paths with less setup slack than the step's setup margin (50 ps in the ECO), since in run R2 a hold buffer on a filter
tag's address took that path from +131 ps to -59.5 ps after routing.
A shift path from a register's QN to the next SI has no logic, and most such paths hold by a few ps once the tree is
balanced, so after the tree and at global route they are repaired to a smaller margin than functional paths and scan
inputs fed from ports.
The ECO repairs them to 15 ps as well, since its route of every wire took 9.3 ps of the 10 ps of hold margin at the fast
corner in run R17.
The 20% slew margin after global routing covers the rise to extracted parasitics, which took 87 to 151 pins up to 16%
over the 0.32 ns limit in run R3.
The ECO repairs with extracted parasitics, and its route, in a session of its own, removes every signal wire and routes
again from the guides (``ECO_ROUTE_SCOPE`` ``all``, the default).
A repair on estimates did not outlast that route: setup went from +10.1 ps to -20.6 ps in run R14, from +41.4 ps to
-21.1 ps in R15 and from +79.8 ps to -29.4 ps in R16, and in R14 6 pins went up to 1.6% over the slew limit.
The ECO therefore first swaps LVT cells on paths under 40 ps of setup slack, and the drivers of slew misses, to their
SLVT twins, whose layouts differ only in their implant layers, so that wires and extraction stay valid and a swapped
cell is neither legalized nor routed again.
In run R17 417 swaps took setup from -21.5 to +44.9 ps, and after the route of every wire, which the ECO's hold buffers
still made necessary, the flow's extraction read +41.3 ps.
The repairs after the tree and at global route aim high so that the detailed route starts near closure: in R17 the
global-route repair stopped improving at +35.1 ps, and the extraction after detailed routing read -21.5 ps.
The route of the changed nets alone (``ECO_ROUTE_SCOPE`` ``changed``) has not passed sign-off on this block after the
first ECO.
That route of every wire moves setup, hold and slew again: in run R19 it took setup at SS from +49.4 to +10.5 ps and left
one net with 20 load pins over the slew limit.
A second ECO (``flow/eco_fix.tcl``, ``make eco-fix``) works on the extraction of the first ECO's routed database:
threshold swaps, which change no wire, and BUFx8s among the load pins of each net over the slew limit.
Its route is ``flow/eco_route.tcl`` again, on its own databases: every signal wire is routed once more from the guides,
with routing obstructions (``CCP_ECO_FIX_KEEPOUT``) where sign-off found a marker that the router does not report.
A route of only the changed nets over the kept wires of the others ended every time with the same 29 shorts and spacing
markers on R19, as such routes had in runs R7 to R9.
The second ECO is a stage of the chain (``make eco-fix``).
In run R22, as in R21, it swapped 28 cells, split the 17 slew pins of R19's net between two BUFx8s, and its route of
every wire ended clean; sign-off then found no slew pin over the limit and no routing or DRC marker.
That route draws the clock nets again too, and took ``core_clk``'s latest engine register at SS from 350.0 to 352.5 ps,
over the 350-ps limit.

The clock trim (``flow/clock_trim.tcl``, ``make clock-trim``) therefore follows the second ECO, and the final stage
reads its database.
On the extraction of the second ECO's routed database it reads each clock pin's late rise arrival in the functional
mode at SS, as the trunk report does, and for the latest pin over 345 ps (``CCP_TRIM_INSERTION``, 5 ps under the limit)
swaps the LVT or RVT repeater nearest to the pin on its clock path for its SLVT twin, which changes no wire.
A swap stands only if, in the flow's SDC at the slow and fast corners, the paths launched by the registers behind it
still hold by 10 ps and the paths they capture keep 20 ps of setup (or what each had, if less), the block's worst
slacks likewise, and the domain's skew does not grow.
In run R22 it swapped one delay buffer, ``clkbuf_delay_5`` ahead of the engine's ``spoke11`` (575 clock pins), and took
the latest register from 352.5 to 349.6 ps; hold behind it stayed at 10.7 ps and the block's at FF at 8.7 ps, and setup
at SS went from +36.4 to +35.3 ps (``runs/r22_clock_trim.rst``).
The latest register is then behind ``spoke4``, whose path holds no repeater left to swap, so the limit is met with
0.4 ps to spare (Clock budget).

On R22's final database sign-off reads +35.3 ps of setup and +8.7 ps of hold at worst over both modes and every corner
(R12: +22.2 and +6.9 ps).
Both are estimates, because paths through the memories use their typical-only views.
The data pin slew is 0.269 ns at worst against 0.32 ns in R22, after the second ECO's slew buffers (0.319 ns in R12).

Scan and threshold mix
----------------------

Eight chains, six in the ``core_clk`` domain and two in the ``fab_clk`` domain, balanced within each domain.
No chain crosses a domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage.
Flops are swapped to SDFH after the floorplan and stitched by location after global placement, one gate's flops after
another, so that a chain does not see the skew between two trees at every hop.
Flops are LVT, the clock trunk and tree buffers SLVT for the insertion budget, and other cells SLVT only where timing
needs it, at most 32% of cells (4.4% of 89,058 in run R22).

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
   * - tracker (about 1,900 cells an entry, 14 entries)
     - 26,500
   * - engine control, filter, cache data paths
     - 10,000
   * - mesh port and configuration
     - 5,000
   * - bridge and fabric port
     - 8,500
   * - total
     - 50,000

Cells are counted at the first synthesis, and ``TRACKER_DEPTH`` is then set within 8 to 24 to come nearest 50,000.
The first synthesis (run S1 in ``runs/``) gave 117,491 cells at 16 entries, with about 3,500 cells an entry, so
``TRACKER_DEPTH`` is 8, the nearest to 50,000 in the accepted range.
At that depth the block synthesizes to 80,979 cells (run P2), 60% above the estimate, and the die is 279.45 x 186.30 um.

RTL freeze
----------

The RTL is frozen at commit 93c2ecf, with ``TRACKER_DEPTH`` 8.
That commit registers ``orphans_left`` before its synchronizer, as the sign-off crossing check required on the first
placed netlist.
At freeze the block synthesizes to 81,821 cells and 22 macros, and the outline is fixed at 280.26 x 186.84 um (width 1.5
times height, 52.4% utilization of the core at the floorplan).
After freeze an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names
that reason.

Units and internal interfaces
-----------------------------

Every module sits in one file under ``rtl/``.
Shared types and encodings are in ``rtl/ccp_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Module
     - Region (clock)
     - Contents
   * - ``ccp``
     -
     - top; instances only
   * - ``ccp_clock_ctrl``
     - trunk
     - scan clock muxes, six regional gates and their enable registers, bridge pace pattern, reset synchronizers
   * - ``ccp_mesh_port``
     - mesh
     - six channels, credit counters, link activation, snoop, response and data queues, configuration decode and registers
   * - ``ccp_engine``
     - engine
     - lookup arbitration, set interlock, pipeline C1 to C6, MESI decisions, race rule, tag walk, tracker control
   * - ``ccp_tracker``
     - engine
     - ``TRACKER_DEPTH`` entries, each with line address, set and ways, opcode, source, state and a 64-byte buffer with byte
       mask
   * - ``ccp_snoop_filter``
     - sf
     - four ``ccp_sram_256x34`` tag macros, way compare, round-robin replacement state
   * - ``ccp_line_cache``
     - lc
     - two ``ccp_sram_256x34`` tag macros, eight ``ccp_sram_256x128`` data macros, way compare, LRU state, line read and write
   * - ``ccp_bridge``
     - bridge (core side), fab (fab side)
     - response stream and write-data FIFOs on ``ccp_fifo_ram_64x64`` macros, 16-deep request FIFO in flops, Gray pointers,
       bridge reset handshake
   * - ``ccp_fabric_port``
     - fab
     - ``fab_req``, ``fab_wdat``, ``fab_rsp`` handshakes, owed-beat count, status words
   * - ``ccp_sram_256x128``, ``ccp_sram_256x34``, ``ccp_fifo_ram_64x64``
     -
     - wrappers of fakeram_256x128, fakeram7_256x34 and fakeregfile_64x64
   * - ``ccp_clock_gate``, ``ccp_clock_mux``, ``ccp_sync``, ``ccp_reset_sync``
     -
     - wrappers of the ICG cell, of an AO22 clock mux, of a two-flop synchronizer and of a reset synchronizer

Handshakes between units use valid and ready, and a word moves at a rising edge at which both are high.
A unit behind a regional gate moves a word only in a cycle in which its gate's enable register is set, so each receiving unit
ANDs its ready with that register (``en_<region>_q`` from ``ccp_clock_ctrl``) and each sending unit ANDs its valid with its
own.
Every unit exports a ``wake`` flag made from its own registers (queue valid bits, pipeline occupancy, open entries).
``ccp_clock_ctrl`` registers, for each gate, the OR of the wake flags of the unit and of every unit that sends to it, the
gate's force bit and the domain's reset.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals (type)
     - Use
   * - mesh port
     - engine
     - ``snp_valid``, ``snp_ready``, ``snp`` (``snp_flit_t``)
     - head of the 8-entry snoop queue
   * - mesh port
     - engine
     - ``rsp_valid``, ``rsp_ready``, ``rsp`` (``rsp_flit_t``)
     - head of the 4-entry rxrsp queue (Comp, CompDBIDResp)
   * - mesh port
     - engine
     - ``dat_valid``, ``dat_ready``, ``dat`` (``dat_flit_t``)
     - head of the 4-entry rxdat queue (CompData beats only)
   * - engine
     - mesh port
     - ``txreq_valid``, ``txreq_ready``, ``txreq`` (``req_flit_t``)
     - into the txreq output register
   * - engine
     - mesh port
     - ``txrsp_valid``, ``txrsp_ready``, ``txrsp`` (``rsp_flit_t``)
     - into the txrsp output register; the mesh port adds CfgAck
   * - engine
     - mesh port
     - ``txdat_valid``, ``txdat_ready``, ``txdat`` (``dat_flit_t``)
     - into the txdat output register
   * - mesh port
     - engine
     - ``snoops_held``
     - snoops in the receive register and queue
   * - mesh port
     - engine
     - ``txrsp_credits``, ``txdat_credits``
     - credits held, with one returned at the last edge
   * - mesh port
     - engine
     - ``reserve_rsp``, ``reserve_dat``
     - snoops sampled in the last seven cycles that reserved their credits
   * - engine
     - mesh port
     - ``cfg_clear``
     - CfgAck may be sent
   * - mesh port
     - all
     - ``cfg`` (``cfg_t``)
     - configuration registers
   * - engine
     - mesh port, bridge
     - ``init_done``
     - tag walk finished after a core reset
   * - bridge
     - engine
     - ``freq_valid``, ``freq_ready``, ``freq`` (``freq_t``)
     - fabric request headers, in order
   * - bridge
     - engine
     - ``fwdat_valid``, ``fwdat_ready``, ``fwdat`` (``fwdat_t``)
     - store data beats with their strobes, in order
   * - engine
     - bridge
     - ``frsp_valid``, ``frsp_ready``, ``frsp`` (``frsp_t``)
     - words toward the fabric, in lookup order
   * - engine
     - clock control
     - ``pace_override``
     - registered flag that opens the bridge gate for an invalidation push
   * - bridge
     - engine
     - ``fab_orphan``
     - level in the core domain from the cycle in which the core side sees a fabric reset until the bridge runs again
   * - engine
     - bridge
     - ``orphans_left``
     - an orphaned tracker entry remains; holds ``fab_req_ready`` low

Three senders share the transmit channels with the snoop responses: copy-backs on ``txdat``, CompAck and CfgAck on
``txrsp``.
A snoop sampled in the receive register while no older snoop waits in the queue reserves the credits that it finds there
(one on ``txrsp``, two on ``txdat``, a credit returned at that edge included) for the seven cycles of its bound.
A sender starts only while its channel holds its own flits' credits beside those of every reserving snoop not yet
answered, so that such a snoop still finds at edge 0 the credits it needs.
The mesh port keeps the reservations in six-stage shift registers on the free-running ``core_clk``, and the engine
counts no more reserving snoops than snoops remain unanswered, because snoops are answered in order.
A reservation lapses after seven cycles, so a sender never waits for a snoop whose answer waits in turn for that sender,
whether through the line port, the stream toward the fabric, the reply queue or a CfgWrite at the ``rxdat`` head.

The engine drives the tag and data macros of the filter and the cache through ports of ``ccp_snoop_filter`` and
``ccp_line_cache`` that the engine's author defines.

Derivative ``ccp_compact``
--------------------------

``ccp_compact`` is the same RTL, testbench, constraints and limits hardened again in an outline a fifth smaller.
Its flow settings are ``flow/compact.mk``, which includes ``flow/config.mk`` and sets the utilization and its own repair
hooks, and every make target builds it with ``VARIANT=compact`` into ``build/compact/``.
Die, keep-out, macro and pin positions, the grid, the trunk and the trees are computed by the same scripts from the outline.
Its sign-off configuration is ``signoff/ccp_compact.toml``, with the specification's limits in
``signoff/ccp_compact.limits.toml``.

Outline and macros
~~~~~~~~~~~~~~~~~~

``flow/die_size.tcl`` sizes the core for 65% utilization of the synthesized area (10,481 um2 of cells, 1,045 um2 of scan
growth and 15,359 um2 of macros, the synthesis of R12).
This gives a core of at least 41,362 um2, so the die is 251.10 x 167.40 um (42,034 um2), within the specification's
42,100 um2 and 80.3% of ``ccp``'s 52,364 um2.
That outline is fixed in ``flow/compact.mk`` (``CCP_DIE``), as ``ccp``'s is, so later RTL keeps it.
The floorplan scripts place the macros as in ``ccp``, and only their coordinates change.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ccp`` (um)
     - ``ccp_compact`` (um)
   * - die
     - 280.26 x 186.84
     - 251.10 x 167.40
   * - keep-out (x, then height from the south edge)
     - 112.10 to 168.16, 31.32
     - 100.44 to 150.66, 28.08
   * - data row, 8 x 256x128 (x, y)
     - 61.61 to 213.09, 102.82 to 186.82
     - 44.12 to 195.59, 83.38 to 167.38
   * - bridge columns, 8 x 64x64 (x, y)
     - 213.09 to 239.20, 74.74 to 186.83
     - 195.59 to 221.71, 55.30 to 167.39
   * - filter tags, 4 x 256x34 (x)
     - 49.25 to 92.10
     - 37.58 to 80.43
   * - cache tags, 2 x 256x34 (x)
     - 188.14 to 209.56
     - 170.64 to 192.06
   * - west strip (mesh port), east strip (fabric port)
     - 61.6, 41.1
     - 44.1, 29.4
   * - band between the tag tops and the data row
     - 60.8
     - 41.4

The channels inside each macro pair keep their widths (4.428 um for data, 3.564 for tags, 9.396 for the bridge), since
they follow from the macros' input counts, and the trunk corridors beside the keep-out stay 20 um wide.
The data row still clears the tag row by more than the 10 um that ``flow/macro_place.tcl`` requires.

Standard cells
~~~~~~~~~~~~~~

The rows left to standard cells, outside the macros, their 1 um halos and the keep-out, hold 23,119 um2, against
33,053 um2 in ``ccp``.
R12's 12,324 um2 of placed cells fill 53.3% of them, against 37.3% in ``ccp``, and cells and taps already fill 51.0% at the
floorplan.
``PLACE_DENSITY`` stays 0.60, which leaves 6.7 points over the mean; global placement's overflow on the first placement
shows whether that is enough.
The engine band's rows (x 44.1 to 195.6 um, y 43.0 to 82.4 um) hold 5,964 um2, about 3,580 um2 of cells at that density,
while the 8,586 flops behind the engine gate alone take 3,130 um2.
The engine therefore spreads into the west strip and round the tag macros, more than it does in ``ccp``, whose band held
5,345 um2 of cells at the same density.

The 512-bit line path runs from the mesh strip through the engine band between the tag row and the data row to the
data pairs.
The macros obstruct M1 to M4 only, so the path reaches its pins over the data row on M5 to M7 as in ``ccp``, and what
shrinks is the engine band.
Across the band at the data row's west end (41.4 um), M2, M4 and M6 offer 1,072, 862 and 556 tracks once the M6 straps
have taken about 14% of M6, about 1,870 after the global router's 0.25 adjustment.
The same cut in ``ccp`` had 60.8 um, so the horizontal demand per um of the band rises by about 1.5 times.
This is judged at global routing by the overflow map, and detailed routing starts only with no overflow.
The first placement (K1) overflowed at global routing, not in this cut but at the band's east end, where the bridge
columns come down to 13.3 um above the cache tags (``doc/design_review.rst``, D-10); that corner's floorplan is open.

Pins
~~~~

The mesh port's 786 pins need 113.2 um of the west edge at the placer's minimum of three M4 tracks (0.144 um), 68% of
its 167.40 um (61% in ``ccp``).
The fabric port's 642 pins and ``fab_clk`` need 92.6 um of the east edge, 55% of it.
Clocks, resets and scan keep their 17 um corridors beside the keep-out on the south edge.

Clock trunk and budget
~~~~~~~~~~~~~~~~~~~~~~

The trunk's head buffers stand 4 um west and north of the keep-out's north-west corner (96.44, 32.08 um), and each arm
runs horizontally first to its gate at the middle of the bounding box of its tops.
Arms shrink with the outline (0.896), so the bridge's, the longest, falls from 182 um to about 163 um and keeps two
segments under ``CCP_TRUNK_SEGMENT`` (120 um).
The spokes below the engine gate do not shrink with the outline, because the engine spreads beyond its band (above), so
the budget keeps R12's stage figures as the derivative's planning figures until the tree levels of its first placement
(``make tree-levels VARIANT=compact``) replace them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - ``ccp``, R12 (ps)
     - ``ccp_compact``, planning figure (ps)
   * - root mux and arm to the gate input
     - 115
     - 106
     - 106
   * - gate
     - 20
     - 20
     - 20
   * - root
     - 28
     - 28
     - 28
   * - spoke and its wire
     - 45
     - 74
     - 74
   * - top and its wire
     - 35
     - 42
     - 42
   * - middle and its wire
     - 32
     - 28
     - 28
   * - leaf and its wire
     - 32
     - 31
     - 31
   * - insertion, latest register
     - 350
     - 329.2
     - 329

Skew is set by the engine's spread below its gate and should stay near ``ccp``'s 63.7 ps, against the limit of 80 ps.
The trunk report must pass at the slow, typical and fast corners on the final database, as for ``ccp``.

Hold and slew
~~~~~~~~~~~~~

Hold repair keeps its margins (20 ps after the tree and after global routing, 10 ps on shift paths between registers
there, and 15 ps on every path in the ECO), and the memory channels keep room for five hold buffers an input.
The denser core shortens wires, so neither data nor clock slew should rise above ``ccp``'s, but ``ccp`` signed off in
R12 with 0.319 ns of data pin slew against 0.32 ns and 56.6 ps of clock pin slew against 60 ps at TT.
``ccp_compact`` therefore repairs slew to its own margins, 25% under the limit after global routing (20% in ``ccp``)
and 25% in the ECO (20%), so that its final figures leave at least 5% to the limit.
Leaves keep at most 36 registers within 32 um.

Grid and drop
~~~~~~~~~~~~~

The grid is ``ccp``'s (``flow/pdn.tcl``): 23 M7 straps of each net at 10.8 um over the 251.10 um width.
``ccp`` is fed at 182 points a net (26 straps by 7 rows of M8 pairs 24 um apart).
At that pitch the derivative would have 138 (23 by 6), so each point would carry 1.32 times the current, which takes
R12's 2.39% to about 3.15%, over the limit.
``ccp_compact`` is therefore fed by M8 pairs every 16 um (``FEED_TOP_PITCH_UM`` in ``scripts/signoff.mk``), 230 points a
net (23 by 10), 0.79 times the current per point, which gives an estimate of about 1.9%.
The rails and the M5 and M6 straps carry 1.25 times ``ccp``'s current density whatever the M8 pitch, so this figure is an
estimate until the derivative's own drop analysis.
``doc/integration.rst`` states the 16 um pitch as a requirement on the top.

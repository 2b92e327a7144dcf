Integration notes
=================

The fabric coherence port is delivered as one hardened, flat block, ``ccp``.
Two copies sit on the chip, one for each half of the fabric.
This document lists what the top level receives and what it must provide.

Hand-off views
--------------

``make handoff`` builds every view from the final database into ``build/handoff/``.
The database and its parasitics are make variables, so the same target serves the output of any run.
``HANDOFF_RESULTS`` names the flow's results folder (or ``HANDOFF_ODB`` and ``HANDOFF_GDS`` name the two files), and
``HANDOFF_SPEF_DIR`` names a sign-off parasitics folder of the same database, with ``SS.spef``, ``TT.spef`` and
``FF.spef``.
Without ``HANDOFF_SPEF_DIR`` the parasitics are extracted again with the platform's rules.
For example::

   make handoff HANDOFF_RESULTS=<run>/flow/results/asap7/ccp/base \
       HANDOFF_SPEF_DIR=<run>/signoff/ccp/parasitics

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``ccp.gds``
     - the flow's final stream, with the kit's cells and macros as references
   * - abstract
     - ``ccp.lef``
     - OpenROAD's abstract writer on the final database, checked against the database before it is handed off
   * - timing models
     - ``ccp_<mode>_<corner>.lib``, for modes ``func`` and ``shift`` and corners ``ss``, ``tt`` and ``ff``
     - ``write_timing_model``, with one corner loaded in each session
   * - constraints
     - ``ccp_<mode>_<corner>.sdc``
     - the mode's SDC in ``constraints/`` with its port budgets resolved at the corner
   * - netlist
     - ``ccp.v``
     - the final netlist with the scan chains, without fillers, taps and decaps
   * - parasitics
     - ``ccp_<corner>.spef``
     - OpenRCX on the final database, or a copy of sign-off's extraction
   * - trunk report
     - ``ccp_trunk.rpt``
     - ``scripts/trunk_report.tcl``: insertion delay and skew for each region and each clock at the slow, typical and
       fast corners, one OpenROAD session a corner, the clock path of each clock's latest pin, and a last line per
       corner that gives the verdict against the plan's limits and names any limit missed

The abstract and the six timing models are also committed in ``views/``, where ``make handoff-commit`` copies them.
Each of these files begins with a comment line that names its generator.
Sign-off's ``rebuilt`` check compares the committed files with the ones in ``build/handoff/``, which ``make signoff-run``
builds first.
The abstract must be equal, and the Liberty figures must agree within 1% or 0.5 ps.
The committed views are written from the final database of run R22 (the RTL of f9bddb8 with the second ECO and the
clock trim, see ``runs/r22_clock_trim.rst``), whose sign-off is described in the README.
Against the views of release 1.1 (run R12, whose RTL predates the six port repairs of ``runs/b1_port_repairs.rst``),
the abstract keeps the die, the keep-out and every pin's layer and edge, but 70 pin shapes lie at other positions along
their edges (52 on the east edge by up to 12.1 um, 16 on the west by up to 1.4 um and 2 on the south by up to 14.0 um),
so a top routed to the abstract of release 1.1 must be routed again to this one.
GDS, netlist, parasitics and constraints are built and never committed.

Timing models
-------------

Each model is one cell, ``ccp``, in a library named ``ccp_<mode>_<corner>``, with times in ps and capacitances in fF.
The top loads the models of the mode that it times, and in each corner's session the file of that corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
     - Clock pins with arcs
     - Case analysis inside the block
   * - functional
     - ``ccp_func_ss.lib``, ``ccp_func_tt.lib``, ``ccp_func_ff.lib``
     - ``core_clk`` and ``fab_clk``
     - ``scan_mode`` and ``scan_en`` low
   * - scan shift
     - ``ccp_shift_ss.lib``, ``ccp_shift_tt.lib``, ``ccp_shift_ff.lib``
     - ``scan_clk``
     - ``scan_mode`` and ``scan_en`` high

A model holds only for the case analysis that it was written with, so the top must hold ``scan_mode`` and ``scan_en`` at
the mode's values.
The arcs count from the block's clock pins and include the block's own clock tree.
Each model is written in a session of its own with only its corner loaded, because with several corners in one session the
fast view took the slow corner's clock-to-output, which hides hold misses at the top.
The models are written from a copy of the mode's SDC without ``set_driving_cell``, because ``write_timing_model`` counts the
clock port's driving cell into every arc.

``write_timing_model`` leaves out the SDC's derates.
A functional SS model written with the sign-off derates equals one written without any, in every figure.
The arcs are therefore nominal for their corner, and the top must derate the ``ccp`` cell as it derates any other cell.
Inside the block the memories are derated by 10% because they have a typical view only, and that extra margin is not in the
models.

In scan shift, ``scan_en`` holds every regional clock gate open.
OpenSTA then passes no rising edge through the kit's clock gate, because the condition on its falling-only arc disables the
default arc, and the registers behind the gates would have no clock.
The timers of the hand-off read a copy of each sequential library without that condition, as sign-off does.
With the mended copy, ``ccp_shift_ss.lib`` of R22 has 679 clock-to-output arcs on ``scan_clk``, as R12's had.

Constraints
-----------

The hand-off SDC files can be read without the sign-off installation.
``constraints/ccp_func.sdc`` and ``constraints/ccp_shift.sdc`` count their port budgets from the mean clock arrival at the
block's registers, through ``at_mean_arrival`` of the sign-off installation's ``sdc.tcl``, which picks the register nearest
the mean as a reference pin.
The top has no such pin, so each hand-off file gives the budgets as plain delays against the clock's edge at the block's
pin, for one corner.
OpenSTA counts a ``-max`` delay from the reference pin's late arrival and a ``-min`` delay from its early arrival, so the
hand-off delays are:

.. list-table::
   :header-rows: 1

   * - Delay
     - ``-max``
     - ``-min``
   * - input
     - budget + late arrival
     - budget + early arrival
   * - output
     - budget - late arrival
     - budget - early arrival

Each hand-off file states the arrivals at its reference registers in a comment above the delays that use them.
The figures of release 1.1 will be read from the hand-off files of its release run, which has not yet been completed.

The sign-off helper also sets every clock propagated once the tree is built, and the hand-off files say so in a
``set_propagated_clock`` of their own.
Everything else is carried over unchanged, with its comments: clocks and uncertainty, case analysis, derates, driving cell
and load, and every exception with its written reason.
A file is handed off only when every port's worst setup and hold slack, timed with the file alone, equals the slack with the
mode's own SDC to 0.01 ps at that corner.
``make handoff-selftest`` shows this check failing on a file whose ``-max`` delay of the mesh inputs lacks the clock
arrival.
The delays belong to their corner, so the SDC must be read with the Liberty and SPEF of the same corner.

Parasitics
----------

The platform ships one OpenRCX rules file with a single model, so every SPEF file carries the same wire parasitics, and the
corners differ only in their cell libraries.
The layout is flat, and some net names contain a slash (``u_bridge\.u_rsp\.u_ram_0/net16053``).
The SPEF files therefore declare ``|`` as their divider, as sign-off's own extraction does, so that such names stay whole.
A reader that splits hierarchical names must use the divider of the file's header.
In OpenSTA, sign-off sets ``sta::set_path_divider |`` ahead of ``read_spef`` and ``sta::set_path_divider /`` after it, and
the hand-off scripts do the same.
Every loaded net of the final database is annotated, and the timing sessions of the hand-off fail otherwise.

Abstract
--------

The abstract is the block's full outline, 280.26 by 186.84 um, and obstructs M1 to M7 and the threshold-voltage implant
layers over the whole block.
M8 and M9 carry nothing of the block and are free for the top's grid.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
   * - mesh port
     - west
     - M4
     - 786
   * - fabric port and ``fab_clk``
     - east
     - M4
     - 643
   * - ``core_clk``, ``scan_clk``, resets and scan
     - south, beside the keep-out
     - M5
     - 22
   * - ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``)
     - M7 straps
     - M7
     - 26 straps each

Each supply pin is the set of the block's M7 straps of that net, 0.544 um wide at a pitch of about 10.8 um, running from
y = 0.531 to 186.309 um.
The straps cross the keep-out, since they carry no signal.
Before the abstract is handed off, ``scripts/handoff_views.tcl`` checks it against the database: the die, every port with its
direction, each supply pin on exactly the database's M7 straps, the obstructions on M1 to M7 over the keep-out, no signal pin
in the keep-out, and no shape on M8 or M9.
``make handoff-selftest`` shows the check failing on an abstract with the keep-out open on M3 and the ``VDD`` pin off M7.

Supplies
--------

The block's supply pins are its M7 straps (VDD and VSS).
The top's M8 straps must cross them, and the block's static drop is analysed with feed points only where an M8 strap of the
top's grid crosses an M7 pin.
The analysis takes one M8 strap pair every 24 um across the block's width, which the top must provide or improve on.
The block's own drop adds to the drop in the top's grid, so the top's budget for its own grid is the chip's limit less the
block's figure in the README.

Clocks and resets
-----------------

``core_clk`` comes from the mesh clock tree and ``fab_clk`` from the fabric clock spine, each to its own pin.
Port budgets count from the mean clock arrival at the block's port registers, so the top balances its leaf arrival at the
``core_clk`` pin to the mesh's registers less the block's insertion delay from the trunk report.
``scan_clk`` drives both domains only in shift mode.

Insertion delays from each clock pin to the registers and memory clock pins of the final database of run R22, with extracted
parasitics (the trunk report of ``make handoff``, one OpenROAD session a corner, in ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Skew
   * - ``core_clk``
     - slow
     - 275.5
     - 349.6
     - 74.1
   * - ``core_clk``
     - typical
     - 213.9
     - 282.3
     - 68.3
   * - ``core_clk``
     - fast
     - 182.1
     - 247.8
     - 65.7
   * - ``fab_clk``
     - slow
     - 188.4
     - 213.2
     - 24.9
   * - ``fab_clk``
     - typical
     - 144.8
     - 169.8
     - 25.0
   * - ``fab_clk``
     - fast
     - 121.4
     - 147.6
     - 26.3

At the slow corner the mean arrival of ``core_clk`` is 312.4 ps over the mesh region's registers and between 300.5 and
325.0 ps over the other regions, and the latest registers lie in the engine region.
The specification allows at most 350 ps of insertion and 80 ps of skew for each clock, and both clocks meet both at
every corner; ``core_clk``'s latest engine register arrives at 349.6 ps at the slow corner, 0.4 ps under the limit
(``runs/r22_clock_trim.rst``).
The means of each corner and the arrivals at the reference registers, which set the port budgets, are in each hand-off SDC
file.

The mesh must follow the link rules of the specification: after a core reset it completes or cancels every transaction and
snoop that was open with the port, and drops the port from its directory, before it acknowledges the transmit link or
requests the receive link again.
The fabric must drop every shared copy when ``fab_rst_n`` is asserted, and after a core reset once it sees the status word
with code 1.

Keep-out
--------

The block leaves a keep-out centred on its south edge, a fifth of its width by a sixth of its height, for the chip's process
and voltage monitor.
In the database it is the blockage from x = 112.104 to 168.156 um and y = 0 to 31.32 um.
It holds no cells and no signal wires on M1 to M7, and the abstract obstructs it on M1 to M7, so that the top routes no
signal of its own there on those layers.

Estimates
---------

The fakeram macros have a typical view only, which every corner reads.
These figures rest on it and are estimates:

- the setup and hold arcs of ``fab_rsp_ready`` in both modes and at every corner,
- the slack of every path inside the block that starts or ends at a memory,
- the clock arrivals at the memories' clock pins in the trunk report, whose load is the typical view's pin capacitance,
- power and static drop, which count each memory at a fixed power.

``fab_rsp_ready`` is the only port that reaches memory pins with no register between, the read enables of the four bridge
response memories (``u_bridge.u_rsp.u_ram_0`` to ``u_ram_3``).
The fan-in and fan-out of every other port end at registers only, so its arcs do not rest on a memory's view.

Derivative ``ccp_compact``
--------------------------

``ccp_compact`` is the same design in a smaller outline, for a top that needs the area.
Its cell is also named ``ccp``, so a top instantiates one of the two, and its views are built by ``make handoff
VARIANT=compact`` into ``build/compact/handoff/`` and committed under ``views/ccp_compact/``.
Everything above holds for it except what follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ccp_compact``
   * - outline
     - 251.10 by 167.40 um
   * - keep-out
     - x = 100.44 to 150.66 um, y = 0 to 28.08 um
   * - supply pins
     - 23 M7 straps of each net, from y = 0.531 to 166.869 um
   * - top's M8 strap pairs over the block
     - every 16 um at most

The pins keep their edges and layers.
The block draws the same power as ``ccp`` in four fifths of the area, so its drop is analysed with the top's M8 pairs
every 16 um, and the top must provide at least that.
Its hand-off views, timing models and insertion delays are given once the derivative has a signed-off final database,
which it does not have yet.

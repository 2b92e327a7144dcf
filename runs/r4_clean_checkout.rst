R4: spread spokes, shift hold margin and the ECO stage, from a clean checkout
==============================================================================

R4 ran the whole flow in a clean clone of the repository with an empty build folder, at 8 threads and 12 for detailed
routing.
The clone started at 2f9504a with ``make route``; once the tree step's stamp was written it was brought to 2ad128c,
which changed only the global-routing hook, and ``make route`` went on from global routing.
After detailed routing it was brought to ff2523c (sign-off constraints and documents only), and ``make final`` ran the
ECO, whose first route failed (below); at b1a4b8a, which split the ECO into a repair stage and a route stage and
changed only the route, ``make final`` ran the ECO's route and the final stage, and ``make -j 6 handoff`` wrote the
views.
The views and the pending rows were then committed (d4192b8, with 3eaa616 fixing the hand-off's prerequisites), and
in the same clone ``make -k signoff-run`` ran sign-off with ``--record`` while ``make -k final-checks handoff`` ran the
own checks on the final database.
Each stage is keyed by the content of its inputs, so none of these commits redid a finished stage, and a clean checkout
of 3eaa616 would rebuild the same databases at the same thread counts.

What changed against R3
-----------------------

- Each spoke buffer stands 8 um from its gate towards its top (T3 trial h), so that the long spokes no longer leave from
  one crowded spot.
- Shift paths from a register to the next SI are repaired for hold to a margin of 10 ps, and every other endpoint to
  20 ps as before, at the tree step and after global routing (``flow/scan_hold.tcl``).
- The flow SDC gives the mesh and fabric outputs the shift mode's hold budget against ``scan_clk``, so that the output
  hold that R3 missed in shift is repaired in the flow.
- The repair after global routing works to a 20% slew margin.
- The ECO is the stage between detailed routing and final: repair on extracted parasitics and a global route of the
  changed nets in one session, their detailed route in a second.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - synthesis, floorplan, placement
     - 3, 1, 11
     -
   * - tree
     - 16
     - 683 tree buffers below the gates; before repair setup +46.3 ps and hold -95.5 ps at SS (the fabric outputs'
       new shift budget), hold -58.3 ps (TNS -24.8 ns) at FF on placement estimates; 3,119 hold buffers for 3,017
       endpoints under 20 ps, then 679 for the 679 shift paths under 10 ps; after repair setup +45.9 ps, hold
       +21.1 ps (SS) and +9.9 ps (FF)
   * - global routing
     - 30
     - no overflow after 7 extra iterations; repair: 155 buffers for 89 slew misses, 933 hold buffers for 666
       endpoints under 20 ps, then 268 for 242 shift paths under 10 ps
   * - detailed routing
     - 59
     - 31,977 violations after the first pass and 0 after the seventh (R3: 22); peak 35.8 GB
   * - ECO repair
     - 10
     - on the extraction of the routed database: setup -38.6 ps (TNS -1.97 ns) and 23 slew pins at SS, hold -3.1 ps at
       FF before; 3 buffers for 3 slew misses, 3 cells resized for setup, 338 hold buffers under 15 ps and 172 shift
       paths under 10 ps; after, on the extraction and placement estimates for the 1,032 changed nets, setup +2.9 ps,
       hold +10.0 ps (FF), no slew miss
   * - ECO route
     - 64
     - every signal wire removed and routed again from the guides: 32,515 violations after the first pass and 0 after
       the seventh; peak 34.9 GB at 12 threads, beside a CI run at 2 flow threads
   * - final
     - 8
     - fill, report with the static drop estimate (0.98%), GDS

First ECO route
---------------

The ECO's first route session kept the wires of the nets that the repair had not touched and routed only the 1,032
changed nets.
The detailed router read all 915,156 guides, reported no violation at 10% and 20% of its first pass, then 1,390,064 at
30% and 3,534,510 at its end, printed thousands of ``Error2: bp.y() >= ep.y()`` lines, and crashed:

.. code-block:: text

   Error: checkConnectivity break, net mesh_txdat_flit[129]
   Segmentation fault ... flow/eco_route.tcl

Its peak was 41.5 GB.
The route session now removes every signal wire first (b1a4b8a), which costs a detailed route of the whole block, and
the repair session's result was kept: its stamp was written by hand with the key that ``make`` computed, since its
inputs had not changed.
The ECO therefore does not yet route only the nets that it changed.

Clock trees
-----------

``make trunk-report`` on the final database, extracted:

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        141.5    160.8   1973      0    306.0    318.4    332.8     26.8
   core_clk  engine      107.2    127.8   8586      0    299.5    321.0    403.8    104.2
   core_clk  sf          190.0    209.6    512      4    323.6    329.0    340.3     16.7
   core_clk  lc          147.8    168.1    256     10    304.8    313.5    328.6     23.8
   core_clk  bridge      184.1    202.7    887      8    322.1    335.5    370.4     48.3
   core_clk  free            -        -    463      0    269.2    306.7    313.5     44.4
   core_clk: insertion 403.8 ps (limit 350), skew 134.6 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 209.7 ps (limit 350), skew 23.7 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk insertion, core_clk skew)

Spreading the spokes did not bring the routed tree to the figures of trial h.
On the tree database routed globally (``make tree-levels``), the engine's spokes end between 192 and 237 ps after
balancing, its tops drive their middles out between 245 and 316 ps and its leaves between 308 and 389 ps, so the latest
registers sit below the tops with the longest middle and leaf wires, while the mean of every region lies between 307
and 336 ps.
Balancing works on branch means and leaves that spread inside a subtree.
This is the third tree that misses the limits (R2 491 and 157 ps, R3 407 and 119 ps), so the miss stays in
``signoff/pending`` with its figure and cause.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - R3
     - R4
   * - setup, sign-off ``func`` SS
     - -4.4 ps, 1 endpoint
     - -7.5 ps, 2 endpoints
   * - hold, sign-off
     - -1.2 ps (FF, ``func``, ``scan_in[7]``)
     - -3.7 ps (the same path)
   * - output hold, sign-off ``shift``
     - -6.5 ps, 8 outputs (SS)
     - none
   * - data pin slew over 0.32 ns
     - 87 to 151 pins, worst 0.37 ns
     - 0 (TT), 3 (SS), 14 (FF), worst 0.327 ns
   * - hold buffers
     - 12,980 (11,712 tree step, 1,268 global routing)
     - 5,509 (3,798 tree step, 1,201 global routing, 510 ECO)
   * - ``core_clk`` insertion and skew, slow
     - 407.4 and 118.7 ps
     - 403.8 and 134.6 ps
   * - ``fab_clk`` insertion and skew, slow
     - 212.7 and 26 ps
     - 209.7 and 23.7 ps
   * - tree step and global routing
     - 44 and 35 minutes
     - 16 and 30 minutes
   * - detailed routing iterations
     - 22
     - 7

The last setup and hold misses have two causes read on the preview run: the ECO judged setup on estimates for the nets
it changed before its route redid every wire, and the flow SDC never times the scan inputs against the functional
clocks, as sign-off's ``func`` mode does.
The next step for both is in the flow: the ECO's route should keep the untouched wires once the incremental route
works, and the flow SDC should give ``scan_in`` its ``func`` budgets as well.

Sign-off
--------

``make -k signoff-run`` in the clone at 3eaa616 ran ``signoff run signoff/ccp.toml --record`` in 81 minutes, most of it
the exceptions audit of ``func`` at SS:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   OPEN  electrical   9 of 13 items passed, 710 s
   OPEN  slack        40 of 42 items passed, 716 s
           fail setup/func/SS: -0.007476 ns (at least 0), _146413_/QN to u_engine.c2_evict_match_q$_DFF_P_/D; 2 of 30670 endpoints miss
           fail hold/func/FF: -0.003716 ns (at least 0), scan_in[7] to u_bridge.u_req.entry_q[2][30]$_DFFE_PP_/SI; 1 of 30624 endpoints miss
   PASS  drc          3 of 3 items passed, 1259 s
   PASS  exceptions   3 of 3 items passed, 4856 s
   PASS  clocks       13 of 13 items passed, 4857 s
   PASS  sdc          22 of 22 items passed, 4858 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ccp (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna,
   levels, faults, record

``runs/signoff.csv`` is committed from this run.
The own checks on the final database (``make -k final-checks``) passed gate share (96.1%), SLVT share (14.5%), the
four-state check, scan shift, the enable slack of all six gates at every corner in both modes (worst setup 602.4 ps,
worst hold 142.0 ps) and the floorplan check, and failed the trunk report as above.
A release run was not made: sign-off refuses ``--release`` with ``--record`` and asks for the record in a run of its
own, so the release needs a second full run.

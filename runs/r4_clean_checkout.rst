R4: spread spokes, shift hold margin and the ECO stage, from a clean checkout
==============================================================================

R4 ran the whole flow in a clean clone of the repository with an empty build folder, at 8 threads and 12 for detailed
routing.
The clone started at 2f9504a with ``make route``; once the tree step's stamp was written it was brought to 2ad128c,
which changed only the global-routing hook, and ``make route`` went on from global routing.
After detailed routing it was brought to ff2523c (sign-off constraints and documents only), and ``make final`` ran the
ECO and the final stage.
Each stage is keyed by the content of its inputs, so a later ``make`` in the clone redoes nothing, and a clean checkout
of the last commit would rebuild the same databases at the same thread counts.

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

R3: the T3 tree to a routed database
=====================================

R3 ran ``make final FLOW_WORK=build/r3 FLOW_THREADS=8 ROUTE_THREADS=12`` from commit d586836, with
``flow/pre_grt.tcl`` as in 869aa94 (the double-spacing rule on the trunk only), which was changed in the checkout
before the run reached global routing.
It is not a clean-checkout run: its databases are in the build folder of the working checkout, and a later ``make``
would redo global routing, whose stamp holds the key of the earlier rule.
Every stage ran from synthesis, since the flow SDC of d586836 changed the synthesis key.
After the final stage, ``signoff run signoff/ccp.toml --only slack,electrical`` and ``--only clocks``, the trunk report
(``make trunk-report``) and ``make enable-slack`` ran on its final database; the rest of sign-off, the hand-off views
and the other own checks did not.

What changed against R2
-----------------------

- The tree of T3 trial g (``runs/t3_tree_trials.rst``): a distribution of its own below each gate, the spokes of each
  gate balanced, each domain balanced on its own, the mux driving the arm heads, SLVT mux and gates, clock nets on M6
  and M7.
- Scan chains stitched one gate's flops at a time.
- Hold repair at the tree step kept 30 ps off setup, and repair again after global routing (20 ps setup margin,
  20 ps hold margin).
- The shift constraints keep only a bound on paths from one domain's registers to the other's D pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - synthesis, floorplan, placement
     - 3, 1, 12
     - chains of 2,112 or 2,113 and 830 or 831 flops
   * - tree
     - 44
     - 683 tree buffers below the gates; before repair setup +29.9 ps and hold -46.9 ps at SS, hold -47.8 ps
       (TNS -25.1 ns) at FF on placement estimates; 11,712 hold buffers, then setup +48.7 ps and hold +11.2 ps
   * - global routing
     - 35
     - no overflow after 11 extra iterations; repair: 148 buffers for 94 slew misses, 617 setup endpoints under the
       margin (worst -45.6 ps) repaired, 1,268 hold buffers for 1,282 endpoints under the margin in 17 minutes
   * - detailed routing
     - 67
     - 34,178 violations after the first pass and 0 after 22 iterations; one M2 spacing marker against the keep-out
       obstruction stayed from the 7th to the 20th before it cleared; peak 36.7 GB
   * - final
     - 5
     -

Hold at the tree step
---------------------

Endpoints under 0 ps at the fast corner before repair (placement estimates, the flow SDC):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - memory inputs, ``core_clk``
     - 1,018
     - -47.8
   * - mesh port inputs
     - 302
     - -19.9
   * - fabric port inputs
     - 206
     - -20.7
   * - memory inputs, ``fab_clk``
     - 112
     - -7.7
   * - scan shift, Q to SI
     - 113
     - -9.1
   * - same-domain functional D pins
     - 8
     - -10.9
   * - ``scan_in`` ports
     - 2
     - -31.5

Stitching the chains by gate took the shift misses from 1,147 (worst -54 ps, T3 trial e) to 113 (worst -9.1 ps).
Yet the repair found 12,406 endpoints under its 20 ps margin and added 11,712 hold buffers, about as many as R2's
11,624.
Of the 11,364 buffers named ``hold*`` in the tree step's database, 8,995 drive only scan inputs and 580 scan inputs
and other pins: a Q-to-SI hop between neighbouring flops of one leaf holds by 0 to 20 ps at the fast corner, so the
margin, not skew, now sets the count.
The next step is a smaller margin for scan inputs, or the margin only where extraction can move the slack.

Clock trees, routed and extracted
---------------------------------

Trunk report on the final database (``make trunk-report``):

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        163.0    182.4   1973      0    327.5    340.3    357.4     29.9
   core_clk  engine      136.6    155.7   8586      0    328.5    349.4    407.4     79.0
   core_clk  sf          202.1    220.9    512      4    336.8    346.1    365.4     28.7
   core_clk  lc          185.2    204.6    256     10    342.1    351.0    364.1     21.9
   core_clk  bridge      186.4    205.5    887      8    348.0    365.0    397.1     49.1
   core_clk  free            -        -    463      0    288.7    327.8    353.1     64.4
   core_clk  domain          -        -         12699    288.7    348.2    407.4    118.7
   core_clk: insertion 407.4 ps (limit 350), skew 118.7 ps (limit 80), SRAM clock pins included
   fab_clk   fab          57.8     76.6   1562      8    188.8    199.2    212.7     24.0
   fab_clk   free            -        -    101      0    186.7    189.9    199.0     12.3
   fab_clk   domain          -        -          1671    186.7    198.6    212.7     26.0
   fab_clk: insertion 212.7 ps (limit 350), skew 26.0 ps (limit 80), SRAM clock pins included
   trunk report: FAIL (core_clk insertion, core_clk skew)

At the fast corner ``core_clk`` reads 285.5 ps of insertion and 102.9 ps of skew, and ``fab_clk`` 146.2 and 24.0 ps.
The region means lie within 25 ps of one another and every region but the engine keeps within 65 ps; the latest
registers sit below the engine tops whose spokes were routed round the spoke buffers stacked at the gate (T3 trial h).
The free-running registers run early (288.7 ps), because a free tap's mean hides its spread of 64 ps.

Sign-off
--------

``signoff run signoff/ccp.toml --only slack,electrical`` on the final database (R2's pending rows in place):

.. code-block:: text

   fail output_hold/shift/SS: -0.006453 ns (at least 0), u_fabric_port.fab_rsp_data[72]$_SDFFE_PP0P_/QN to fab_rsp_data[72]; 8 of 679 endpoints miss, by 0.02576 ns in all
   fail output_hold/shift/TT: -0.003513 ns (at least 0), ...; 4 of 679 endpoints miss, by 0.01001 ns in all
   fail output_hold/shift/FF: -0.002342 ns (at least 0), ...; 4 of 679 endpoints miss, by 0.006598 ns in all
   fail pending/hold/func/TT: nothing fails under the pending row ccp:slack:hold/func/TT: remove the row
   fail pending/hold/shift/TT: nothing fails under the pending row ccp:slack:hold/shift/TT: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row ccp:slack:hold/shift/FF: remove the row
   fail setup/func/SS: -0.00443 ns (at least 0), _146413_/QN to u_engine.c2_store_match_q[3]$_DFF_P_/D; 1 of 30670 endpoints miss
   fail hold/func/FF: -0.00116 ns (at least 0), scan_in[7] to u_bridge.u_req.entry_q[2][30]$_DFFE_PP_/SI; 1 of 30624 endpoints miss
   fail slew/func/SS: 151 pins over; worst place13535/A 0.3725 ns (at most 0.32)
   fail slew/func/TT: 87 pins over; worst _109345_/A1 0.3594 ns (at most 0.32)
   fail slew/func/FF: 105 pins over; worst _109345_/A1 0.3693 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Class
     - R2 (sign-off)
     - R3 (sign-off)
   * - setup, ``func`` SS
     - 384 endpoints, worst -59.5 ps, TNS -6.8 ns
     - 1 endpoint, -4.4 ps
   * - hold, ``func`` and ``shift`` TT
     - 49 endpoints, worst -36 ps
     - none
   * - hold, ``func`` FF
     - 278 endpoints, worst -64 ps
     - 1 endpoint, -1.2 ps (a ``scan_in`` port path)
   * - hold, ``shift`` FF
     - 291 endpoints, worst -64 ps
     - none
   * - output hold, ``shift``
     - none
     - 8 (SS), 4 (TT, FF) fabric outputs, worst -6.5 ps
   * - data pin slew over 0.32 ns
     - 139 to 258 pins, worst 0.44 ns
     - 87 to 151 pins, worst 0.37 ns
   * - ``core_clk`` insertion and skew, slow
     - 491 and 157 ps
     - 407 and 119 ps
   * - ``fab_clk`` insertion and skew, slow
     - 379 and 49 ps
     - 213 and 26 ps
   * - clock pins over 60 ps of slew at TT
     - 34 of 14,340, worst 201 ps
     - none, worst 51 ps
   * - hold buffers, tree step and global routing
     - 11,624 and none
     - 11,712 and 1,268

The output-hold misses in shift follow from building ``fab_clk`` for its own insertion: every port in shift counts from
the register nearest the mean ``scan_clk`` arrival, which is a ``core_clk`` register about 150 ps after the fabric
port's registers.
The fabric ports in shift need a reference of their own domain.
The one setup miss starts at a copy of the snoop queue read pointer that synthesis made, as in R2.

``signoff run signoff/ccp.toml --only clocks`` (59 minutes) passed every item but R2's pending row on clock slew,
under which nothing failed any more: clock pin slew at TT 51.0 ps at worst with no pin over 60 ps (R2: 201 ps, 34 pins
over), and port skew 54.0 ps for ``core_clk`` at SS (limit 58.8), 10.0 ps for ``fab_clk`` and 112.6 ps in ``shift``
(limit 500).

``make enable-slack`` with sign-off's parasitics passed: every enable of the six gates meets setup and hold at SS, TT
and FF in both modes, the worst setup being 605.5 ps (engine, ``func``, SS) and the worst hold 145.2 ps (fab, FF).

The rest of sign-off ran later as R3S (below). Not judged on this database: the hand-off views, the gate and SLVT
shares, scan shift and the four-state check, and the floorplan check.

Full sign-off on R3 (R3S)
-------------------------

``signoff run signoff/ccp.toml -j 6`` ran on R3's final database from the checkout at d8fdf02 and took 76 minutes.

.. code-block:: text

   FAIL  rebuilt      0 of 2 items passed
   FAIL  exceptions   2 of 3 items passed
           fail reasons: 1 of 14 exceptions have no reason (...): set_max_delay at constraints/ccp_shift.sdc:79
   FAIL  sdc          21 of 22 items passed
           fail read/shift: constraints/ccp_shift.sdc:25 from constraints/ccp_shift.sdc:40, ...: object 'NULL' not found
   SIGNOFF FAIL ccp (not signed off): 24 passed; failed: sdc, exceptions, rebuilt, record; open: slack, electrical;
   not applicable: frozen, antenna, levels, faults

DRC, LVS, the routing rules, static drop, power, gate-level simulation, equivalence, crossings, clocks and constrained
passed on R3, so the new tree and repair broke none of them.
The slack and electrical misses are the pending rows above.

- sdc: the shift constraints' trace of the clock domains reached nine clock cells whose outputs are left open, and the
  timer warned once for each. The trace now skips an output without a net (ff2523c); a session on R3's database then
  traced 12,677 ``core_clk`` and 1,663 ``fab_clk`` registers with no warning.
- exceptions: the line that the check names held a comment when it was read, because the shift constraints were edited
  in the checkout while the run was going, which moved the reset exceptions by three lines. The reset's
  ``set_max_delay`` has its reason on the line above, as in the ``func`` constraints, which passed.
- rebuilt: the committed views were R2's, and the hand-off views built in the checkout were a mix of R2's and R3's.
- record: ``runs/signoff.csv`` held R1's figures.

The check also noted that the hold-only false paths between the domains in shift lie inside one clock (``scan_clk``)
and need the project's proof: the constraints give it, with the floorplan check's scan chain domains item as its test.

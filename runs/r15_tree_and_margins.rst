R15: second layout of the mended RTL
====================================

R15 lays out the mended RTL again, from the tree step, with the tree and ECO settings of 0c07df1 and the global-routing
layer adjustment of 935e9a4.
It ran in a clone of 0c07df1 whose build folder was a copy of R14's, so synthesis, floorplan and placement are R14's
(their stage keys are unchanged), with one command:

.. code-block:: text

   make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record -j 10" HANDOFF_ADOPT=1

at the flow's pinned threads (8, 12 for detailed routing, 10 sign-off cores).
Its first global route, at the platform's 25% layer adjustment, stopped with GRT-0116 after its 30 extra iterations
(below).
``flow/pre_grt.tcl`` of 935e9a4 was then put into the clone, and the same command went on from global routing at 10:34.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - tree step
     - 09:37 to 09:49
     - 12 trunk buffers (R14 13: the bridge arm, 211 um, has one repeater); the spoke pass put delay buffers on 4
       spokes 28.8 to 36.9 ps short of their gate's latest (R14 14, from 20.5 ps); latest branch on placement
       estimates 324.6 ps (R14 341.8); hold buffers 2,328 and 618 (R14 2,816 and 701); after repair +35.1 ps setup
       and +7.5 ps hold at worst
   * - first global route (25%)
     - to 10:17
     - 30 extra iterations ended with 5 gcells one track over, between x = 151.6 and 163.0 um and y = 34.8 and 53.6
       um, just north of the keep-out's east half, the gcells that R14's route cleared only at its 28th iteration;
       GRT-0116
   * - global route (22%) and its repair
     - 10:34 to 10:57
     - no overflow between the 10th and 15th extra iteration; 1,003,246 um (R14 1,046,897); hold buffers 153 and 304;
       ``clock guides: 68 runs of 11 clock nets above the leaves moved to M6 and M7, 426.4 um``
   * - detailed route
     - to 11:57 at 12 threads, 36.1 GB
     - violations by pass 34,854, 4,857, 3,498, 148, 11, 10, 10, 0
   * - ECO extraction, repair and route of every wire
     - to 13:04
     - before the repair -32.2 ps setup (slow), -4.9 ps hold (fast), 5 slew pins (fast); after it +41.4 and +10.0 ps
       on placement estimates, no slew pin; 76 slew and 4 setup buffers, 6 and 157 hold buffers, no slew-step buffer;
       route violations by pass 35,146, 4,987, 3,718, 125, 8, 2, 2, 0
   * - fill, final report, GDS, views, own checks, sign-off
     - 13:04 to 14:13
     -

The cell density just north of the keep-out's east half (x = 140 to 168 um, y = 31 to 60 um) is 54% on the tree step's
database, against 37% north of its west half, and the nets that go round the keep-out cross there.
The lower adjustment gives each of those gcells about one track more.
A placement that spreads those cells was not tried.
The machine ran CI on a clean clone of 0c07df1 beside the tree step and the first global route, and nothing else.

Clock trees
-----------

The trunk report on the final database (``make handoff``, extracted, one session a corner) passes at every corner:

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        109.6    130.5   1973      0    263.4    284.9    299.5     36.2
   core_clk  engine      108.5    129.4   8587      0    283.4    310.8    331.4     48.0
   core_clk  sf          176.6    195.6    512      4    302.0    307.0    313.0     10.9
   core_clk  lc          136.3    155.9    256     10    281.0    293.8    308.8     27.8
   core_clk  bridge      161.6    182.5    887      8    293.6    309.2    334.9     41.3
   core_clk  free            -        -    463      0    271.9    286.8    309.9     38.0
   core_clk  domain          -        -         12700    263.4    305.3    334.9     71.5
   fab_clk   fab          58.0     77.2   1562      8    192.3    204.1    211.4     19.1
   fab_clk   domain          -        -          1671    188.5    203.4    211.4     22.9     (slow)
   core_clk: insertion 334.9 ps (limit 350), skew 71.5 ps (limit 80)      (slow)
   core_clk: insertion 270.9 ps (limit 350), skew 66.6 ps (limit 80)      (typical)
   core_clk: insertion 238.6 ps (limit 350), skew 64.9 ps (limit 80)      (fast)
   fab_clk: insertion 211.4 ps, skew 22.9 ps (slow); 168.3 and 23.2 (typical); 146.4 and 24.6 (fast)

Against R14 the latest ``core_clk`` register arrives 26.7 ps earlier at the slow corner (334.9 against 361.6 ps), and
the engine region's skew falls from 65.2 to 48.0 ps.
The mesh branch got no delay buffer, since its latest register was within one delay step (28 ps) of the target on
placement estimates, and on the final database it arrives 35.4 ps before the bridge's latest register.

Own checks and sign-off
-----------------------

Gate share 96.1% (13,777 of 14,341 flops), SLVT share 15.1% of 87,239 cells, the four-state check (768 cycles), scan
shift, the enable slack (6 gates, 2 modes, 3 corners), the floorplan and scan check and the trunk report pass.

Sign-off (``signoff run signoff/ccp.toml --record -j 10``, 13:10 to 14:13) ends:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/SS: nothing fails under the pending row ccp:electrical:slew/*/SS: remove the row
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.021132 ns (at least 0), u_engine.c2_valid_q$_SDFF_PN0_/QN to
           u_mesh_port.u_txdat.flit[197]$_DFFE_PP_/D; 9 of 30672 endpoints miss, by 0.05684 ns in all
   figures: ... synth_cells=83192 die_area_um2=52364 core_area_um2=51860 cell_area_um2=12300 wire_length_um=8.3916e+05
   power_mw=155.57 period_ns=1.176 setup_slack_ns=-0.021132 hold_slack_ns=0.005692 ...
   SIGNOFF FAIL ccp (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna,
   levels, faults, record

The electrical check fails only on the pending row of R14's slew misses: no pin is over the slew limit (worst 0.2886 ns
at SS), and the row is removed in the commit of this record.
Every other check passes: LVS, DRC (111 of 551 windows), routing, gate-level simulation, equivalence, crossings, the
constraint checks, clocks (clock pin slew 51.3 ps at TT, ``core_clk`` port skew 37.9 ps at SS), IR (2.39% VDD, 2.13%
VSS), power (155.6 mW at TT), bench, coverage and mutants.
Worst slack over both modes: setup -21.1 ps (``func``, SS; +18.6 ps in ``shift``), hold +5.7 ps (FF).

The setup misses are 9 endpoints at SS in ``func``: four tracker line-buffer bits and five ``txdat`` flit bits, the
worst launched by ``u_engine.c2_valid_q`` at 305.7 ps through a net of fanout 63 (130.8 ps on its BUFx6f) into a mesh
register clocked at 235.8 ps, after the sign-off derates.
The ECO had repaired setup to +41.4 ps on placement estimates for the changed nets, and its route of every wire took
62.5 ps, twice R14's 31 ps.
Setup, hold, power and drop are estimates, since paths through the memories use their typical-only views.

The picture of the final database is ``runs/r15_final.png``.
The views, ``runs/signoff.csv`` and the integration figures stay R12's, since R15 is not signed off.
R15's abstract has the same pin shapes as R14's, since R15 keeps R14's placement.

Left
----

- The 9 setup endpoints: an ECO on R15's routed database as a scripted stage, or a delay on the mesh branch in the tree
  step, since the mesh registers capture 31.9 ps before the engine's latest register launches.
- The route of every wire in the ECO costs 31 to 62 ps of setup, more than its margin predicts.

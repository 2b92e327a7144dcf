T4: the fourth clock tree, read on run R10's database
=====================================================

T4 read where run R10's ``core_clk`` tree loses its insertion delay and skew (410.4 and 99.7 ps at the slow corner,
routed and extracted, against the specification's 350 and 80 ps), changed the tree step and the global route step at
each cause, and judged the changes on R10's placement (``3_place.odb`` of a clean clone of 0bd0665, the same as R5's)
with the trunk report on global-routing parasitics.
Run R12 is the full flow with these changes (907b00d); its record is ``r12_fourth_tree.rst``.

Reading of R10's routed tree
----------------------------

A scratch script walked every leaf buffer of a region up to its gate on R10's final database with sign-off's extracted
``SS.spef``, slow corner, ``func`` SDC, and printed each buffer's input and output arrival and the half perimeter of
the net it drives.
The 100 latest ``core_clk`` registers all hang below one top of the engine (``top11``):

.. code-block:: text

   latest  earliest  regs | buffer (arrival in, out; half perimeter of its net)
   410.4   404.6    n35   | root in154 out179 h24 | clkbuf_delay_1 in182 out210 | spoke11 in210 out235 h123 | top11 in303 out347 h51 | middle60 in349 out377 h8 | leaf276 in378 out404 h15
   365.2   354.6    n36   | root in154 out179 h24 |                              | spoke3 in190 out219 h117  | top3 in244 out284 h86  | middle15 in291 out323 h34 | leaf93 in326 out354 h16

``spoke11`` and ``spoke3`` span about the same distance, but the wire of ``spoke11`` took 68 ps and that of ``spoke3``
25 ps.
The routed wires, read from the database by layer:

.. code-block:: text

   clknet_tree_engine_spoke11  M2 20.7  M3 67.2  M4 45.5  M5 5.4  M6 17.6  M7 19.0  total 175.4 um
   clknet_tree_engine_spoke3   M3 0.5   M4 3.2   M5 2.4   M6 90.1  M7 28.3  total 124.5 um

The global route had guided ``spoke11`` so: its guides on R10's ``5_1_grt.odb`` run 37 um on M4 at y = 74 um and 63 um
on M3 at x = 222 um.
``set_routing_layers -clock M6-M7`` (``CCP_CLOCK_LAYERS``) is a preference to the global router, not a bound: on R10's
global-route database 19 clock nets above the leaves have 67 runs of 3 um or more on M2 to M5, 644 um in all, among
them ``lc_spoke4`` (84 um, all of it on M4 and M5) and the engine's ``top2`` and ``top6``.

The other regions' late registers sit 8 to 27 ps after their region's mean, since the branches were balanced on their
means.
The bridge arm shows a third cause:

.. code-block:: text

   clkbuf_trunk_bridge_head  at 108.1  35.1   in  61 out  98
   clkbuf_trunk_bridge_run1  at 198.1  43.5   in 112 out 142
   clkbuf_trunk_bridge_run2  at 222.6 100.7   in 151 out 178
   gate bridge               at 222.6 102.9   CLK 179 GCLK 197

With a repeater every 90 um from the head, the 182 um arm got its second repeater 2 um ahead of the gate, a stage of
27 ps that drives only the gate.
The bridge was the latest branch in the tree step's balancing (mean 352.8 ps on placement estimates), so every other
branch of ``core_clk`` was padded towards it.

Changes
-------

- ``flow/trunk.tcl``: the repeaters of an arm are spaced evenly, at most ``CCP_TRUNK_SEGMENT`` (100 um) apart; the
  bridge and line cache arms get one repeater each, half way.
- ``flow/post_cts.tcl``: spokes and branches are balanced on the arrival that ``CCP_BALANCE_QUANTILE`` of their sinks
  reach, 1.0 (the latest sink), since the insertion limit binds the latest register.
- ``flow/clock_guides.tcl``, at the end of the global route step: every guide run of 3 um or more on M2 to M5 of a
  clock net above the leaves moves to M6 (horizontal) or M7 (vertical), widened by 1.2 um on each side, with a stack of
  guides from M2 to M7 at each end. On R10's ``5_1_grt.odb`` it moved the 67 runs of 19 nets (644 um); no such run was
  left.
- ``flow/trunk.tcl`` (907b00d, after trial D): each tree buffer and regional gate stands at the middle of the bounding
  box of what it drives instead of its mean, which bounds its longest wire.
- ``scripts/trunk_report.tcl`` with ``CHECK_GLOBAL_ROUTE`` stopped on a missing ``CCP_CLOCK_LAYERS`` outside the flow's
  make; it now reads that setting from ``flow/config.mk``.

Global-route probes
-------------------

Each probe loaded R10's ``4_cts.odb`` with the flow's rules (``flow/pre_grt.tcl``, ``pin_access``, the stage's
``global_route`` arguments), 3 threads.

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - the first global route alone
     - ``spoke11``'s guides already on M2 to M5 (18 guides on M2, 11 on M3, 12 on M4, 11 on M5, 6 on M6, 2 on M7), so
       the repair passes after it did not cause them
   * - incremental global route of the offending nets (driver pin disconnected and connected again between
       ``-start_incremental`` and ``-end_incremental``)
     - no guide changed
   * - layer adjustment 0.05 on M6 and M7 instead of 0.25
     - ``spoke11`` on M6 and M7, but 14 other nets above the leaves with more than 30 um below M6, among them
       ``lc_spoke2`` (95 um, all of it) and ``bridge_spoke1`` (88 of 91 um)

Neither setting bounds the layers, so the guides are moved after the global route.

Trials on R10's placement
-------------------------

Each trial ran the tree step (``do-4_1_cts``, ``do-4_cts``) at 3 or 4 threads beside run R11 and read the trunk
report on a global route of ``4_cts.odb`` (``CHECK_GLOBAL_ROUTE=1``, slow corner, extracted from the global route, so
the moved guides do not enter these figures).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest branch in balancing (placement estimates)
     - ``core_clk`` insertion / skew, global route (ps)
     - Hold before and after the tree step's repair, slow (ps)
   * - R10
     - mean balance, repeater every 90 um
     - bridge, mean 352.8
     - 410.4 / 99.7 routed and extracted (R10 at 37c5b5c)
     - not read
   * - AC
     - even repeaters, 95th percentile balance
     - engine 331.5, mesh 334.8 after one delay buffer
     - 369.9 / 67.8
     - -110.5 / +24.5
   * - D
     - even repeaters, balance on the latest sink
     - engine 335.2, mesh 339.5
     - 369.9 / 67.8 (the same delay buffers as AC)
     - -110.5 / +24.5
   * - F
     - D with every tree buffer and gate at the middle of its group's bounding box
     - bridge 321.1, engine 319.2
     - 340.2 / 62.7, trunk report PASS
     - -88.6 / +21.7

Trials AC and D, per region on global-routing parasitics:

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        151.8    171.4   1973      0    319.1    336.1    347.2     28.1
   core_clk  engine      114.8    135.9   8586      0    302.1    327.8    354.1     52.0
   core_clk  sf          192.3    212.0    512      4    328.2    336.5    369.9     41.7
   core_clk  lc          154.2    175.5    256     10    318.9    328.9    338.9     19.9
   core_clk  bridge      166.5    188.0    887      8    305.9    323.8    362.9     57.0
   core_clk  free            -        -    463      0    316.0    326.4    340.0     24.0
   core_clk: insertion 369.9 ps (limit 350), skew 67.8 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 225.5 ps (limit 350), skew 22.9 ps (limit 80), SRAM clock pins included

The latest sinks on that global route are three filter tag clock pins, whose spoke (78 um) took 30 ps of wire and whose
top 37 ps, and the bridge's registers west of x = 181 um, 80 to 120 um west of the bridge gate, reached through
``bridge_spoke1`` (76 um) and ``bridge_top1`` (98 um half perimeter):

.. code-block:: text

   sf      369.9 | root in213 out238 | spoke1 in241 out266 h78 | top1 in296 out333 h21 | leaf18 in335 out364 h4
   bridge  362.9 | root in189 out216 | spoke1 in220 out246 h76 | top1 in269 out307 h98 | leaf1 in320 out354 h15
   engine  354.1 | root in136 out163 | clkbuf_delay_3 in166 out194 | spoke10 in194 out219 h56 | top10 in232 out264 h64 | middle57 in278 out311 h26 | leaf270 in321 out351 h25

Skew falls within its limit on the global route; insertion stays 20 ps over it there.

The bridge gate stood at the mean of its six tops, 222.5 103.0 um, beside most of its registers, so the 8 leaves west of
x = 181 um waited on a 76 um spoke and a 98 um top net after an arm of 182 um; the filter tags' top drove its three
memory leaves at the end of a 78 um spoke.
A buffer at the mean of what it drives stands nearer the crowded side; at the middle of the bounding box it bounds the
longest wire, which is what the latest sink waits on.
Trial F moved every gate and tree buffer so (the bridge gate to 198.7 114.2 um, the engine gate from 132.4 97.5 to
120.8 96.4 um), and the tree step then added 6 spoke delay buffers instead of 16, since the spokes of a gate came out
nearly equal:

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        119.7    141.6   1973      0    277.5    309.9    319.7     42.3
   core_clk  engine      112.3    133.2   8586      0    297.3    316.2    340.2     42.9
   core_clk  sf          159.8    179.5    512      4    301.2    310.3    314.5     13.3
   core_clk  lc          152.1    172.8    256     10    300.8    311.3    323.6     22.8
   core_clk  bridge      159.4    181.6    887      8    302.1    327.3    339.9     37.8
   core_clk  free            -        -    463      0    310.1    318.9    323.1     13.0
   core_clk: insertion 340.2 ps (limit 350), skew 62.7 ps (limit 80), SRAM clock pins included
   fab_clk: insertion 231.7 ps (limit 350), skew 29.7 ps (limit 80), SRAM clock pins included
   trunk report: PASS

A fourth free-running tap, beside the filter gate, now takes 50 of the mesh tap's registers, since the nearest gate of
a free-running register decides its tap.
These readings carry the global router's lower-layer runs, which the moved guides take off the routed database; the
figure of record is R12's trunk report on the routed and extracted database.

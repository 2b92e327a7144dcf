R22: the clock trim after the last route
========================================

R22 takes R21's build folder up to the second ECO's routed database (``5_6_eco_fix.odb``; the RTL of f9bddb8, the
flow of 8b0e5c1, whose stage keys up to the second ECO equal those of 308e925) and runs the stages after it with the
clock trim in the chain, at the flow's pinned 8 threads, in two makes:

- first with ``flow/clock_trim.tcl`` as it stood before its walk of the clock network moved to
  ``scripts/clock_network.tcl``, adopting the new views (06:37 to 07:48):

  .. code-block:: text

     make clock-trim
     make -k -j 5 signoff picture-final HANDOFF_ADOPT=1

- then at 308e925, whose clock trim has a new stage key, without ``HANDOFF_ADOPT``, so that sign-off's ``rebuilt``
  check compares the views committed in 308e925 with the ones that the make rebuilt (07:49 to 08:55, beside the
  CI of 308e925):

  .. code-block:: text

     make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--record -j 8"

Nothing before the clock trim ran again: ``make -n eco-fix`` found the second ECO's stamp current.
The second make's clock trim printed the same lines as the first's and wrote the same database byte for byte
(``5_7_clock_trim.odb`` and ``6_final.odb``, md5 e74e0ca68e6bb117d0754b8f31b41514), and the views it rebuilt equal the
committed ones byte for byte.
Its sign-off run (08:09 to 08:55) gave SIGNOFF PASS with 29 checks, every figure of its ``report.json`` equal to the
first run's but the RTL simulation's time (3.5 s against 3.4 s), and the same ``runs/signoff.csv``; ``make
final-checks`` passed, the trunk report at every corner among them, and the make ended without an error.
The figures below are those of both makes.

Why
---

In R21 the second ECO's route of every wire drew the clock nets again and took ``core_clk``'s latest engine register
at SS from 350.0 ps (R19, after the first ECO's route) to 352.5 ps, over the 350-ps limit of the trunk report.
The tree was balanced on placement estimates, and each route after it moves the leaves' arrivals by a few ps either
way, so a tree built to the limit misses it by chance after its last route.

R21's final database was read in an OpenROAD session of its own (a script that is not committed: the trunk report's
loading and extraction at the slow corner, then a walk up the clock path of each clock pin over 340 ps), which gave the
clock path of the latest register and the cells of another threshold on the paths of those pins:

.. code-block:: text

     clkbuf_tree_engine_leaf262               BUFx24_ASAP7_75t_SL      out 340.9 fanout 37
     clkbuf_tree_engine_middle60              BUFx24_ASAP7_75t_SL      out 308.8 fanout 4
     clkbuf_tree_engine_top11                 BUFx24_ASAP7_75t_SL      out 254.9 fanout 5
     clkbuf_tree_engine_spoke11               BUFx24_ASAP7_75t_SL      out 211.7 fanout 2
     clkbuf_delay_5                           BUFx2_ASAP7_75t_L        out 186.0 fanout 2
     clkbuf_tree_engine_root                  BUFx24_ASAP7_75t_SL      out 155.5 fanout 13
     u_clock_ctrl.u_gate_engine/u_icg         ICGx2_ASAP7_75t_SL       out 127.9 fanout 2
     clkbuf_trunk_engine_head                 BUFx24_ASAP7_75t_SL      out 98.2 fanout 2
     u_clock_ctrl.u_mux_core/u_mux            AO22x2_ASAP7_75t_SL      out 52.2 fanout 6
   non-SLVT on late paths: clkbuf_delay_5 BUFx2_ASAP7_75t_L n=113 max=352.467743
   non-SLVT on late paths: clkbuf_delay_2 BUFx2_ASAP7_75t_L n=71 max=344.44986

The trunk, gates and tree buffers are SLVT already, so swapping the latest leaves' buffers, the step that R21's record
named, has nothing to swap.
The only cells of another threshold on those paths are the balancing delay buffers that ``flow/post_cts.tcl`` put ahead
of early spokes on placement estimates: after routing, ``spoke11``, which had been early, is the latest.
The kit's LEF gives ``BUFx2_ASAP7_75t_L`` and ``BUFx2_ASAP7_75t_SL`` the same size and pin shapes, and they differ only
in their threshold layers (``LVTN``, ``LVTP`` against ``SLVTN``, ``SLVTP``), so the swap needs no wire.

Clock trim
----------

``flow/clock_trim.tcl`` reads each clock pin's late rise arrival in the functional mode at SS, as the trunk report does,
and for the latest pin over ``CCP_TRIM_INSERTION`` (345 ps) swaps the LVT or RVT repeater nearest to it on its clock path
for its SLVT twin, guarded for hold and setup at both corners and for skew (``doc/plan.rst``, Timing repair).
Its log (``5_7_clock_trim.log``):

.. code-block:: text

   clock trim: 14389 clock pins behind core_clk and fab_clk
   clock trim before: core_clk insertion 352.5 ps, skew 77.0 ps at the slow corner
   clock trim before: fab_clk insertion 213.2 ps, skew 24.9 ps at the slow corner
   clock trim pass 1: clkbuf_delay_5 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for u_engine.frsp\[180\]$_SDFFCE_PP0P_/CLK at 352.5 ps, 575 clock pins behind it; now core_clk insertion 349.6 ps
     hold behind it 10.7 ps (10.7 before)
     setup behind it 35.3 ps (39.9 before)
     slow hold 34.2 ps (34.2 before)
     slow setup 35.3 ps (36.4 before)
     fast hold 8.7 ps (8.7 before)
     fast setup 294.0 ps (291.8 before)
   clock trim after: core_clk insertion 349.6 ps, skew 74.1 ps at the slow corner
   clock trim after: fab_clk insertion 213.2 ps, skew 24.9 ps at the slow corner
   clock trim: u_engine.u_tracker.g_buffer\[2\].line_q\[75\]$_DFFE_PP_/CLK at 349.6 ps stays over the target of 345.0 ps, with no repeater left to swap on the paths of the pins over it
   clock trim: 1 repeaters swapped to SLVT

Its arrivals before the swap equal the trunk report's on R21's final database (352.5 and 77.0 ps, 213.2 and 24.9 ps).
The first trial read -4.6 ns of setup after the swap: the timer's incremental update after a case analysis had been
taken off was wrong, and a session without case analysis read a change of -1.1 ps for the same swap.
The script therefore runs a full update of the timer after each change of the case analysis and each swap.

The swap gains 2.9 ps at the latest register and 2.9 ps of skew.
The latest register is now behind ``spoke4``, whose path (``doc/plan.rst``, Clock budget) has no repeater of another
threshold, so 349.6 ps is what the trim can reach on this tree: 0.4 ps under the limit, not the 5 ps that the target
asks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - clock trim: extraction, swaps
     - 06:37 to 06:41, and 07:49 to 07:54 in the second make
     - one swap, above
   * - fill, final report, GDS
     - to 06:45, and to 08:00
     -
   * - hand-off views, own checks, sign-off run
     - 06:45 to 07:48, and 08:00 to 08:55
     - SIGNOFF PASS; trunk report passes

Sign-off
--------

The full sign-off run of the first make (``--record``, sign-off's default cores, 06:53 to 07:48) on R22's final
database, with the views that the same make adopted (``HANDOFF_ADOPT=1``):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  drc          3 of 3 items passed, 752 s
   PASS  routing      6 of 6 items passed, 859 s
   PASS  clocks       13 of 13 items passed, 3250 s
   SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, levels, faults, record

(nine of the 29 checks shown).
In the first make ``signoff/pending`` still held the ``trunk-report`` row, a project key that sign-off does not judge;
the row left once the trunk report passed, and the second make ran with an empty ``signoff/pending``.
Setup is +35.3 ps at worst (``func``, SS, ``u_engine.c2_kind_q[2]`` to ``u_engine.frsp[161]``, whose capture is behind
the swapped buffer: the trim's log reads 35.3 ps there; ``shift`` +64.5 ps), against +36.4 ps in R21, and hold +8.7 ps
(FF, both modes), as in R21.
The worst data pin slew is 0.2688 ns (``place17069/A``, SS), routing has 0 violations and 0 shorts, and the DRC deck
found no marker on its 111 windows.
The clock pin slew is 44.6 ps at worst (TT), and ``core_clk`` port skew 26.3 ps at worst (FF) against 58.8 ps.
The static drop is 2.39% on VDD and 2.13% on VSS, and the workload draws 155.3 mW at TT (estimates).
The bench passes 17 of 17 items (66 fills per 1,000 cycles, 110.6 cycles from request to CompAck in the workload run),
coverage is 99.64% of lines and 99.66% of branches, mutants are 90% caught (100% of control; survivors 10, 21 and 22,
as in R21), and gate-level simulation passes 24 of 24 runs.
Of ``runs/signoff.csv`` only the setup slack changes against R21 (0.036415 to 0.035291 ns), and the power figure is
written with one more digit (155.301 mW).
The own checks of ``make final-checks`` pass: floorplan and scan, gate share 95.9% (13,777 of 14,359 flops), SLVT 4.4%
of 89,058 cells, scan shift, enable slack at 569.4 ps of setup and 131.3 ps of hold at worst, xcheck, and the trunk
report at every corner; the command ended without an error.

Trunk report
------------

The trunk report of ``make handoff`` at the slow corner, with the clock path of each domain's latest pin that the
report prints from this commit on (run again with the new script on the same database):

.. code-block:: text

   clock     region    gate_in gate_out  flops  srams      min     mean      max     skew
   core_clk  mesh        138.9    158.2   1973      0    293.6    312.4    319.9     26.3
   core_clk  engine      107.3    127.9   8587      0    275.5    325.0    349.6     74.1
   core_clk  sf          169.3    188.6    512      4    305.3    310.5    327.1     21.8
   core_clk  lc          143.8    164.2    256     10    291.3    300.5    308.1     16.8
   core_clk  bridge      155.7    175.7    887      8    285.4    311.1    339.2     53.8
   core_clk  free            -        -    481      0    292.6    300.9    316.0     23.4
   core_clk  domain          -        -         12718    275.5    320.0    349.6     74.1
   core_clk: insertion 349.6 ps (limit 350), skew 74.1 ps (limit 80), SRAM clock pins included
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
   fab_clk   fab          57.1     76.1   1562      8    191.0    202.6    213.2     22.2
   fab_clk   free            -        -    101      0    188.4    192.8    195.5      7.1
   fab_clk   domain          -        -          1671    188.4    202.0    213.2     24.9
   fab_clk: insertion 213.2 ps (limit 350), skew 24.9 ps (limit 80), SRAM clock pins included
   trunk report: PASS

At the typical corner ``core_clk`` reads 282.3 ps and 68.3 ps, and at the fast corner 247.8 and 65.7 ps, as in R21:
their latest registers lie behind other spokes.
``fab_clk`` reads 169.8 and 25.0 ps typical and 147.6 and 26.3 ps fast.
``make final-checks`` passes every own check, the trunk report at all three corners among them.

Hand-off
--------

The hand-off views were written from the new final database and adopted into ``views/``: the six Liberty models change
in their clock-tree arcs and clock-to-output delays (138 lines), and the LEF abstract is unchanged.
In the first make, ``make handoff`` did not copy the new ``6_final.gds`` to ``build/handoff/ccp.gds``, whose date
stayed R21's: make had read the GDS's date before the final stage rewrote it, and the GDS's own rule runs no recipe, so
make kept the old date.
Each view now also depends on the final stage's stamp (``flow/handoff.mk``, 308e925), and in the second make the
hand-off GDS equals ``6_final.gds`` byte for byte.
Sign-off reads the flow's ``6_final.gds``, not the hand-off copy.

Left
----

- ``core_clk`` insertion at SS is 349.6 ps, 0.4 ps under the limit, and the trim has no repeater left on the latest
  register's path. Any later route of the clock nets, or a further ECO, could take it over again; more margin needs the
  tree itself (a shorter engine ``spoke4``, or one level less).
- Sign-off's DRC runs the deck on 111 of the die's 551 windows, as the tool draws them.
- The second ECO's obstruction covers only the one marker that sign-off found on R19.

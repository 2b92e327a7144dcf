B1: bench of the port repairs
=============================

Six faults of the RTL at 0a40474 were found at the ports after freeze.
Each is mended at its cause in its own commit, and each has a directed test in ``tb/ccp_tb.sv`` that fails on the RTL of
0a40474 and passes on the mended RTL.
B1 is the bench, coverage and mutants run on the mended RTL (commit 71939f6 with the documents and self-test of the
commit that adds this record), and the directed tests run on the RTL of 0a40474.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule broken
     - Mend
   * - responses lost after a fabric reset in mid-traffic
     - every request accepted after a reset is answered
     - ``ccp_bridge_rsp``: ``group_open_q`` and ``skip_q`` are cleared with the core-side pointers (b14595a)
   * - replayed store granted SC merged without ownership
     - a fill granted SC is installed S and the store then issues CleanUnique
     - ``ccp_engine``: a store with complete data is merged at its install only if the fill is UC or UD, and an SC fill
       then goes through CleanUnique to the commit (d01f451)
   * - ``fab_req_ready`` low for good after two close core resets with a slow ``fab_clk``
     - both sides of the bridge stop before either side clears its pointers
     - ``ccp_bridge_reset``: stop is a register of its own and rises only after the previous acknowledge has fallen
       (dd9ba27); ``ccp_fabric_port``: the code 1 word waits for the end of the tag walk (71939f6)
   * - snoop answered at edge 8 beside a copy-back of another set
     - a snoop is answered within 7 ``core_clk`` cycles
     - ``ccp_engine``: beat 1 of a copy-back comes from ``port_q``, so the line port cannot hold it into a snoop's slots
       (b203f6b)
   * - ReadShared whose fill arrives during a fabric reset records a fabric copy
     - an orphaned ReadShared records no fabric copy
     - ``ccp_bridge_reset``: ``fab_orphan`` is a level from the cycle in which the core side sees the fabric reset (44d618b)
   * - request registers loaded from the FIFO slot that the fabric side is writing
     - the crossing reason of ``u_bridge.u_req.entry_q`` in ``signoff/ccp_design.toml``
     - ``ccp_engine``: ``fabric_head_q`` and ``fabric_next_q`` load only from a pushed word (fd0cd7a)

The crossing entry of the reset handshake now names ``u_bridge.u_reset.stop_q``, and the Yosys netlist of the mended RTL
has it as a flop that drives the fabric side's synchronizer.
Sign-off's crossings check reads the final database and has not run on the mended RTL yet (run R14).

Directed tests on the RTL of 0a40474
------------------------------------

The bench of this commit was built by Verilator with the RTL of 0a40474 and without the gate checks, as sign-off builds
it, and each new test was run alone with the default seed.
The fault in the request registers cannot be seen at the ports, since the registers are masked by their valid flags, so
the gate checks (``tb/ccp_gate_checks.sv``) test it instead, in the fabric run.

.. list-table::
   :header-rows: 1

   * - Test, run of ``design.json``
     - First error on 0a40474
   * - ``fabric_restart``, with ``reset_fab,orphan_fill +seed=3``
     - ``fabric reset 110 cycles into paced read data: ReadOnce of line 0002501100 (id 30), accepted after the restart,
       got no response in 1500 cycles`` (12 errors)
   * - ``replay_shared``, with ``snoops,compack,compack_idle``
     - ``write completion for id 4: line 0002501100: store completed while the home records the port as SC, so its bytes
       were merged without ownership`` (12 errors)
   * - ``slow_fabric_resets``, with ``reset_both``
     - ``core reset 5 fab_clk cycles after another at 83 MHz: 4000 core_clk cycles after the second reset, no code 1 word
       has followed it and fab_req_ready is 0`` (5 errors)
   * - ``snoop_copyback``, with ``latency``
     - ``snoop 1 to line 0002504920 answered after 8 cycles, beyond the bound of 7 without contention`` (6 errors)
   * - ``orphan_fill``, with ``reset_fab,fabric_restart +seed=3``
     - ``orphaned ReadShared with its fill released -62 cycles from the end of the fabric reset: line 0002501100 was
       invalidated toward the fabric, so a fabric copy was recorded`` (9 errors)
   * - gate checks, ``fabric``
     - ``fabric_head_q loaded from the request FIFO without a pushed word`` at 409.248 ns

The faults are timing windows, so each test sweeps its timing with a fixed seed, and only some of its rounds hit the
window on 0a40474 (for example 4 of 16 rounds in the first form of ``fabric_restart``).
A change to the bench's own timing can move those rounds, which is why ``make bench-selftest`` keeps a faulty copy for
each fault (``tests/cases/bench/*.patch``, the mend taken back) and expects its test to fail with the message above.
It passed, with all twelve runs passing on the sources with the gate checks built in and every faulty copy failing.

The checkers grew with the tests, and stay true of every run:

* the reference model rejects a write completion while the home records the port as neither UC nor UD, unless the
  store's bytes have already left in dirty data or were dropped;
* the fabric model rejects an invalidation of a line whose only ReadShared was orphaned more than 4 ns before its fill
  was served, and the run ``reset_fab +seed=3`` fails on 0a40474 through this check alone;
* the mesh home holds a snoop to 7 cycles when the ports show no contention at edge 0, which the ports can show only for
  a subset of the snoops that the specification bounds (snoops that may need an invalidation are left to the paced
  latency tests, and the random runs, whose traffic keeps every set busy, hold none to the bound);
* the bench can change the ``fab_clk`` period inside a run, at a rising edge, for the slow-fabric reset pairs.

Function checks
---------------

``make function`` (``signoff run signoff/ccp.toml --only lock,design,bench,coverage,mutants``) on the mended RTL took 2
minutes 23 seconds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 141 s
   figures: bench_lookups_per_100_cycles=100 bench_state_lookups_per_100_cycles=50 bench_fills_per_1000_cycles=66
            bench_snoop_latency_max_cycles=6

.. list-table::
   :header-rows: 1

   * - Figure
     - 0a40474 (R12)
     - mended RTL
   * - twelve bench runs, simulated time
     - 2.06 s
     - 2.32 s
   * - lines and branches covered
     - 99.6% and 99.7%
     - 99.63% and 99.66%
   * - mutants caught, all and control
     - 90% and 100%, survivors 8, 10 and 21
     - 90% and 100%, survivors 8, 10 and 21
   * - longest snoop response, ``test=latency``
     - 7 cycles
     - 6 cycles
   * - synthesized cell area at the floorplan
     - 10,481 um2
     - 10,523 um2, the same 280.26 x 186.84 um die

The mutant draw is unchanged, so the survivors keep their numbers and their cover (README).
Gate-level simulation, equivalence, crossings and every layout check wait for the layout of the mended RTL (run R14).

Not run
-------

A copy-back that starts after a snoop's edge 0 can still spend the ``txdat`` credits that the snoop found there, since the
engine cannot see the credit count, and with two or three credits at edge 0 the snoop's data would then wait for their
return.
This follows from reading the arbitration and was not tested, since the bench's home grants more credits.

The Murphi models were not changed or run: their home grants only UC or UD for ReadUnique and their fabric reset
orphans at once, so they could not have shown faults 2 and 5.
The sign-off bench's random runs were not run at other seeds.
``make lint`` stops on the two LVT cells that the RTL instantiates (``ICGx2_ASAP7_75t_L``, ``AO22x2_ASAP7_75t_L``),
for which the kit has no Verilog model, on 0a40474 as on the mended RTL; with stub models outside the repository both
gave the same 15 warnings.

F1 and F2: bench and mutants
============================

F1 ran the twelve bench runs and the mutants on commit 89254ff.
The bench passed, but mutants fell one short of the bar over all modules.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 37 s
   FAIL  mutants      1 of 2 items passed, 153 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Six mutants survived: 2, 8, 10, 11, 21 and 99.
Each was simulated beside the unmutated RTL with the same inputs, comparing every output in every cycle.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 2
     - full flag of the stream toward the fabric compares the wrong Gray bit
     - caught in F2: the credits run fills the 64-word stream at three pointer positions before draining it
   * - 11
     - one bit of one filter set's round-robin state stuck
     - caught in F2: the fabric run predicts filter and cache victims in all 256 sets
   * - 8
     - the mesh gate's wake on a link change inverted
     - survives: it keeps the mesh gate open, and only flit timing changes, which the specification does not bound from
       below
   * - 10
     - a redundant zero check before the fabric side of the bridge restarts
     - survives: the pointers always read zero on the fabric side first
   * - 21
     - a tag macro's enable stuck on
     - survives: it adds only reads whose data nothing uses
   * - 99
     - CompDBIDResp's effect on a store entry's ownership flag
     - survives: only a home that answers CleanUnique or ReadUnique with CompDBIDResp, against the protocol, reaches it

F2, on commit 43971e9, passed both bars:

.. code-block:: text

   all: 27 of 30 caught (90%, at least 85%)
   control: 19 of 20 caught (95%, at least 70%)

Coverage and gate-level simulation were not run.

Survivors on the frozen RTL
---------------------------

On the frozen RTL (commit a379c17) the function run drew the same mutants and left 8, 10, 21 and 99 alive, with 27 of 30
caught over all modules and 19 of 20 in control logic.
Each was simulated again beside the unmutated RTL in all twelve runs, comparing every output in every cycle.

Mutant 99 is now caught by ``test=stray``, which runs after ``test=reset_core`` in one run.
There the home answers a store's CleanUnique with CompDBIDResp, against the protocol.
The specification names no answer of the port to that message, but CompDBIDResp carries no state, and a write completion
is sent only once the store's bytes are in a line held M, which only Comp or CompData can make unique.
The store must therefore not complete before the core reset that ends each case.
The case runs behind zero to seven fills held open at the home, so that the store's request takes each tracker entry in
turn, because the mutant changes the condition of one entry (entry 1 in this draw).
A ReadUnique answered the same way runs once.
On the mutant the store behind one held fill is merged and completed:

.. code-block:: text

   BENCH ERROR at 11050.284 ns: CompDBIDResp to CleanUnique behind 1 held fills: the store to line 0002503847 completed, though the home never made the line unique

``tests/cases/bench/compdbid_ownership.patch`` makes every entry take CompDBIDResp as a grant, and the bench selftest
shows ``test=stray`` failing on that copy.

The other three change nothing that the specification defines at the ports.
Mutant 10 is equivalent, and mutants 8 and 21 break rules of the plan that only a check inside the design can see (see
Gate and tag macro checks below).

Mutant 8 inverts the term that wakes the mesh gate when ``mesh_rxlinkactivereq`` changes.
The link activation registers, the credit counters and the input registers run free, so no register behind the mesh gate
depends on the state of a link, and the term decides nothing there.
Inverted, it is high in every cycle in which the request is steady, so the gate stays open almost always.
A flit that the engine offers in the first cycle of its own wake (the request of a new tracker entry, say) then leaves one
cycle earlier, and in the cycle after a change of the receive link a flit could leave one cycle later.
Beside the unmutated RTL the outputs differ in every run, but only in when flits leave.
The worst snoop response of ``test=latency`` is 6 cycles instead of 7, and the workload's fill round trip 110.3 cycles
instead of 110.6.
The specification bounds the snoop response from above only, bounds no other flit's timing, and shows no gate at the ports.
Every order of flits and snoops that the shifted timing makes is one whose outcome the collision table gives, and the bench
checks it, so no test at the ports can tell the mutant from the design.
The gate is still open on an idle port, where the plan has it closed.

Mutant 10 removes the write-data pointer from the zero check before the fabric side of the bridge restarts.
The fabric side leaves its acknowledge state when the core side's stop flag falls and the core-side pointers, seen through
their synchronizers, read zero.
The core side reaches its clear state only after that acknowledge, clears its pointers at the first clocked edge there,
and lowers the stop flag three clocked edges later, when it leaves.
Pointer and flag cross through two-flop synchronizers on the same ``fab_clk``, so the fabric side sees the pointer at zero
no later than the flag's fall, and the term never decides the restart.
No output differed in any cycle of the twelve runs.
The lead of three ``core_clk`` cycles (3.5 ns) is also longer than a ``fab_clk`` period, so a synchronizer bit that settles
a cycle late does not change the order.

Mutant 21 holds the enable of one cache tag macro (way 1) high.
Every write to a tag macro raises enable together with write, so the mutant adds reads and no write.
The engine uses tag words only in C2, and a lookup reaches C2 only from a cycle in which it issued with all six tag macros
enabled at its set, so an extra read reaches no output.
No output differed in any cycle of the twelve runs.
Macro pins are not ports, so no test at the ports can see the mutant, but the plan's pipeline has no tag read outside
C1.
The mutants check sets such a mutant aside as a read that no output uses, but that analysis does not finish on this
design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 8
     - mesh gate's wake on a change of ``mesh_rxlinkactivereq`` inverted
     - no change at the ports but flit timing; the mesh gate stays open at rest
   * - 10
     - write-data pointer dropped from the zero check before the fabric side restarts
     - equivalent: the handshake order makes the term redundant, and no output differs
   * - 21
     - enable of cache tag macro way 1 stuck at 1
     - no change at the ports; extra reads that no lookup uses
   * - 99
     - CompDBIDResp to a store's entry sets its ownership flag
     - caught by ``test=stray``

The run with ``test=stray`` (``signoff run signoff/ccp.toml --only lock,design,bench,coverage,mutants``, 4 cores, on the
frozen RTL) passed both bars:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 280 s
           note: survivor 8 (all): rtl/ccp_mesh_port.sv:259: u_mesh_port.rx_request_q inverted in 'mesh_rxlinkactivereq != rx_request_q', in the logic of u_mesh_port.link_change
           note: survivor 10 (all): rtl/ccp_bridge.sv:82: u_bridge.u_wdat.core_pointer_zero stuck at 1 in 'rsp_core_zero && req_core_zero && wdat_core_zero', in the logic of u_bridge.u_reset.core_pointers_zero
           note: survivor 21 (all): rtl/ccp_sram_256x34.sv:10: u_engine.u_line_cache.g_way[1].u_tag.enable stuck at 1 at pin ce_in of u_engine.u_line_cache.g_way[1].u_tag.u_ram

.. list-table::
   :header-rows: 1

   * - Bar
     - Before ``test=stray``
     - After
   * - all modules (at least 85%)
     - 27 of 30 caught
     - 27 of 30 caught
   * - control logic (at least 70%)
     - 19 of 20 caught
     - 20 of 20 caught

The equivalence of 8, 10 and 21 rests on the reasoning above and on the twelve runs compared side by side, not on a proof.
Gate-level simulation of the new tests was not run.

Gate and tag macro checks
-------------------------

Mutants 8 and 21 change the design, only not at its ports.
Mutant 8 keeps the mesh gate open on an idle port, while the plan (Units and internal interfaces) makes each gate's enable
register the OR of wake flags built from the units' own registers, the gate's force bit and the domain's reset.
Mutant 21 reads cache tag way 1 in cycles with no lookup in C1, while the plan's lookup pipeline reads tags in C1, writes
them in C4, and lets only lookups and the tag walk after a core reset write them.

``tb/ccp_gate_checks.sv`` checks these rules from inside the design.
It is bound into ``ccp_tb`` and reads the six enable registers of ``ccp_clock_ctrl``, the engine's ``c2_valid_q`` and
``walk_q``, and the ``ce_in`` and ``we_in`` pins of the six tag macros.
The sign-off bench may not reach inside the design.
With one hierarchical reference in ``ccp_tb`` the design check fails:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/ccp_tb.sv:165 dut.u_clock_ctrl

So design.json leaves the file out, and ``scripts/bench_selftest.sh`` builds it into every copy that it builds and runs
all twelve runs of design.json with it.
The only change to the sign-off bench is a count of rest points, raised at the end of each ``quiesce``.
A rest point is a moment at which the home and fabric models have no open transaction and neither port has moved for 64
cycles.
GATE_FORCE is taken from the port: a CfgWrite to address 0x04 and its CfgAck, cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Source
     - Faulty copy in ``tests/cases/bench/``
   * - rest
     - at each rest point every enable register equals its GATE_FORCE bit; with its bit set, the bridge gate was open in
       one of the last 15 cycles
     - plan, Units and internal interfaces; interface, Configuration (GATE_FORCE, PACE den of at most 15)
     - ``mesh_link_wake.patch`` (mutant 8), ``sf_gate_force.patch``
   * - mesh wake
     - a flit or credit on a mesh input at an edge sets ``en_mesh_q`` at that edge
     - plan, Clock trunk and regional gates
     - ``mesh_credit_wake.patch``
   * - tag read
     - a tag macro read in a cycle in which its gate is open is followed by a lookup in C2
     - plan, Lookup pipeline (C1)
     - ``cache_tag_enable.patch`` (mutant 21)
   * - tag write
     - a tag macro written in a cycle in which its gate is open is in the tag walk, or two cycles after a lookup in C2
     - plan, Lookup pipeline (C4, only a lookup writes tags); interface, Core reset (tags cleared after release)
     - ``tag_walk_rewrite.patch``

Each patch is applied to a copy of the sources, and the selftest requires its run to fail with the check's message.
In each of these runs the gate checks gave every error, and the port-level checks of the bench none:

.. code-block:: text

   link_wake, test=latency:     BENCH ERROR at 621.516 ns: port at rest: the mesh gate enable is 1 with its GATE_FORCE bit 0
   credit_wake, test=credits:   BENCH ERROR at 353.976 ns: mesh flit or credit taken while the mesh gate stays closed at the next edge
   sf_force, test=config:       BENCH ERROR at 3456.852 ns: port at rest: the sf gate enable is 0 with its GATE_FORCE bit 1
   tag_enable, test=latency:    BENCH ERROR at 346.920 ns: tag macro of cache way 1 read with no lookup in C1
   walk_rewrite, test=latency:  BENCH ERROR at 345.744 ns: tag macro of cache way 0 written outside the tag walk and C4

On the sources all twelve runs pass with the gate checks, which judged 4 to 252 rest points a run.

The plan leaves three things open, and the checks take the weakest reading.
It gives no time within which a unit's registers empty after the last port event, so no count of idle cycles after which
a gate must be closed, and the rest check is made only at the bench's rest points, whose 64 quiet cycles are the bench's
own figure.
A gate that closes later than that, or opens and closes again while the port rests, is not judged.
It does not say in so many words that the tag macros are idle outside C1, C4 and the walk, and the tag checks take the
pipeline table as complete.
It gives no cycle from which a forced gate must be open after CfgAck, so GATE_FORCE is judged at rest points only, and the
bridge gate with its bit set is not compared with the PACE pattern.

The sign-off run after the change, ``signoff run signoff/ccp.toml -j 4 --only lock,design,bench,coverage,mutants`` (235 s),
and ``scripts/bench_selftest.sh`` with 4 jobs (222 s) both passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        17 of 17 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 232 s
   SIGNOFF PARTIAL ccp (not signed off): 5 passed; not run: gatesim, ...
   gate checks: 655 rest points judged on the sources
   bench selftest: PASS

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off mutants check, before and after
     - Bench selftest with the gate checks
   * - 8
     - survivor
     - caught by the rest check (``mesh_link_wake.patch``)
   * - 10
     - survivor
     - not caught; equivalent, as argued above
   * - 21
     - survivor
     - caught by the tag read check (``cache_tag_enable.patch``)

The sign-off check still counts 8 and 21 as survivors, 27 of 30 over all modules and 20 of 20 in control logic, because
its bench stays at the ports.
The gate checks ran only on the RTL, not on a netlist.

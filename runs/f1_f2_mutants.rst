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

The other three are equivalent with respect to what the specification defines at the ports.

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
checks it, so no test written from the specification can tell the mutant from the design.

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
Macro pins are not ports, and the specification says nothing of the tag memories' enables, so no bench can see the
mutant.
The mutants check sets such a mutant aside as a read that no output uses, but that analysis does not finish on this
design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 8
     - mesh gate's wake on a change of ``mesh_rxlinkactivereq`` inverted
     - equivalent with respect to the specification: flits leave up to a cycle earlier
   * - 10
     - write-data pointer dropped from the zero check before the fabric side restarts
     - equivalent: the handshake order makes the term redundant, and no output differs
   * - 21
     - enable of cache tag macro way 1 stuck at 1
     - equivalent at the ports: extra reads that no lookup uses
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

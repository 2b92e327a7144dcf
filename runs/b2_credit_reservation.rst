B2: bench of the snoop credit reservation
=========================================

The count-down hold of edf0c17, in which a copy-back, CompAck or CfgAck waited for the snoops sampled before it, broke
two rules at the ports.
A copy-back held for a SnpUnique kept the line port, so the snoop's older read data could not enter the stream toward
the fabric, its invalidation waited behind that data and its response waited for the invalidation, and the port stopped
for good once the two ``txdat`` credits had been spent and returned slowly.
A snoop sampled while a sender waited was not counted, so a copy-back that had waited for an older snoop then spent the
credits that the new snoop held at edge 0.

Since f9bddb8 a snoop sampled in the port register while no older snoop waits in the queue reserves, for the seven
cycles of its bound, the credits that it finds there, and senders start only into the credits that remain.
The reservation lapses after seven cycles, so no sender waits for a snoop that waits for it.
B2 is the bench, coverage and mutants run on the mended RTL and its tests (commit 13fd0a5), and the new directed tests
run on the RTL of 9065e0a.

Directed tests
--------------

.. list-table::
   :header-rows: 1

   * - Test (run)
     - On 9065e0a
     - On 13fd0a5
   * - ``snoop_credit_stop`` (``credits,snoop_credit_stop``)
     - the port stops in 35 of 35 rounds: ``the copy-back, the read data, the invalidation, the response to SnpUnique
       not sent within 300 core_clk cycles after the txdat credits returned``
     - ``the port stopped in 0 of 35 rounds``
   * - ``snoop_credit_late``, ``txdat`` (``latency,snoop_copyback,snoop_credits,snoop_credit_late``)
     - 4 of 4 rounds with the copy-back after edge 0 fail, answers after 40 to 46 cycles
     - 4 copy-backs after edge 0 within the bound, 2 at or before edge 0 counted outside it
   * - ``snoop_credit_late``, ``txrsp``
     - 12 of 12 rounds fail (10 CompAck, 2 CfgAck), answers after up to 38 cycles
     - 12 acknowledges after edge 0 within the bound
   * - ``snoop_credits`` (the test of 1b1496f's fault)
     - passes
     - passes, 12 copy-backs and 15 acknowledges after edge 0

The random runs end with eight chunks in which the home gives one or two ``txdat`` and ``txrsp`` credits, each returned
30 to 40 cycles after use.
On 9065e0a ``random +seed=1`` stops in its 17th chunk (``the port stopped with 1 txdat and 2 txrsp credits in all: 8
snoops and 14 fabric requests still open 5000 core_clk cycles after the traffic ended``), and over seeds 1 to 16 the run
stops in 15 and ``random_reset`` in 9.
On 13fd0a5 both runs pass on seeds 1 to 16, and the project's seeds hold 56 snoops each to the bound.
Note that a hold released only when the snoop is answered, with no lapse, would also pass ``snoop_credit_stop``,
because the SnpUnique there finds no ``txdat`` credit at edge 0 and reserves none. The self-test's copy
``snoop_reserve_lapse.patch`` instead keeps the counts from falling.

Function run
------------

``make function`` on 13fd0a5, 3 min 28 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        17 of 17 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 204 s
   figures: ... bench_snoop_latency_max_cycles=6

Mutants: 90% of all (27 of 30, 2 others proved equivalent) and 100% of control.
The draw differs from F1's because the RTL changed, and the survivors are 10, 21 and 22.
10 (a redundant zero check before the fabric side of the bridge restarts) and 21 (a tag macro's enable stuck on) are the
mutants of those numbers in F1 and F2.
22 sets bit 0 of ``snoops_ahead`` to 1 in the comparison ``reserve_rsp < snoops_ahead`` that takes the smaller of the
two counts, but not in the value chosen.
For an even ``snoops_ahead`` of s the comparison becomes r <= s, and where r equals s both sides of the choice are equal,
so the result is the minimum in every case and the mutant is equivalent.
All 128 pairs of r (0 to 7) and s (0 to 15) were enumerated here with the same result, and no test can catch it.
The old mutant 8 of F1 (the mesh gate's wake on a link change) is now drawn as mutant 8 again and is caught by run
``latency,snoop_copyback,snoop_credits,snoop_credit_late``.

``make bench-selftest`` (``BENCH_SELFTEST_JOBS=4``, 9 min 33 s, on 94f4455 with the RTL of f9bddb8) passed: every faulty
copy fails, among them ``credit_hold`` (caught by ``snoop_credits``), ``reserve_lapse`` (``snoop_credit_stop``) and
``reserve_wait`` (``snoop_credit_late``). ``copyback_beat_wait.patch`` and ``mesh_link_wake.patch`` were written again
so that they apply to the new RTL.

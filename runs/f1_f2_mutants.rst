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

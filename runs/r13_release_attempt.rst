R13: release run of 1.1, stopped
================================

R13 is the release run of release 1.1: a clean clone of c346311 (the documents of the release) with an empty build
folder, and from 15:32 one command:

.. code-block:: text

   make -k -j 5 signoff picture-final SIGNOFF_FLAGS="--release -j 10"

at the flow's pinned threads (8, 12 for detailed routing).
``make -pn`` in clones of e49d9e9 (R12) and c346311 gives the same nine stage keys, from synthesis
``e9086bb28393daae`` to the final stage ``6ad494bb0e2b7330``, so the run must rebuild R12's database.

It was stopped at 17:32, 31 minutes into the first pass of detailed routing, because at its pace it could not have
reached the sign-off verdict within the working session.
Release 1.1 is therefore not released, and no figure of R12 was checked by it beyond the tree and global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - R13
     - R12
     - Figures, R13 against R12
   * - synthesis, floorplan, placement
     - 15:32 to 15:55, 23 min
     - 12 min
     - 10,481 um2 of cells and 15,359 um2 of macros at 52%, die 280.260 x 186.840 um, as R12
   * - tree step
     - to 16:35, 40 min
     - 9 min 29 s
     - hold buffers 2,790 and 542 (R12 2,790 and 542); after repair +30.7 ps setup and +21.7 ps hold (slow)
   * - global route and repair
     - to 17:01, 26 min
     - 23 min 6 s
     - hold buffers 176 and 303 (R12 176 and 303); ``clock guides: 109 runs of 26 clock nets above the leaves moved to M6
       and M7, 1078.4 um``, as R12
   * - detailed route
     - from 17:01, stopped at 17:32 in its first pass (90%, 18,070 violations)
     - 45 min
     -

The stages took 1.1 to 4.2 times R12's time.
From 15:45 to 16:43 the derivative's synthesis, placement and tree step (run K1) ran beside it at 8 threads, which
accounts for part of that.

What was not run
----------------

Detailed routing, the ECO, the final stage, the hand-off views, the own checks on the final database and
``signoff run --release``.
At R13's pace a release run needs about six to seven hours on this machine, so it must start at the beginning of a
working session and run alone.

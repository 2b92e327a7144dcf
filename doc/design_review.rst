Design review
=============

The plan was reviewed before design work by working concrete cases through it, and again later by reading the plan and the
requirements.
Each fault found is listed here with the fix taken and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), and model checks by their Murphi file.
The last column names the run that covers each row for release 1.1: R12 (``runs/r12_fourth_tree.rst``), whose
database the release carries and whose sign-off bench ran every test named here, the models' run M1
(``runs/m1_models.rst``), and the first synthesis S1.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 27 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run
   * - DR-1
     - high
     - The mesh region sleeps. Snoop S1 is captured in the free-running input register, the enable first sees it a cycle
       later, and S2 overwrites S1. A ``txrsp`` credit returned while the region sleeps is never counted.
     - Credit capture, transmit credit counters and link state run free. The mesh enable samples the raw ``flitv`` and
       ``lcrdv`` inputs at the same edge as the input register.
     - ``test=credits`` (credit returns into an idle port) and ``test=latency`` (idle-port snoops, back-to-back burst, latency against 7 cycles)
     - R12 (sign-off ``bench``, 17 of 17)
   * - DR-2
     - high
     - Free-running registers clocked at the trunk end feed gated flops 170 ps later, breaking skew and hold on about 770
       input bits.
     - Free-running registers hang on a branch from their region's trunk end, balanced with the gated leaves.
     - per-region trunk report; sign-off ``clocks`` (port skew) and ``slack`` (hold) at every corner in both modes.
       The free-running registers of ``core_clk`` arrive from 296.2 ps (mean 301.7) against 292.5 to 314.3 ps for the
       gated regions' means, and the domain's skew is 63.7 ps (slow, extracted)
     - R12 (trunk report, sign-off ``clocks`` and ``slack``)
   * - DR-3
     - high
     - A line in M with a fabric copy is evicted with WriteBackFull, the home stops tracking the port, and the fabric keeps
       reading a stale copy.
     - The port stays a sharer while its filter entry is valid. A dirty victim with a fabric copy is written back with
       WriteCleanFull and a clean one is dropped silently.
     - ``murphi/ccp_messages.m``; ``test=fabric`` (fabric copy outliving its cache line)
     - M1 (``make model``); R12 (sign-off ``bench``)
   * - DR-4
     - high
     - A miss chooses a victim whose line a snoop in C2 is about to write, the snoop's tag write lands over the new line,
       dirty data leaves twice and the fill lands under the wrong tag.
     - The set interlock compares sets, and a lookup waits while an older lookup of its set is in C1 to C3 or has a tag
       write pending.
     - ``murphi/ccp_pipeline.m``; ``test=snoops`` (same-set miss and snoop back to back at 12 offsets)
     - M1 (``make model``); R12 (sign-off ``bench``)
   * - DR-5
     - high
     - A store's data waits in its tracker entry while CleanUnique is pending, a SnpUnique takes the line and another node
       writes it, and the store merges into the stale line.
     - A store is exposed from its lookup until its bytes are merged with ownership held. A snoop in that span marks it to
       be looked up again, and it then fetches the new data.
     - both models; ``test=snoops`` (snoop during each phase of a store)
     - M1 (``make model``); R12 (sign-off ``bench``)
   * - DR-6
     - high
     - A store waits for data on a line in M, two misses of the same set make that line the LRU victim, and it is written
       back with old data.
     - Tracker entries record their set and ways, and victims are chosen only among ways that no entry holds.
     - ``murphi/ccp_pipeline.m``; ``test=fabric`` (a set filled while a store is pending in it)
     - M1 (``make model``); R12 (sign-off ``bench``)
   * - DR-7
     - medium
     - At a pace of 1 in 4, an invalidation push waits for the pattern and the snoop response leaves at cycle 8 or 9.
     - A registered flag set while an invalidating snoop with a fabric copy is in C2 overrides the pattern.
     - ``test=pace``: pacing 1 of 4 with snoop latency measured
     - R12 (sign-off ``bench``)
   * - DR-8
     - high
     - A core reset clears the write pointer while the fabric side still compares against it, and a stale entry crosses.
     - One bridge reset per side, and both sides stop before either clears its pointers.
     - ``test=reset_core``, ``test=reset_fab`` and ``test=reset_both`` in mid-traffic, scoreboard checking for duplicate or stale words
     - R12 (sign-off ``bench``)
   * - DR-9
     - high
     - After a core reset alone, owed store beats pair with the next store. After a fabric reset alone, entries wait for
       data forever and a reused id gets an old fill.
     - Owed beats are dropped after a core reset and a status word cancels every id. After a fabric reset, orphaned entries
       finish without forwarding and ``fab_req_ready`` stays low until none remain.
     - ``test=reset_core``, ``test=reset_fab``, each with an access in the first cycle after release
     - R12 (sign-off ``bench``)
   * - DR-10
     - high
     - A core reset zeroes the port's credits while the mesh still counts those it was given.
     - CHI link activation on both links. A core reset deactivates them and both sides drop their credits.
     - ``test=reset_core`` with a mesh model that follows link activation
     - R12 (sign-off ``bench``)
   * - DR-11
     - medium
     - The trunk round the keep-out makes insertion about 388 ps against 350.
     - Each arm has a head buffer of its own at the keep-out's north-west corner, the tree below each gate has
       spokes, tops, middles and leaves, and the budget is that of the plan's section Clock budget. After the last
       route, the clock trim swaps a late branch's delay buffer to SLVT (``flow/clock_trim.tcl``).
     - per-region trunk report at three corners. ``core_clk`` reads 349.6 ps of insertion and 74.1 ps of skew at the
       slow corner, 282.3 and 68.3 ps typical and 247.8 and 65.7 ps fast, and ``fab_clk`` 213.2 and 24.9 ps slow.
       Earlier trees and their figures are in ``runs/clock_tree_history.rst``
     - R22 (trunk report at the slow, typical and fast corners)
   * - DR-12
     - medium
     - The write-data strobe sideband makes the bridge and fabric port about 10,700 cells.
     - A WritePartial carries its strobes in one extra FIFO word.
     - first synthesis cell count by unit in ``runs/``
     - S1 (``runs/s1_first_synthesis.rst``)
   * - DR-13
     - medium
     - Single-port tag macros halve the rate for lookups that change state.
     - None. The tag macros are fixed as single-port 256x34, and moving the state to flops would take about 10,000 cells from
       the tracker. The specification states the rate for each mix.
     - ``test=workload`` prints both figures
     - R12 (sign-off ``bench``, ``test=workload``: 100 and 50 lookups per 100 cycles)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 27 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run
   * - R2-1
     - high
     - A snoop meets a write-back waiting for CompDBIDResp. If the tags were freed it answers I and the dirty line is lost,
       and if not, the later copy-back can overwrite newer data.
     - A snoop that matches a waiting write-back is answered with its data, and the copy-back then carries the state that
       the snoop left (I with no byte enabled after an invalidating snoop).
     - ``murphi/ccp_messages.m``; ``test=snoops`` (snoop on a pending WriteBackFull and WriteCleanFull)
     - M1 (``make model``); R12 (sign-off ``bench``)
   * - R2-2
     - high
     - With pacing on, an invalidation pushed by the override overtakes older read data of its line, and the fabric keeps
       a copy that nobody records.
     - Words toward the fabric are pushed in lookup order, and the override stays on until the older words and the
       invalidation are in the FIFO.
     - ``murphi/ccp_messages.m``; ``test=pace`` (read hit then SnpUnique of the same line at 1 in 8)
     - M1 (``make model``); R12 (sign-off ``bench``)
   * - R2-3
     - high
     - The bridge reset falls asynchronously into synchronous-reset logic of the domain that keeps running, so store beats
       can be miscounted.
     - In the running domain the other reset is synchronized on assertion and release, and both sides stop before pointers
       are cleared.
     - ``test=reset_core`` (six core resets near fabric clock edges while a store is offered)
     - R12 (sign-off ``bench``)
   * - R2-4
     - high
     - After a core reset, old CompData for a forgotten transaction id arrives and is installed as a new line.
     - The mesh completes or cancels every transaction and snoop open with the port before it acknowledges link
       activation. This is a rule for the mesh in the specification.
     - ``test=reset_core`` (mesh model follows the rule and checks that the port issues nothing before activation)
     - R12 (sign-off ``bench``)
   * - R2-5
     - high
     - After a fabric reset alone, invalidations are dropped and the fabric keeps using its old copies.
     - The fabric drops every shared copy when ``fab_rst_n`` is asserted, and a status word with code 2 is its first
       response after release.
     - ``murphi/ccp_messages.m``; ``test=reset_fab``
     - M1 (``make model``); R12 (sign-off ``bench``)
   * - R2-6
     - high
     - An idle bridge gate stays shut during a fabric reset alone, so the core-side pointers are never cleared.
     - The bridge reset of each side is ORed into that side's gate enable after the pace pattern.
     - ``test=reset_fab``
     - R12 (sign-off ``bench``)

Derivative review
-----------------

The section "Derivative ``ccp_compact``" of the plan was reviewed before the first placement of the derivative, by
working concrete cases through it on its floorplan database (synthesis and floorplan only).
Rows marked K1 are covered by the derivative's first placement, tree and global route (``runs/k1_compact_placement.rst``);
the drop is covered only by the derivative's sign-off run, which has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 27 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run
   * - D-1
     - medium
     - The plan gave 24,841 um2 of free core and 49.6% density, but the placer can use only the rows, 23,119 um2 outside
       the macros, their halos and the keep-out, so R12's cells fill 53.3% and ``PLACE_DENSITY`` 0.60 leaves 6.7 points.
     - The plan quotes the row area and that headroom.
     - global placement overflow and the placed picture
     - K1
   * - D-2
     - medium
     - The engine band's rows hold about 3,580 um2 of cells at 0.60, and the engine's 8,586 gated flops alone take
       3,130 um2, so the engine spreads beyond the band and its spokes do not shrink with the outline. The estimate of
       311 ps rested on that shrink.
     - The budget keeps R12's stage figures as planning figures until the derivative's own tree levels replace them.
     - ``make tree-levels VARIANT=compact`` and the trunk report on the final database
     - K1 (levels); final run open
   * - D-3
     - low
     - The band's track count used 1,150 M2 tracks (the database has 7 a row, 1,072 over 41.4 um) and 7% for the M6
       straps (they block about 12 of 84 tracks, 14%).
     - The plan gives 1,072, 862 and 556 tracks, about 1,870 after the 0.25 adjustment.
     - the global route's overflow map
     - K1 (see D-10)
   * - D-4
     - medium
     - At 24 um the derivative has 138 feed points a net against ``ccp``'s 182, so each carries 1.32 times the current,
       about 3.15% of drop against the 3% limit, not the 3.0% the plan gave.
     - M8 pairs every 16 um (230 points a net), about 1.9%, marked as an estimate.
     - sign-off ``ir`` on the derivative's final database
     - open
   * - D-5
     - low
     - The plan said the integration notes state the 16 um pitch, but they gave only ``ccp``'s 24 um and die.
     - ``doc/integration.rst`` has a section for the derivative with its outline and pitch.
     - this table's commit
     - none needed
   * - D-6
     - low
     - The drop comment in ``signoff/ccp_compact.toml`` said 24 um, while its feed points are 16 um apart.
     - The comment says 16 um.
     - this table's commit
     - none needed
   * - D-7
     - low
     - The plan said that ``flow/compact.mk`` sets only the utilization, and at the start of the review it did, so the
       promised slew margins of 25% after global routing and 15% in the ECO were not set.
     - ``flow/compact.mk`` sets ``PRE_GLOBAL_ROUTE_TCL`` to ``flow/compact_pre_grt.tcl`` and the ECO runs
       ``flow/compact_eco.tcl``, and the plan says so.
     - the repair after global routing and the ECO log's margin line
     - open (K1 stopped before that repair)
   * - D-8
     - low
     - The plan put the trunk head at the keep-out corner (100.44, 28.08 um), where ``flow/trunk.tcl`` places the head
       buffers 4 um west and north of it (96.44, 32.08 um).
     - The plan gives the head buffers' position.
     - the trunk placement in the tree step's log
     - K1
   * - D-9
     - low
     - The plan counted 643 fabric pins and ``fab_clk`` on the east edge, but 642 ``fab_*`` pins go east (``fab_rst_n``
       goes south), 643 with ``fab_clk``.
     - The plan gives 642 and ``fab_clk``.
     - the floorplan check's pin sides
     - K1
   * - D-10
     - high
     - Found by K1's global route, not by the review: the bridge columns come down to y = 55.30 um in the shorter die
       (74.74 um in ``ccp``), leaving 13.3 um between the cache tags' tops and the bridge where ``ccp`` has 32.7 um. The
       engine's traffic to the bridge and the fabric port passes east there, and global routing stops with 968 tracks
       of overflow, 90 of the 143 reported in the 25 um squares at x 175 to 200 um, y 25 to 75 um.
     - Open. The next floorplan must clear the bridge columns' span of the cache tags, or start the columns higher, and
       the plan must count the tracks through that corner.
     - the global route's overflow map
     - K1 (fails); fix open

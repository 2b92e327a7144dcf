Protocol models
===============

The coherence protocol of ``ccp`` is checked with two Murphi models before its RTL is written.
``murphi/ccp_messages.m`` follows the messages between the port, the mesh's home and the fabric, and treats each lookup
as one atomic step.
``murphi/ccp_pipeline.m`` follows the lookup pipeline cycle by cycle, with the tags of one set, the tracker and the queue
toward the bridge, and checks that every lookup decides on the tags that all older lookups wrote, as the atomic lookups
of the first model assume.
Both are explored exhaustively by Rumur at the smallest size at which requests collide.
The rules that the models made necessary are listed at the end, with the counterexamples that led to them.

Running the models
------------------

``make model`` runs every configuration below and then every fault run.
Rumur comes from the Debian package ``rumur``.
Each model is turned into a C verifier, compiled with ``cc -O2 -mcx16`` and run on two threads with a limit of 300 s.
A configuration passes only when the verifier reports no error, every cover is reached and it ends within the limit.
Configurations differ from the source only in the constants at the top of each model, which ``murphi/model.mk`` rewrites
with sed and then checks.
Sources, verifiers and logs are written to ``build/model/``.

Each fault run restores, through the constant ``FAULT``, one rule that was found wrong, and must fail with a named
property on one thread.
This shows that the properties catch each counterexample listed below.
The run is outside CI, because the whole target takes about eight minutes.

Message model
-------------

The model has one set of a 1-way line cache and a 2-way snoop filter, a home with a directory and memory for every line,
one other CPU, and the fabric.
The CPU works on one line only, so that the other lines collide with it in the set without multiplying the CPU's states.
Its cache is a plain MESI cache inside the home, so its reads, writes and evictions are atomic at the home.

The home follows the rules of the interface specification (section Transactions).
It serializes the transactions of each line, finishes a snoop before it grants anything, never snoops a line between
CompData or Comp and the port's CompAck, and grants SC or UC for ReadShared and UC or UD (dirty data passed on) for
ReadUnique.
It snoops the port with SnpShared for a CPU read, SnpUnique for a CPU write and SnpMakeInvalid for a CPU write of a whole
line, whenever its directory names the port.

Each mesh channel is a set of slots, one per line.
A flit can be delivered at any time after it is sent, so flits of different lines and of different channels pass each
other, and the port's ``rxsnp``, ``rxrsp`` and ``rxdat`` are independent queues.
The home's serialization leaves at most one flit of a line in each channel, which the model asserts at every send.
No ordering within a channel is assumed.
The fabric side is ordered: requests cross in order, and every word toward the fabric (read data, write completion,
invalidation) goes through one queue in lookup order, which stands for the pipeline and pacing, and then one bridge
stream.

The port keeps, per line, the cache state and data, the filter's fabric-copy bit and one tracker entry.
Entries are fills (ReadShared for ReadShared and ReadOnce misses), stores with their phases (ownership held, CleanUnique
sent, ReadUnique sent, waiting to be looked up again), write-backs waiting for CompDBIDResp (WriteBackFull or
WriteCleanFull, with the state left by snoops), and Evicts.
A store's data leaves the crossing at any time after its lookup.
The fabric keeps a shared copy per line, drops it at any time, issues ReadShared, ReadOnce and WritePartial with up to
two ids, and may have ``fab_rst_n`` asserted and released at any time.

Data is abstracted to two byte lanes per line, one written by fabric stores and one by the CPU, so that a store merged
into a stale line loses the other lane's bytes.
Each copy of a lane records only whether it holds the latest value written to that lane, and every write clears that flag
in all other copies.
This stands for a data domain in which every write makes a new value, which a domain of two or three values with a ghost
copy of the latest value cannot do, since a write may repeat an old value and hide a lost update.
It is also far smaller: with two values per lane, a ghost copy and the CPU working on every line, the two-line
configuration passed 40 million states without finishing.
A fabric store's own bytes are tracked from its request to its completion.

.. list-table:: Message model configurations
   :header-rows: 1

   * - Configuration
     - Lines
     - Fabric ids
     - Queue, stream
     - Left out in this configuration
   * - two lines
     - 2
     - 2
     - 2, 1
     - filter victims (they need a third line)
   * - three lines
     - 3
     - 1
     - 1, 1
     - fabric stores, ReadOnce, whole-line CPU writes, dirty data passed with ReadUnique, fabric reset

The two-line configuration contains every collision of the protocol except a filter victim.
The three-line configuration adds filter victims (invalidation, Evict held until the invalidation is in the bridge, a
snoop meeting the waiting Evict) with fabric reads only.
With stores added, three lines ran past the time limit.

Properties, checked in every state or at the step named:

* One writer: while the CPU holds a line UC or UD the port's cache holds nothing of it, while the port holds it E or M
  the CPU holds nothing, and a fabric copy beside a unique CPU line has its invalidation queued.
* One dirty copy: at most one of the CPU, the port's cache, a waiting write-back and the flits in flight holds the line
  dirty, and with none, memory holds the latest data.
* Data: every CPU copy, cached port line, CompData in flight, data flit toward the home and waiting write-back holds the
  latest data, so every CPU read and every fabric read at its lookup returns the latest value.
  A store merges only into the latest line (assertion at the merge).
* Fabric copies: a fabric copy, and ReadShared data still on its way, hold the latest data unless an invalidation of the
  line follows them toward the fabric, allowing only for the fabric's own store before its completion arrives.
* Order and completion: a write completion is sent only after the store's bytes are merged while the home records the
  port as the only holder (assertion at the merge and at the fabric).
* Every message that arrives in a state that does not expect it stops the run with an error (port, home and fabric).
* Deadlock: from every state, a state with no transaction open and every queue empty can be reached (Rumur liveness).
* Covers, each of which must be reached:

  * a snoop takes the line of an open store with its data in the crossing, with its data arrived, and with its
    CleanUnique waiting
  * CleanUnique completes after its line was taken
  * a snoop meets a waiting WriteBackFull, a waiting WriteCleanFull and a waiting Evict
  * a fabric copy outlives its cache line
  * a filter victim waits for its invalidation
  * an invalidation follows read data of its line toward the fabric
  * the fabric is reset with a transaction open

Pipeline model
--------------

One rule firing is one ``core_clk`` cycle.
The model has stages C1 to C3, in which a lookup is chosen, reads the tags at C2 and decides at C3, and the tag write of
the lookup that left C3, which holds the next issue slot.
Every line maps to one set of a 1-way cache and a 2-way filter, with the filter's round-robin pointer.
The tracker has one entry per line with its held cache way and filter way, phases as in the message model, and its
granted state.
A one-entry snoop queue and a one-entry fabric request queue feed the arbiter, which takes a snoop first, then a tracker
lookup (fill install, CleanUnique upgrade, store merge, store replay), then the fabric request.
Each cycle at most one outside event happens: a snoop, a fabric request, a home answer (CompData, Comp or CompDBIDResp
with its state) or store data leaving the crossing.
Words toward the fabric wait in a two-entry queue and enter the bridge in cycles that the pace pattern passes, which the
model chooses freely, or while the pace override is set.
The fabric is always ready, so a word that enters the bridge is delivered.

The stalls and bypasses are those of the plan: the set interlock, locked ways, tracker ownership and the race rule, with
no bypass of tag state.
The model adds three that the plan leaves open, which are listed under Decisions: a lookup that may make a word toward
the fabric waits for room in the queue, a fabric request whose set is held waits for a tracker entry to end, and the
arbiter takes snoops, then tracker lookups, then fabric requests.
A small home records, per line, what it believes the port holds, whether it waits for a CompAck and whether a snoop is
out, and follows the same rules as in the message model.
Snoops are sent only for lines that the home believes the port holds.

Deadlock is checked in a drain mode that can start in any state: no new snoop or fabric request is sent, the home and the
fabric answer at once, and the pace pattern passes every cycle.
A drain must reach an idle pipeline with an empty tracker, and a state in which nothing can change before that is a
deadlock.
A fabric request that finds its set held waits for a tracker entry to end instead of retrying, so the drained graph has no
cycles that deadlock detection could miss.

.. list-table:: Pipeline model configurations
   :header-rows: 1

   * - Configuration
     - Lines
     - Left out in this configuration
   * - two lines
     - 2
     - filter victims
   * - three lines
     - 3
     - snoops

Properties:

* Cache and filter tags agree: a cached or pending line has exactly one filter entry, marked cache-present, and no line is
  in two filter ways.
* A held way keeps its line: a way that a fill or store holds carries that line or nothing, and a WriteCleanFull keeps its
  filter way.
  A fill is installed only under its own pending tag, and a store merges only into its own line held E or M (assertions).
* The home knows what the port holds: a line held E or M is UC or UD at the home, a line held at all, a recorded fabric
  copy and a waiting write-back with data are never I at the home.
* One copy of dirty data: a ghost token per line is taken when the line becomes M and given back when dirty data leaves,
  and it must match the tags and write-back entries.
* Every fabric copy is recorded in the filter or has an invalidation queued behind it, and so does ReadShared data in the
  queue.
* C3 decides on current tags: the tags read at C2 equal the tags at C3, so the interlock makes a bypass unnecessary.
* Deadlock as above.
* Covers, each of which must be reached:

  * a snoop waits behind a miss of its set (the case of DR-4)
  * a snoop meets a waiting write-back
  * a store looks up again after a snoop took its line
  * a snoop takes the line of a store whose CleanUnique waits
  * a fabric request waits for a held way
  * a write-back keeps its filter way
  * a filter victim waits for its invalidation
  * an invalidating snoop is in C2 while read data of its line waits for the pace pattern

Results
-------

The figures are from the last run of ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model and configuration
     - States
     - Exploration time
     - Result
   * - message, two lines
     - 3,401,836
     - 180 s, of which about 80 s proves the liveness property
     - no error, every cover reached
   * - message, three lines
     - 267,493
     - 22 s
     - no error, every cover reached
   * - pipeline, two lines
     - 1,660,480
     - 71 s
     - no error, every cover reached
   * - pipeline, three lines
     - 399,418
     - 25 s
     - no error, every cover reached

Every one of the ten fault runs failed with its expected property, each after fewer than 31,000 states.
Compiling each verifier takes about 10 s more, and the whole target took 7 min 38 s.
The target was also seen to fail when a passing configuration was given a fault and when a setting named no constant.

What the models leave out
-------------------------

Both models leave out transaction and data identifiers (``txnid``, ``dbid``, fabric ids beyond the fabric's own
bookkeeping), the two beats of a line (CompData, CopyBackWrData, SnpRespData and read data are one message each), link
credits and link activation, configuration writes, ``TRACKER_LIMIT``, the tracker's depth (one entry per line is
enough at these sizes), the core reset and the mesh's cancellation after it, and scan.
SnpCleanInvalid is not sent, because the snoop table gives it the same outcome as SnpUnique.
WriteLine is not sent, because the port treats it as a WritePartial with every strobe set, and the partial store is the
case that can lose bytes.
Write data may leave the crossing for any open store, so the order of write data between stores is not checked.

The message model has one CPU working on one line and one home.
Its three-line configuration checks filter victims without stores, so a filter victim beside a WriteCleanFull is checked
only in the pipeline model, at the tag level.

The pipeline model has one set, so lookups of other sets in flight, and the sharing of the tag-write slot between sets,
are not modelled.
Its cache has one way, so LRU choice is not exercised.
It carries no data values, which the message model checks.
It has no ReadOnce, SnpMakeInvalid, WriteLine or resets, beats C5 and C6 are folded into the single word that a lookup
makes, the bridge has no depth of its own, and the seven-cycle snoop latency is not checked.
Its three-line configuration has no snoops.

Counterexamples
---------------

Each counterexample below is a bench case.
Eight were found by restoring a rule that a finding of the design review (DR) or of the second review (R2) corrected,
and the lost wake-up came with the DR-4 fault.
Two follow the interface specification as written (read data after a fabric reset, CompAck before the install), so the
specification needs the rule on the right.
These ten are reproduced with ``FAULT``.
The remaining two were found while the pipeline model was built, and the rule on the right was decided for each.
"A" and "B" are two lines of one set.

.. list-table::
   :header-rows: 1

   * - Case
     - Port-level events
     - Rule
   * - Clean victim with a fabric copy sent as Evict (DR-3, message fault 1)
     - Fabric ReadShared A misses and is filled SC, copy recorded, and the read data is on its way.
       Fabric ReadShared B misses and evicts A.
       Evict A is sent and the filter keeps the copy, so the home drops the port.
       The CPU writes A with no snoop, and the fabric receives A's old data with no invalidation behind it.
     - A clean victim with a fabric copy is dropped silently and a dirty one is written with WriteCleanFull.
       WriteBackFull and Evict go only when the filter entry is freed.
   * - Store merges after SnpShared took its line (DR-5, message fault 2)
     - The CPU holds A dirty.
       Fabric WritePartial A misses, ReadUnique A is sent and the store data arrives.
       CompData UD installs A as M.
       A CPU read brings SnpShared A, answered with SnpRespData SC and pass_dirty, and A becomes S.
       The store merges anyway and sets A to M while the dirty data that it passed is still on its way to the home, so A
       is dirty in two places and the home will record the port as SC.
     - A store is exposed from its lookup until its bytes are merged with the line held E or M.
       A snoop that takes the line in that span makes the store look up again, here with CleanUnique.
   * - Snoop misses a waiting WriteBackFull (R2-1, message fault 3)
     - Fabric WritePartial A misses and merges, so A is M.
       The home sends SnpShared A for a CPU read.
       Fabric ReadShared B evicts A with WriteBackFull, and A's tags are freed.
       The snoop misses and answers SnpResp I, and the CPU receives memory's stale A.
     - A snoop that matches a write-back waiting for CompDBIDResp is answered from the entry's data as if the line were M.
       The copy-back carries the state the snoop left.
   * - Invalidation overtakes paced read data (R2-2, message fault 4, pipeline fault 3)
     - Fabric ReadShared A misses, is filled and recorded, and its read data waits for a paced bridge cycle.
       SnpUnique A (or SnpMakeInvalid) arrives, and the pace override pushes the invalidation ahead of the data.
       The response leaves and the CPU writes A.
       The fabric receives the invalidation, then the old data, and keeps a copy that the filter no longer records.
     - Words toward the fabric enter the bridge in lookup order.
       The override keeps the bridge open until every older word and the invalidation have entered, and the snoop
       response waits until then.
   * - Fabric keeps its copies through a fabric reset (R2-5, message fault 5)
     - The fabric holds A.
       A CPU write brings SnpUnique A, whose invalidation is queued while its response waits.
       ``fab_rst_n`` is asserted, the queued invalidation is dropped and the response leaves.
       The CPU owns and writes A while the fabric still uses its copy.
     - The fabric stops using every shared copy when ``fab_rst_n`` is asserted.
   * - Read data from before a fabric reset arrives after it (message fault 6)
     - Fabric ReadOnce A misses.
       The fill is installed and its read data is queued for the bridge.
       ``fab_rst_n`` is asserted and released before the word reaches the bridge.
       The word reaches the fabric after the release, for an id that the reset cancelled.
     - Every word made by a lookup before a fabric reset is discarded, also after the release.
       The status word is the first word after the release.
   * - Lines compared instead of sets (DR-4, pipeline fault 1)
     - Fabric ReadShared A misses and is filled S.
       Fabric ReadShared B misses and, in C3, evicts A and writes B's pending tag.
       SnpUnique A, issued right behind it, read the old tags at C2 and writes A invalid over the way at C3, erasing B's
       pending tag.
       With deadlock detection on, the first failure is a lost wake-up instead: ReadShared B reads the tags at C2 while
       the install of A's fill is in C3, sees the way pending, and waits for an entry to end, but A's entry ended in that
       same cycle.
     - A lookup waits while an older lookup of its set is in C1 to C3 or has its tag write pending.
   * - Held way chosen as a victim (DR-6, pipeline fault 2)
     - Fabric WritePartial A misses, CompData E is installed and the store waits for its data.
       Fabric ReadShared B misses and evicts A from the way that the store holds.
       The store would later merge into B's way.
     - Victims are chosen only among ways that no tracker entry holds, and a request whose set has no free choice waits.
   * - CompAck before the fill is in the tags (pipeline fault 4)
     - Fabric ReadShared A misses.
       CompData A arrives and CompAck is sent at once.
       The home, now free to snoop, sends SnpShared A, which is looked up before the fill's install lookup, sees the
       pending tag and answers SnpResp I, so the home records the port as holding nothing.
       The install then writes A as S or E.
     - CompAck is sent only in the cycle of the tag write that installs the fill, and for CleanUnique, of the tag write
       that makes the line E.
   * - Tags written by a retiring write-back (pipeline model while built)
     - A is written back with WriteCleanFull and its filter entry is kept for the fabric copy.
       SnpUnique A clears the copy bit.
       A lookup of the set reads the tags at C2, and in the next cycle CompDBIDResp ends the write-back, which frees A's
       filter entry, so the lookup decides on tags that changed under it.
     - Only a lookup writes tags, in its write slot.
       A filter entry whose cache-present and fabric-copy bits are both clear is free, and needs no write.
   * - Replayed store without its cache-present bit (pipeline model while built)
     - Fabric WritePartial A misses, is filled E by ReadUnique and waits for its data.
       SnpUnique A takes the line, so the store's held ways stay with A but its tags say invalid.
       The data arrives and the store replays with ReadUnique, writing A's pending tag into the held cache way.
       The filter entry's cache-present bit stayed clear, so cache and filter disagree.
     - A replayed ReadUnique writes the pending tag into the cache way and sets cache-present in the filter entry, as a
       miss does.
   * - Lost wake-up of a request whose set is held (pipeline model, from the DR-4 fault)
     - A fabric request decides at C3 that every way is held, in the cycle in which the entry holding them ends.
     - An entry that ends in the same cycle as a set-full decision still wakes the waiting request.

Decisions for the specification
-------------------------------

The interface specification is wrong as written in two places, both shown above.
Its CompAck "after both beats" lets a snoop find a fill that the home already counts as the port's, so CompAck must
follow the tag write that installs the fill.
Its discarding of words during a fabric reset misses words that lookups made before the reset and that are still inside
the port when the bridge restarts.

The models rely on these rules, which the specification already states:

* The home never snoops a line between CompData or Comp and the port's CompAck, nor between CompDBIDResp and the
  CopyBackWrData, and flits on different channels are not ordered.
* The port may drop a clean line silently, so the home accepts ReadShared, ReadUnique or CleanUnique, and SnpResp I,
  from a node that it records as holding the line.
* A snoop that matches a waiting write-back is answered from its data, and the copy-back carries the state it left.
* A store is exposed from its lookup until its bytes are merged with the line held E or M.
  An invalidating snoop while its CleanUnique waits is followed, on Comp, by CompAck and ReadUnique, and a SnpShared in
  that span changes nothing.
* Words toward the fabric leave in lookup order, with pacing on or off, and a filter victim's Evict follows its
  invalidation into the bridge.
* The fabric stops using its copies when ``fab_rst_n`` is asserted, and a store whose data arrived before a fabric reset
  is merged with no write completion.
* ReadOnce data is the line's value at its lookup.

The specification must add these rules:

* CompAck for ReadShared and ReadUnique is sent in or after the cycle of the tag write that installs the fill, and for
  CleanUnique after the tag write that makes the line E.
* Every word made by a lookup before a fabric reset is discarded, including words still inside the port when the bridge
  restarts, so the status word is the first word that the fabric receives after the release.
* An orphaned ReadShared fill is installed but records no fabric copy.
* A victim's WriteBackFull, WriteCleanFull or Evict is an open transaction of its line, so a fabric request to that line
  waits for it.
* A WriteCleanFull holds its line's filter way until CompDBIDResp, so that way is never a filter victim meanwhile.
* The filter victim is chosen on the tags as they were before the lookup, so the line that leaves the cache in the same
  lookup is never the filter victim.
* A fabric request whose set has no free way waits until a tracker entry ends and is then looked up again, and an entry
  that ends in the cycle of that decision still wakes it.
* A fabric request that misses on a line whose filter entry holds only a fabric copy uses that entry.
* After WriteCleanFull the home keeps the port as SC unless the copy-back carries state I.
* An invalidation is pushed before the snoop response is sent, but the fabric may use its copy until it takes the
  invalidation from ``fab_rsp``.
  The port guarantees only that the invalidation reaches the fabric before any later word.
* The fabric applies its own store's bytes to its copy when the write completion arrives, and the port sends that
  completion ahead of any later invalidation of the line.

The plan must add these rules for the pipeline:

* Only a lookup writes tags, in its write slot, and a transaction that ends writes none.
  A filter entry whose cache-present and fabric-copy bits are both clear is free.
* A store that looks up again with ReadUnique writes the pending tag into its held cache way and sets cache-present in
  its filter entry, as a miss does.
* The arbiter takes a snoop first, then a tracker lookup, then a fabric request.
* A lookup that may make a word toward the fabric is issued only when the queue toward the bridge has room for it and for
  the words of the lookups already in flight, which is the model's form of "the response waits if the bridge is full".
* The pace override stays set until every word older than the invalidation, and the invalidation, have entered the
  bridge.

Bench cases for the counterexamples
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench run
   * - clean victim with a fabric copy sent as Evict (DR-3)
     - ``test=fabric``, fabric copy outliving its cache line, with victims that have copies (silent drop and
       WriteCleanFull)
   * - store merges after SnpShared took its line (DR-5)
     - ``test=snoops``, snoops during each phase of a store
   * - snoop misses a waiting write-back (R2-1)
     - ``test=snoops``, snoops of a waiting WriteBackFull and WriteCleanFull
   * - invalidation overtakes paced read data (R2-2)
     - ``test=pace``, read hit then SnpUnique of the same line at 1 in 8 and with no pacing
   * - fabric keeps its copies through a fabric reset (R2-5)
     - ``test=reset_fab``, snoops of lines with copies during the reset
   * - read data from before a fabric reset arrives after it
     - ``test=reset_fab``: the fabric model fails on any word for an id that is not open, and the first word after the
       release must be the status word
   * - lines compared instead of sets (DR-4)
     - ``test=snoops``, same-set miss and snoop back to back at 12 offsets
   * - held way chosen as a victim (DR-6)
     - ``test=fabric``, a set filled while a store is pending in it
   * - CompAck before the fill is in the tags
     - ``test=compack``, which follows ``test=snoops`` in one run (``+test=snoops,compack``), since a bench may have
       no more than twelve runs.
       The home snoops the line in the cycle after it receives the CompAck of a ReadShared or ReadUnique fill, or of a
       store's CleanUnique, for each snoop kind and grant, with and without a fabric copy and with early and late store
       data, in a set of its own.
       Each case runs on an idle port and again with snoops of absent lines keeping the lookup slot busy from the grant
       to the CompAck, and twelve fills, two to a set, are snooped while in flight together.
       A snoop must find the granted line, so SnpResp I to SnpShared, a clean answer for a line granted UD, or a line or
       fabric copy still held after an invalidation fails the run.
       With CompAck sent at CompData's last beat (``tests/cases/bench/compack_early.patch``), every busy-port fill case
       fails, while the idle-port cases pass because the install's lookup still comes first.
       The random runs also fail on that patch, ``test=random_reset`` at seed 2 and ``test=reset_both``.
   * - tags written by a retiring write-back; replayed store without its cache-present bit; lost wake-up
     - no directed case; the first two are inside the pipeline and seen at the ports only through later victims, and the
       third would end a run at its watchdog

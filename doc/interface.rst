Fabric coherence port: interface specification
==============================================

The fabric coherence port (``ccp``) lets one half of the on-die FPGA fabric cache lines of the CPU mesh's coherent memory.
It keeps a 32 KiB line cache and a 4-way snoop filter, issues CHI-style requests to the mesh's home, answers the home's snoops
for every line that the cache or the fabric holds, and moves lines between ``core_clk`` and ``fab_clk`` through a
bisynchronous bridge.
This document specifies what is seen at the ports and through the configuration registers.
It is the reference for the testbench and its reference model.
The implementation, its pipeline and its floorplan are described in the plan (``doc/plan.rst``).

Addresses are physical, 44 bits wide, and every transfer moves a whole 64-byte line, so every address field carries the line
address, bits 43 to 6 (38 bits).
A line is carried as two 256-bit beats, beat 0 holding bytes 0 to 31 and beat 1 bytes 32 to 63.

Ports
-----

All ports are synchronous to the clock named in the table except the two resets.
Opcode and field encodings are given in ``rtl/ccp_pkg.sv`` and repeated in the flit tables below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - mesh clock, 850 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, at most 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the core domain, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - reset of the fabric domain, active low
   * - ``mesh_txreq_flitv``, ``mesh_txreq_flit``
     - out
     - 1, 50
     - core
     - request channel to the home
   * - ``mesh_txreq_lcrdv``
     - in
     - 1
     - core
     - one request credit returned by the mesh
   * - ``mesh_rxsnp_flitv``, ``mesh_rxsnp_flit``
     - in
     - 1, 50
     - core
     - snoop channel from the home
   * - ``mesh_rxsnp_lcrdv``
     - out
     - 1
     - core
     - one snoop credit granted by the port
   * - ``mesh_rxrsp_flitv``, ``mesh_rxrsp_flit``
     - in
     - 1, 23
     - core
     - response channel from the home
   * - ``mesh_rxrsp_lcrdv``
     - out
     - 1
     - core
     - one response credit granted by the port
   * - ``mesh_txrsp_flitv``, ``mesh_txrsp_flit``
     - out
     - 1, 23
     - core
     - response channel to the home
   * - ``mesh_txrsp_lcrdv``
     - in
     - 1
     - core
     - one response credit returned by the mesh
   * - ``mesh_rxdat_flitv``, ``mesh_rxdat_flit``
     - in
     - 1, 312
     - core
     - data channel from the home, also carrying configuration writes
   * - ``mesh_rxdat_lcrdv``
     - out
     - 1
     - core
     - one data credit granted by the port
   * - ``mesh_txdat_flitv``, ``mesh_txdat_flit``
     - out
     - 1, 312
     - core
     - data channel to the home
   * - ``mesh_txdat_lcrdv``
     - in
     - 1
     - core
     - one data credit returned by the mesh
   * - ``mesh_txlinkactivereq``, ``mesh_txlinkactiveack``
     - out, in
     - 1, 1
     - core
     - activation of the link from the port to the mesh
   * - ``mesh_rxlinkactivereq``, ``mesh_rxlinkactiveack``
     - in, out
     - 1, 1
     - core
     - activation of the link from the mesh to the port
   * - ``fab_req_valid``, ``fab_req_ready``
     - in, out
     - 1, 1
     - fab
     - fabric request handshake
   * - ``fab_req_opcode``, ``fab_req_id``, ``fab_req_addr``
     - in
     - 2, 5, 38
     - fab
     - request opcode, fabric transaction id, line address
   * - ``fab_wdat_valid``, ``fab_wdat_ready``
     - in, out
     - 1, 1
     - fab
     - store data handshake
   * - ``fab_wdat_data``, ``fab_wdat_strb``, ``fab_wdat_last``
     - in
     - 256, 32, 1
     - fab
     - one beat of store data, its byte strobes, and the mark of beat 1
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - out, in
     - 1, 1
     - fab
     - response handshake
   * - ``fab_rsp_kind``, ``fab_rsp_id``, ``fab_rsp_addr``, ``fab_rsp_data``, ``fab_rsp_last``
     - out
     - 2, 5, 38, 256, 1
     - fab
     - response word
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - scan
     - test mode select and shift enable, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan
     - eight scan chains; ``scan_out`` is 0 while ``scan_mode`` is 0

Mesh port
---------

Link layer
~~~~~~~~~~

Each of the six channels carries at most one flit per ``core_clk`` cycle, marked by its ``flitv``.
A sender may send a flit only while it holds a credit for that channel, and each flit spends one credit.
Each cycle with ``lcrdv`` high gives the sender one credit.
A sender never holds more than 15 credits on a channel, and the mesh drives ``flitv``, ``lcrdv`` and its link signals from
registers.

Each direction of the link has a request and an acknowledge and follows the CHI link states.

.. list-table::
   :header-rows: 1

   * - State
     - ``linkactivereq``
     - ``linkactiveack``
     - Credits
   * - STOP
     - 0
     - 0
     - none held on either side
   * - ACTIVATE
     - 1
     - 0
     - none yet
   * - RUN
     - 1
     - 1
     - the receiver grants credits and the sender sends flits
   * - DEACTIVATE
     - 0
     - 1
     - no new flit, no new credit; both sides drop the credits held

The port requests the transmit link (``mesh_txlinkactivereq``) once it is initialized after a core reset, and the mesh answers
with ``mesh_txlinkactiveack`` when it is ready to receive.
The port counts transmit credits that arrive while its request is high, in ACTIVATE or RUN, and sends flits only in RUN.
The mesh requests the receive link (``mesh_rxlinkactivereq``), and the port answers with ``mesh_rxlinkactiveack`` once it is
initialized.
Once a link is in RUN, the receiver grants its credits.
The port grants 8 credits on ``rxsnp``, 4 on ``rxrsp`` and 4 on ``rxdat``, and returns each credit when the buffer entry that it
stands for is freed.
The 8 snoop credits cover the credit loop, so the mesh can send a snoop in every cycle.
The mesh grants the port up to 15 credits on each transmit channel.
The port tolerates any delay in their return, but the throughput and latency figures below assume that the mesh returns each
credit within four cycles of the flit that spent it.

The port never deactivates a link except by a core reset.
A core reset drives ``mesh_txlinkactivereq`` and ``mesh_rxlinkactiveack`` low at once, so both links leave RUN, and both
sides drop every credit that they hold.
The mesh must not deactivate the receive link while it has an open transaction with the port.
If it lowers ``mesh_rxlinkactivereq``, the port lowers ``mesh_rxlinkactiveack`` within 4 cycles, the credits that the mesh
held return to the port, and the mesh must send no flit after lowering the request.
The port grants its full credits again at the next RUN.

After a core reset, the mesh must complete or cancel every transaction and snoop that was open with the port, and drop every
directory entry that names the port as a holder, before it acknowledges the transmit link or requests the receive link
again.
A core reset loses every line held by the port, dirty lines included, and the mesh treats every write-back that the port had
not finished as never sent.

Flits
~~~~~

Fields are listed from the most significant bit.

.. list-table::
   :header-rows: 1

   * - Flit
     - Width
     - Fields
   * - request (``txreq``)
     - 50
     - opcode[3:0], txnid[7:0], addr[37:0]
   * - snoop (``rxsnp``)
     - 50
     - opcode[3:0], txnid[7:0], addr[37:0]
   * - response (``rxrsp``, ``txrsp``)
     - 23
     - opcode[3:0], txnid[7:0], dbid[7:0], pass_dirty, state[1:0]
   * - data (``rxdat``, ``txdat``)
     - 312
     - opcode[3:0], txnid[7:0], dbid[7:0], pass_dirty, state[1:0], dataid, be[31:0], data[255:0]

``state`` encodes a cache state as I (0), SC (1), UC (2) or UD (3).
``dataid`` is 0 for beat 0 and 1 for beat 1, and the two beats of a line are always sent in that order on consecutive flits of
their channel, though other channels may interleave.
Bit n of ``be`` enables byte n of its beat, data[8n+7:8n].
Fields that an opcode does not use are zero, for example ``dbid`` and ``pass_dirty`` of SnpResp, and ``dbid``,
``pass_dirty`` and ``state`` of CompAck and CfgAck.

.. list-table::
   :header-rows: 1

   * - Channel
     - Opcode
     - Name
     - Use
   * - ``txreq``
     - 1
     - ReadShared
     - fill for a fabric read
   * - ``txreq``
     - 2
     - ReadUnique
     - fill with ownership for a fabric store that misses
   * - ``txreq``
     - 3
     - CleanUnique
     - ownership for a fabric store to a line held shared
   * - ``txreq``
     - 4
     - WriteBackFull
     - dirty line leaves the port
   * - ``txreq``
     - 5
     - WriteCleanFull
     - dirty line is cleaned while the fabric keeps a shared copy
   * - ``txreq``
     - 6
     - Evict
     - clean line leaves the port
   * - ``rxsnp``
     - 1 to 4
     - SnpShared, SnpUnique, SnpCleanInvalid, SnpMakeInvalid
     - snoops from the home
   * - ``rxrsp``
     - 1
     - Comp
     - completes CleanUnique (state UC) or Evict (state I)
   * - ``rxrsp``
     - 2
     - CompDBIDResp
     - asks for the data of WriteBackFull or WriteCleanFull
   * - ``txrsp``
     - 1
     - SnpResp
     - dataless snoop response
   * - ``txrsp``
     - 2
     - CompAck
     - ends ReadShared, ReadUnique and CleanUnique
   * - ``txrsp``
     - 3
     - CfgAck
     - acknowledges a configuration write
   * - ``rxdat``
     - 1
     - CompData
     - fill data, two beats, state SC, UC or UD
   * - ``rxdat``
     - 2
     - CfgWrite
     - configuration write, one flit
   * - ``txdat``
     - 1
     - SnpRespData
     - snoop response with data, two beats
   * - ``txdat``
     - 2
     - CopyBackWrData
     - data of WriteBackFull or WriteCleanFull, two beats

Transactions
~~~~~~~~~~~~

The port numbers its requests by tracker entry, so ``txnid`` on ``txreq`` is below ``TRACKER_DEPTH`` and is not reused until
the transaction ends.
Responses from the home carry that ``txnid`` back, and the home's own identifier in ``dbid``.

.. list-table::
   :header-rows: 1

   * - Request
     - Home answers
     - Port ends with
   * - ReadShared, ReadUnique
     - two CompData beats (txnid, dbid, state)
     - CompAck with txnid = dbid, once the fill is installed in the tags
   * - CleanUnique
     - Comp (txnid, dbid, state UC)
     - CompAck with txnid = dbid, when Comp arrives
   * - WriteBackFull, WriteCleanFull
     - CompDBIDResp (txnid, dbid)
     - two CopyBackWrData beats with txnid = dbid
   * - Evict
     - Comp (txnid, state I)
     - nothing
   * - a snoop (txnid)
     -
     - SnpResp, or two SnpRespData beats, with the snoop's txnid

The home never snoops the port for a line between sending CompData or Comp for it and receiving the port's CompAck, nor
between sending CompDBIDResp for it and receiving the CopyBackWrData.
A snoop that reaches the port while a request for the same line is still open was therefore ordered before that request.
CompAck for a fill is sent only once the tags hold the installed line, so a later snoop always finds it.
CompAck for CleanUnique is sent when Comp arrives, while the tags still hold the line as S, and a snoop that comes before the
store's bytes are merged is handled by the race rule (see Collisions).
After WriteCleanFull the home keeps the port as a sharer (SC) unless the copy-back carries state I.
Flits on different channels are not ordered with each other, so a request for a line (an Evict or a CleanUnique, say) can
reach the home ahead of the response to an older snoop of the same line, and the home must wait for that response.
The home sends SnpMakeInvalid only on behalf of a requester that will write the whole line, since a dirty line is dropped.

CopyBackWrData carries the state of the line as it leaves.
UD with pass_dirty set means dirty data.
After a snoop has already taken the dirty data from a waiting write-back (see Collisions), the copy-back carries state SC
with pass_dirty clear and all bytes enabled when the snoop was SnpShared, and state I with ``be`` zero after an invalidating
snoop.
SnpRespData and CopyBackWrData beats have every byte enabled unless stated otherwise.

Configuration
~~~~~~~~~~~~~

A CfgWrite flit on ``rxdat`` carries the register address in data[7:0] and the value in data[63:32].
The port answers every CfgWrite with a CfgAck on ``txrsp`` that carries the CfgWrite's txnid, and the new value is in force
from the cycle in which CfgAck is sent.
A write to an address not listed is acknowledged and ignored, and the other fields of a CfgWrite (``be``, ``dataid``,
``dbid``, ``state`` and the other data bits) are ignored.
A CfgWrite waits at the head of the ``rxdat`` queue until the port holds a ``txrsp`` credit beside one for each snoop that
was sampled in the last seven cycles with a ``txrsp`` credit held and no older snoop queued and is not yet answered, and
later ``rxdat`` flits wait behind it.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - PACE
     - [3:0] num, [7:4] den
     - num 1, den 1
     - the core side of the bridge runs num of every den ``core_clk`` cycles; num 0, den 0 or num at least den means every cycle
   * - 0x04
     - GATE_FORCE
     - [5:0]
     - 0
     - one bit per regional clock gate (mesh, engine, sf, lc, bridge, fab from bit 0); 1 holds the gate open, and the
       bridge bit opens the bridge gate in every cycle that PACE lets through
   * - 0x08
     - TRACKER_LIMIT
     - [4:0]
     - 0
     - most tracker entries that fabric requests may hold at once (fills, stores, read hits until their data is pushed, and
       requests waiting for a free way); entries opened for victims do not count; 0 or more than ``TRACKER_DEPTH`` means
       all

The registers are cleared by a core reset only.

Fabric port
-----------

Handshakes
~~~~~~~~~~

The three fabric channels transfer a word in each ``fab_clk`` cycle in which valid and ready are both high.
Once valid is high, the word and valid hold until the transfer.
The fabric must not make ``fab_req_valid`` wait for ``fab_wdat_ready``, and must hold ``fab_rsp_ready`` high often enough to
drain responses (see Ordering for what waits on it).

.. list-table::
   :header-rows: 1

   * - ``fab_req_opcode``
     - Name
     - Meaning
   * - 0
     - ReadShared
     - read a line; the fabric keeps a shared copy in its own memories until told to drop it
   * - 1
     - ReadOnce
     - read a line without keeping a copy
   * - 2
     - WriteLine
     - store a whole line, two data beats; strobes are ignored and every byte is written
   * - 3
     - WritePartial
     - store the bytes whose strobes are set, two data beats

Store data is sent on ``fab_wdat`` in the order of the store requests, two beats each, with ``fab_wdat_last`` on beat 1.
Strobe bit n enables byte n of its beat, data[8n+7:8n].
The port accepts a data beat only for a store request that it has accepted, at the earliest in the same cycle as that
request.
``fab_wdat_ready`` can also be low while the write-data crossing is nearly full.

.. list-table::
   :header-rows: 1

   * - ``fab_rsp_kind``
     - Name
     - Words
     - Fields used
   * - 0
     - read data
     - two, ``last`` on the second; other words may come between them
     - id, data
   * - 1
     - write completion
     - one, ``last`` set
     - id
   * - 2
     - invalidation
     - one, ``last`` set
     - addr; the fabric must drop its shared copy of that line
   * - 3
     - status
     - one, ``last`` set
     - data[7:0]: 1 after a core reset, 2 after a fabric reset

Fields that a kind does not use are zero.
An id is owned by the fabric from its request until the last word of its response (read data or write completion), and the
fabric must not reuse it before then.
Responses to different ids may arrive in any order.

A write completion is sent once the store's bytes are in the line cache with the line held unique (M), so a store is
visible to every later snoop from then on.
The fabric applies its own store's bytes to any copy it keeps when the completion arrives, and the port sends that
completion ahead of any later invalidation of the line.
A fabric request is served by this port alone.
Read data is the line's value as of the lookup that served it, which is ordered with the mesh's snoops by the lookup
pipeline.

Fabric copies
~~~~~~~~~~~~~

A ReadShared leaves a shared copy in the fabric, which the snoop filter records.
The fabric may drop a copy silently at any time.
The port sends an invalidation for a recorded copy when the home takes the line (SnpUnique, SnpCleanInvalid, SnpMakeInvalid)
or when the filter needs the entry for another line.
A fabric store does not change the record of the fabric's own copy, because the fabric orders its own store with its own
copy.
An invalidation is pushed toward the fabric before the snoop's response is sent, but the fabric may go on using its copy
until it takes the invalidation from ``fab_rsp``.
The port guarantees only that the invalidation reaches the fabric ahead of every later word.

Coherence
---------

States
~~~~~~

The line cache keeps MESI state for each of its lines.
The snoop filter keeps, for each line that the port holds, whether the line is in the line cache and whether the fabric may
hold a shared copy.
The filter includes the cache, so every cached line has a filter entry.
The port's state for a line, as the home may see it, follows from them.
The port may drop a clean line silently, as CHI allows, so the home's record can be UC or SC for a line that the port no
longer caches, and the port may then send ReadShared, ReadUnique or CleanUnique for a line that the home records it as
holding.

.. list-table::
   :header-rows: 1

   * - Cache
     - Fabric copy
     - State at the home
   * - M
     - either
     - UD
   * - E
     - either
     - UC
   * - S
     - either
     - SC
   * - not cached
     - recorded
     - SC
   * - not cached
     - none
     - I

Snoops
~~~~~~

Each snoop is answered from the cache and the filter as below.
"Invalidate" means that an invalidation word for the line is pushed toward the fabric before the response is sent, and the
filter entry is freed once neither the cache nor the fabric holds the line.

.. list-table::
   :header-rows: 1

   * - State
     - SnpShared
     - SnpUnique or SnpCleanInvalid
     - SnpMakeInvalid
   * - M
     - SnpRespData SC with pass_dirty; line becomes S
     - SnpRespData I with pass_dirty; line invalid
     - SnpResp I; data dropped; line invalid
   * - E
     - SnpResp SC; line becomes S
     - SnpResp I; line invalid
     - SnpResp I; line invalid
   * - S
     - SnpResp SC
     - SnpResp I; line invalid
     - SnpResp I; line invalid
   * - fabric copy only
     - SnpResp SC
     - SnpResp I; invalidate
     - SnpResp I; invalidate
   * - not held
     - SnpResp I
     - SnpResp I
     - SnpResp I

An invalidating snoop of a cached line with a recorded fabric copy also invalidates the fabric copy.

Fabric requests
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Cache hit
     - Cache miss
   * - ReadShared
     - read data from the cache; the fabric copy is recorded
     - ReadShared to the home; the fill is installed (SC as S, UC as E, UD as M), forwarded, and the copy recorded
   * - ReadOnce
     - read data from the cache
     - as ReadShared, but no copy is recorded

   * - WriteLine, WritePartial
     - M or E: bytes merged once the data arrives, line becomes M; S: CleanUnique first, then as E
     - ReadUnique; the fill is installed at once (E, or M when granted dirty) and acknowledged, and the store's bytes are
       merged by a later lookup once its data is present; a fill granted SC is installed S and the store then issues
       CleanUnique

A fabric request that misses on a line whose filter entry holds only a fabric copy uses that entry.
ReadOnce data is the line's value at its lookup.
A store's write completion is sent after its bytes are merged.
Fabric requests are looked up in the order in which the port accepted them.

Replacement
~~~~~~~~~~~

A fill needs a cache way and a filter way in the line's set (address bits 13 to 6).
An invalid way is used first.
Otherwise the cache takes its least recently used way, and the filter an entry whose line is not cached, in round-robin
order.
Among invalid ways, the lowest index is used first.
A way that an open transaction holds is never chosen, and a request whose set has no free choice waits until a transaction
of that set ends and is then looked up again.
The filter victim is chosen on the tags as they were before the lookup, so the line that leaves the cache in the same lookup
is never the filter victim.
A victim's WriteBackFull, WriteCleanFull or Evict is an open transaction of its line, and a WriteCleanFull holds its filter
way until CompDBIDResp.

.. list-table::
   :header-rows: 1

   * - Victim
     - Fabric copy recorded
     - Message to the home
     - Filter entry
   * - cache line in M
     - no
     - WriteBackFull
     - freed
   * - cache line in M
     - yes
     - WriteCleanFull
     - kept, fabric copy only
   * - cache line in E or S
     - no
     - Evict
     - freed
   * - cache line in E or S
     - yes
     - none
     - kept, fabric copy only
   * - filter entry, fabric copy only
     - yes
     - Evict, after the invalidation is pushed
     - freed

Collisions
~~~~~~~~~~

These are the cases in which two requests meet on one line or one resource, with the outcome that the port guarantees.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two lookups of one set in flight
     - the younger waits until the older has written its tags, so each lookup sees every older lookup's result, victims
       included
   * - snoop of a line whose write-back (WriteBackFull or WriteCleanFull) waits for CompDBIDResp
     - the snoop is answered with the waiting data as if the line were still M (SnpRespData with pass_dirty, or SnpResp I
       for SnpMakeInvalid); the later copy-back carries SC clean after SnpShared, or I with no byte enabled after an
       invalidating snoop
   * - snoop of a line whose Evict waits for Comp
     - SnpResp I
   * - snoop of a line whose fill (ReadShared, ReadUnique) waits for data
     - the snoop was ordered first; it is answered from the state before the fill (SnpResp I unless a fabric copy is
       recorded), and the fill is installed later as usual
   * - snoop that takes a line while a fabric store to it is open, from its lookup until its bytes are merged with the line
       held in M or E (data still in the crossing, data arrived, or CleanUnique waiting)
     - the snoop is answered from the cache as if the store did not exist; the store is looked up again once its data is
       present, and then issues CleanUnique (line now S) or ReadUnique (line now invalid) and merges its bytes into the new
       data
   * - snoop that only shares a line (SnpShared) while a fabric store to it is open and the line is in M or E
     - the line becomes S; the store is looked up again and issues CleanUnique
   * - SnpShared while a store's CleanUnique waits for Comp
     - SnpResp SC; the line's data is unchanged, so the store completes on Comp with no second CleanUnique
   * - invalidating snoop while a store's CleanUnique waits for Comp
     - SnpResp I; on Comp the port sends CompAck and then ReadUnique, although the home records it as UC
   * - fabric request to a line that an open transaction of the port holds
     - the request waits until that transaction ends; later fabric requests wait behind it
   * - snoop and fabric request to one line in the same cycle
     - the snoop is looked up first
   * - invalidation and read data for one line toward the fabric
     - words of one line leave in the order of the lookups that made them; an invalidation never overtakes older read data
       of its line, with pacing on or off
   * - invalidation and words of other lines toward the fabric
     - a snoop's invalidation may pass older words of other lines, so that it is not held behind a paced stream
   * - snoop of a line whose filter entry is being evicted (invalidation pushed, Evict not yet sent)
     - the response follows that invalidation into the crossing; while it is still inside the port, the snoop pushes a
       second invalidation and its response waits for it, so the fabric must accept an invalidation of a line it no longer
       holds
   * - two fabric requests to one line
     - served in the order accepted
   * - fabric requests to different lines
     - looked up in the order accepted; responses may return in any order
   * - write data that arrives before its store is looked up
     - held in the crossing until the store needs it
   * - CfgWrite and other rxdat flits
     - taken in the order received
   * - PACE written while words are in the crossing
     - no word is lost or reordered; the new pattern starts within one pattern period

The cache's replacement state is updated by fabric lookups that hit, by installs and by store merges, and not by snoops.
The filter's round-robin pointer of each set starts at way 0 after a core reset, and when a valid entry is evicted from a
way the next search starts at the way after it.

Ordering toward the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~

Read data, write completions, invalidations and status words share one stream.
Words of one line keep the order of the lookups that made them, and all other words keep lookup order too, except that a
snoop's invalidation may pass older words of other lines.
An invalidation caused by a snoop is pushed into that stream before the snoop's response is sent, and the response waits
while the stream is full.
The stream holds 64 words in the crossing, and the port holds a few more in its own queues before the crossing.
A fabric that holds ``fab_rsp_ready`` low can therefore delay invalidating snoops.

Throughput and latency
----------------------

One lookup (a snoop, a fabric request, or a tracker entry looked up again) starts in each ``core_clk`` cycle.
Snoops are issued first, then tracker lookups, then fabric requests, and lookups other than snoops are issued at most every
other cycle.
A lookup that changes no tag state (snoop miss, read hit with the copy already recorded) costs one cycle, and a lookup that
writes tags costs two, because the tag memories have one port.
The rates that follow are measured by the workload run of the testbench.

.. list-table::
   :header-rows: 1

   * - Mix
     - Lookups per 100 cycles
   * - snoops to absent lines in consecutive sets, back to back
     - 100
   * - invalidating snoops that hit
     - 50
   * - fabric reads that hit, copy already recorded
     - 50, because lookups other than snoops are issued at most every other cycle; the fabric port's beat rate (one line
       in 5 ns at 400 MHz, about 4.25 ``core_clk`` cycles) bounds the sustained rate further

A snoop is answered within 7 ``core_clk`` cycles, port register to port register.
Edge 0 is the rising edge at which the port samples ``mesh_rxsnp_flitv`` high, and the bound is met when the output register
that drives the last flit of the response (the SnpResp, or beat 1 of SnpRespData) is loaded at or before edge 7.
The bound holds without contention, whether the port was idle or busy and with any PACE setting.
Without contention means that no older snoop waits in the snoop queue, no older lookup of the same set is in flight, the port
holds at edge 0 a credit on the response channel (two on ``txdat`` for data), the crossing has room for an invalidation, and
no older word of the snoop's line waits to enter it.
Fabric requests and tracker work in other sets do not delay a snoop beyond the bound.

``TRACKER_DEPTH`` is 8 to 24, and 8 in the delivered block.
Up to that many transactions are open at once, and a fill whose victim must be written back or evicted shares the entries
with that victim's transaction.
At least ``TRACKER_DEPTH`` - 2 fills can be open at once when the home completes each victim's transaction promptly, and
``TRACKER_DEPTH`` / 2 when every fill has a victim that stays open as long as the fill.
The sustained fill rate is at least 80% of ``TRACKER_DEPTH`` lines per mesh round trip without victims, and 70% when every
fill has a clean victim that the home completes at once.

Resets
------

Each reset is asserted asynchronously and released inside the port through a synchronizer in its own domain.
Each must be held low for at least one cycle of its own clock.
No port accepts a transfer while the logic behind it is in reset or initializing.

Core reset
~~~~~~~~~~

While ``core_rst_n`` is low and until initialization ends, the port holds ``mesh_txlinkactivereq``,
``mesh_rxlinkactiveack``, every ``flitv`` and every ``lcrdv`` low, and ``fab_req_ready`` low.
After release the port clears every tag of the cache and filter, which takes 256 ``core_clk`` cycles, and then requests the
transmit link and acknowledges the receive link within 260 ``core_clk`` cycles of the release of ``core_rst_n``.
The bound counts the first ``core_clk`` edge after the release as edge 1 and is met when the registers that drive
``mesh_txlinkactivereq`` and ``mesh_rxlinkactiveack`` are loaded at or before edge 260.
If the mesh requests the receive link later, ``mesh_rxlinkactiveack`` is loaded at the second ``core_clk`` edge after
``mesh_rxlinkactivereq`` rises.
``fab_req_ready`` rises once the tags are clear.

A core reset alone, with ``fab_clk`` running and ``fab_rst_n`` high, also does the following on the fabric side.
The fabric side sees the core reset through a two-flop synchronizer, so ``fab_req_ready`` falls by the fourth ``fab_clk`` edge
after ``core_rst_n`` falls.

* A request accepted in that window gets no response, and the status word cancels it.
* A word already presented on ``fab_rsp`` when the fabric side stops stays until it is taken, and the status word follows it.
* Every other word in the crossing is dropped, in both directions.
* Store data beats still owed for stores accepted before the reset are taken (``fab_wdat_ready`` high for them) and dropped.
* A status word with code 1 is sent on ``fab_rsp`` once the bridge has restarted and the tag walk has ended, as the first
  word after the restart.
  It cancels every outstanding fabric id, and tells the fabric that its shared copies are no longer recorded, so the fabric
  must drop them.
* ``fab_req_ready`` rises after that status word has been taken and the tags are clear.

Fabric reset
~~~~~~~~~~~~

While ``fab_rst_n`` is low, ``fab_req_ready``, ``fab_wdat_ready`` and ``fab_rsp_valid`` are low.
``fab_clk`` may stop while ``fab_rst_n`` is low.
The fabric must stop using every shared copy that it holds when ``fab_rst_n`` is asserted.
A fabric reset alone, with ``core_clk`` running and ``core_rst_n`` high, does the following on the core side.

* Every word in the crossing is dropped, in both directions, and words bound for the fabric are dropped while its side is in
  reset, so snoops never wait for it.
  Words made by lookups before the reset and still inside the port when the bridge restarts are dropped too, so the status
  word is the first word that the fabric receives after the release.
* Every open transaction started by a fabric request is orphaned, from the third ``core_clk`` edge after ``fab_rst_n``
  falls at the latest, and a fill installed before then is served as usual.
  A store still waiting for its data ends without writing, after it has finished any CleanUnique or ReadUnique that it had
  sent (a ReadUnique fill is installed as it arrives, in the state that it grants, with no store bytes).
  A store whose data has arrived is merged as usual, with no write completion.
  A read waiting for its fill installs the line and forwards nothing, and an orphaned ReadShared records no fabric copy.
* The filter's records of fabric copies are left as they are, so later snoops may send invalidations that the fabric ignores.
* ``fab_req_ready`` stays low until no orphaned transaction remains, so an id can be reused safely.
* A status word with code 2 is the first word on ``fab_rsp`` after release.

Both resets
~~~~~~~~~~~

With both resets asserted, the port starts as after a core reset, with no status word for the fabric reset.
A status word with code 1 is sent once both are released.
Code 1 replaces code 2 when a core reset starts during a fabric reset, and when a fabric reset starts during the tag walk or
before a code 1 word has been taken, in which case code 1 is sent again.
A core reset that starts during the tag walk of another, or before its code 1 word has been taken, gives one or two code 1
words.
A code 2 word may still be presented in the ``fab_clk`` edges before ``fab_req_ready`` falls, and a code 1 word follows it.

Both sides of the bridge stop before either side clears its pointers, and restart with empty pointers, so no stale or
repeated word crosses after any reset.
The bridge's own clock gates are held open while the bridge is in reset on either side.

Scan
----

With ``scan_mode`` and ``scan_en`` high, ``scan_clk`` clocks both domains, every regional clock gate is open, and the eight
chains shift from ``scan_in`` to ``scan_out`` (six chains in the core domain, two in the fabric domain).
With ``scan_mode`` low, ``scan_out`` is 0.

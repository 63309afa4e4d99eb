=========================
Charcoal-MF Specification
=========================

Charcoal-MF is the hash match finder of a data-center LZ compression engine.
Every cycle it accepts one beat of 11 bytes with a 16-bit base position P, forms
the eight 4-byte keys that start at positions P to P+7, and returns for each of
these positions up to four earlier positions whose key fell into the same bucket
with the same 16-bit tag. Each position is inserted into its bucket after it has
been probed. The candidates are hints. The match verifier beyond the block
compares the bytes in the history buffer, so a stale or aliased candidate costs
time and not correctness.

The engine is built in ASAP7 in two levels. The top, ``charcoal_mf``, holds the
lane logic, the replay scheduler and both crossbars in a horizontal spine. The
bank partition, ``mf_bank``, is hardened once and placed eight times as
``u_bank_0`` to ``u_bank_7``. The core clock runs at 0.82 GHz in the base
revision and at 0.85 GHz after the timing ECO. A SmartNIC carries eight engines.

The ports, the packet formats and the normative definition of the output are
given in *Charcoal-MF Interface*. This document describes the design behind
them and derives its sizes and margins.

Function
========

A key is hashed to a bank (3 bits), a bucket within that bank (9 bits) and a
16-bit tag. Each bank holds 512 buckets of four ways, and a way holds a position
and its tag. Tag 0 marks an empty way. A probe returns the positions of the ways
whose tag equals the key's tag, newest first. The insert then puts the new
position at the front of the bucket and drops the oldest way.

The output equals that of a sequential model that handles one position at a
time in arrival order (*Charcoal-MF Interface*, section Function). Coalescing,
the hot cache and the writeback queue are not visible in the result, and neither
is the cache enable.

The rate targets are eight positions per cycle on conflict-free beats and at
least four on the throughput workload. A key must reach the output port with its
candidates within 12 cycles, the specification's limit. The design takes 11.

Configuration travels in band. A beat with ``in_data[127]`` set is a
configuration packet (hash seed, cache enable, counter readout). It waits in the
input stage until the engine is idle, is executed, and is answered by one reply
beat in its place in the output stream.

Hash
====

The key of lane i is the 32-bit word ``{byte[i+3], byte[i+2], byte[i+1],
byte[i]}``, where byte k is ``in_data[8k+7:8k]``. The hash has two
add-rotate-xor rounds on the key xor the seed::

    h0 = key ^ seed
    h1 = h0 ^ rotl32(h0 + 32'h9E3779B9, 13)
    h2 = h1 ^ rotl32(h1 + 32'h7F4A7C15, 17)

    tag    = h2[27:12], replaced by 16'h0001 when it is zero
    bucket = h2[11:3]
    bank   = h2[2:0]

Because a computed tag of 0 is replaced by 1, a request never carries tag 0 and
an empty way never matches. The seed resets to 0 and is written by a
configuration packet. Bits [31:28] of ``h2`` are not used.

.. list-table:: Hash check values
   :header-rows: 1

   * - key
     - seed
     - h2
     - tag
     - bucket
     - bank
   * - 0x00000000
     - 0x00000000
     - 0xB081EEC5
     - 0x081E
     - 472
     - 5
   * - 0x64636261 (bytes "abcd")
     - 0x00000000
     - 0x036F5C67
     - 0x36F5
     - 396
     - 7
   * - 0x64636261
     - 0x12345678
     - 0x46D730E7
     - 0x6D73
     - 28
     - 7
   * - 0xFFFFFFFF
     - 0x00000000
     - 0xC055CC1F
     - 0x055C
     - 387
     - 7

Pipeline
========

Edge 0 is the clock edge that accepts a beat at the input port. The edges below
are the budget that the RTL is designed to. A stage may move where a path needs
it, within the limit of 12 cycles, provided that the flow-control loops keep
their spare entries (section Flow control).

.. list-table:: Pipeline of a conflict-free beat
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - register loaded
     - place
   * - 0
     - input register (skid), packet decode
     - spine west
   * - 1
     - lane hash, pairwise key compare
     - spine west
   * - 2
     - coalesced groups, window entry with a bank one-hot per leader, beat
       record
     - spine west
   * - 3
     - pick and grant, request mux into the request register at the bank's
       column
     - spine
   * - 4
     - bank input queue
     - bank
   * - 5
     - lookup: cache and writeback-queue hit vectors, victim choice, SRAM read
       on a miss and victim write on the other macro
     - bank
   * - 6
     - update: row select, tag compare, insert, cache write, response register
     - bank
   * - 7
     - response register at the bank's column
     - spine
   * - 8
     - return queue
     - spine east
   * - 9
     - lane assembly: responses taken into the lane slots of their beat
     - spine east
   * - 10
     - candidates of the completed beat into the output register
     - spine east
   * - 11
     - beat leaves the output port (``out_ready`` high)
     - east edge

A conflict-free beat therefore leaves eleven edges after the edge that accepted
it. The plan had the take and the candidate logic in one cycle (edge 9), and the
beat left at edge 10. The first placement of the top missed 1219.5 ps by 272 ps
on that path (*Charcoal-MF Run Records*, run 04), so a completed beat now
retires from its stored lane slots one cycle after its last response.

Top units
---------

Input stage
   A skid register on the input stream decodes bit 127. A data beat passes on
   to the hash. A configuration packet is held until the engine is idle, then
   executed and answered.

Lane hash
   Eight copies compute the hash of section Hash and compare the eight keys
   pairwise for equality.

Coalescer
   Lanes with equal 32-bit keys form a group led by the lowest lane, and the
   group needs one bank operation. Lane j joins the group of lane
   i = max{i < j : key_i = key_j} unless a lane between i and j targets the
   bank of lane j, in which case j leads a new group. The split keeps every
   position of a bank in order (*Charcoal-MF Design Review*, R9).

Replay scheduler
   A window of two beats (16 slots) holds the leaders that still wait for a
   bank. In every cycle each bank grants the oldest waiting leader that targets
   it (older beat first, then lower lane), provided that the bank holds a credit
   and a free return entry, and the grant takes both. The window advances when
   its older beat has no waiting leader. It admits a beat only when it holds
   fewer than two, a beat record is free, no configuration packet is running,
   and every bank has reported ``cfg_idle`` since reset. The grant (pick, clear
   and stall) completes in one cycle and fans out to all eight lane registers
   and request muxes.

Beat-record queue
   A record is written for each beat as it enters the window and is kept until
   the beat leaves the output port. It holds the beat's P and its number in the
   beat order, by which the assembly matches responses to beats. The queue has
   ``BEAT_QUEUE_DEPTH`` = 12 entries, and the window admits no beat while it is
   full.

Request crossbar
   Per bank, a one-hot 16-to-1 mux from the window into a request register
   placed at that bank's column.

Response crossbar and assembly
   A response register at each bank's column feeds one return queue of 10
   entries per bank at the east end. An entry is allocated at the grant with
   the group's lane mask and beat number, and the response fills it. The
   assembly holds the two oldest beats
   and takes at most one response per bank per cycle, for whichever of the two
   beats it belongs to. Beats leave in order. A follower lane j takes the
   positions of the group's lanes below j, newest first, ahead of the matching
   ways of its leader's response, and keeps the first four. A candidate equal to
   the lane's own position is dropped.

Configuration and counters
   The seed (32 bits) and the cache enable (reset value 1) are held at the top.
   A change of the cache enable flushes every bank before the next beat is
   admitted. Eight 32-bit counters of the top and eight of each bank are read
   out by configuration packets.

Flow control
------------

Two loops carry tokens from the scheduler to the banks and back, and a third
carries beat records from the window to the output. In a loop of L cycles with
N tokens, one grant per cycle can be sustained only if N is at least L, and the
rate falls to N/L otherwise. Each loop below therefore has spare tokens, and a
stage added inside a loop must come with a deeper queue.

.. list-table:: Flow-control loops
   :header-rows: 1

   * - loop
     - token taken
     - token usable again
     - length
     - tokens
     - spare
   * - bank credit
     - grant at edge 3
     - grant at edge 7
     - 4 cycles
     - ``BANK_QUEUE_DEPTH`` = 6 credits
     - 2
   * - return entry
     - grant at edge 3
     - grant at edge 10
     - 7 cycles
     - 10 entries per bank
     - 3
   * - beat record
     - window entry at edge 2
     - window entry at edge 12
     - 10 cycles
     - ``BEAT_QUEUE_DEPTH`` = 12 records
     - 2

The credit loop runs as follows. The grant at edge 3 takes a credit and loads
the request register. The bank writes its input queue at edge 4, and the request
leaves the queue at edge 5, when the bank's credit flop is set. The top captures
``req_credit`` at edge 6, and the grant at edge 7 may use it. The top starts with
six credits per bank, so the input queue never overflows.

The return-entry loop reserves an entry at the grant, edge 3. The response is
registered in the bank at edge 6, at the column at edge 7 and in the return
queue at edge 8. The assembly takes it at edge 9, and the freed entry counts for
the grant at edge 10. The entry is freed when the assembly takes the response
and not when the beat leaves, which would deadlock a beat whose operations on
one bank outnumber the entries (section Protocol models, M6). Because the entry
is reserved before the request is issued, responses need no back-pressure.

The beat-record loop starts when the beat enters the window at edge 2 and ends
when the beat leaves the output port at edge 11. The window sees the free record
at edge 12. The two spare records absorb the cycles that a beat spends waiting
in the window or the assembly under bank conflicts. Since a record lives as long
as its beat, an empty beat-record queue means that no data beat is anywhere in
the top, which is the top's part of the idle condition for a configuration
packet.

Before the second review the records had no storage of their own and no flow
control. Ten beats of a byte run into bank 0 followed by ten into bank 1, with
``out_ready`` low, put all 20 beats in flight (one in the output register, two
in the assembly, seven in the return queue of bank 0 and ten in that of bank 1).
That overflows a store sized like a return queue (*Charcoal-MF Design Review*,
S3). With the queue, the window stops at 12 records and ``in_ready`` falls.

Output back-pressure cannot deadlock the loops. Grants are oldest first, so the
responses in each return queue are in beat order, and the head of every queue
belongs to one of the two beats that the assembly holds or to a younger beat
that waits for them.

Bank
====

Storage
-------

Each bank holds its 512 buckets in two ``fakeram_256x128`` single-port macros,
``u_sram_low`` for buckets 0 to 255 and ``u_sram_high`` for buckets 256 to 511
(bucket bit 8 selects the macro, bits [7:0] the row). A row is one bucket of four
ways, newest first.

.. list-table:: Bucket row
   :header-rows: 1

   * - bits
     - field
   * - [32w+15 : 32w]
     - position of way w (w = 0 newest)
   * - [32w+31 : 32w+16]
     - tag of way w (0 for an empty way)

An operation carries one group, that is, the bucket, the tag, the base P and the
lane mask. Its response is the four ways before the insert. The insert of k
members writes their positions P+i in lane order, so that the highest lane ends
newest, shifts the old ways down by k and keeps four.

The kit's behavioral model of the macro ORs write data into the row and reads X
when not enabled. The project uses its own model, ``sim/fakeram_256x128.v``, with
overwrite on write and read data registered when enabled without write. It is
named as the macro's model in the sign-off configuration and in every simulation
of the project (*Charcoal-MF Design Review*, R1).

Hot cache and writeback queue
-----------------------------

The hot cache holds ``HOT_DEPTH`` buckets (8, from an accepted range of 8 to
14) in flops. It is fully associative on the bucket number and replaced
least recently used. Every operation updates its bucket in the cache, so every
cached bucket is dirty.

A miss reads its bucket's macro and allocates a cache entry, so every miss needs
a read and, once the cache is full, a dirty write. Two single-port macros
sustain one miss per cycle only when both happen in the same cycle on different
macros. The victim is therefore the least recently used entry whose bucket lies
in the other macro, and it is written to its macro on the same edge as the miss
read (*Charcoal-MF Design Review*, R4).

Only when no cached bucket lies in the other macro does the victim go to the
writeback queue, which has ``WB_DEPTH`` = 56 entries. A queued entry is written
to its macro in a cycle in which that macro has no other access. A miss that
hits the queue takes the queued row into the cache, and the entry is freed. A
bucket is never in the cache and in the queue at once.

With the cache disabled, no bucket is looked up or allocated in the cache. Every
updated bucket goes into the writeback queue, merged into the entry that the
operation read from, or else into a free entry.

Bank pipeline
-------------

The bank works on the head of its input queue. An operation is in lookup in the
cycle before edge 5 and in update in the cycle before edge 6, so a new
operation can start every cycle. Lookup works from the tables as they stand at
the start of its cycle, and every write of a cycle lands at its closing edge.
Below, U is the operation in update while the head is in lookup.

Edge 4
   The request is written into the input queue (six entries). The queue entries
   are the boundary flops of the ``req_*`` pins.

Lookup, sampled at edge 5
   The hit vectors are formed by bucket compare and corrected for U's writes at
   edge 6. With the cache enabled, U's cache entry counts as holding U's bucket,
   whatever tag it still shows, and a writeback entry that U took into the cache
   counts as empty. With the cache disabled, the writeback entry that U writes
   counts as holding U's bucket. A cache hit wins over a writeback hit.

   A miss with the cache enabled takes the lowest-numbered free cache entry,
   other than U's entry. When there is none, the victim is the least recently
   used entry, by the ages at the start of the cycle, whose bucket lies in the
   other macro, again other than U's entry. Its row is written to its macro at
   edge 5, paired with the head's SRAM read (also when the head hits the
   writeback queue and reads nothing). When no such entry exists, the least
   recently used entry other than U's is copied into the lowest free writeback
   entry at edge 5. The free entry takes that row in every cycle in which the
   cache is full and holds no victim in the other macro, so that its clock
   gate does not wait for the head's decision, and it becomes valid only if
   the head spills. A miss that does not hit the writeback queue reads its row
   from its macro at edge 5.

   The row of a cache hit or a writeback hit is read in lookup and loaded
   into the update's row register at edge 5. No write of edge 5 reaches a hit
   entry other than the one that U writes, so the row is the one that the
   entry holds in update. A head on U's bucket takes U's updated row into the
   register instead.

Update, sampled at edge 6
   The row is the row register or the SRAM read data. The tags are compared
   with the request's tag, the members are inserted, and the four ways and
   their match bits are loaded into the response register with ``rsp_valid``. With the cache enabled, the updated
   row, its bucket and its valid bit are written into the operation's cache
   entry, which becomes most recently used, and a writeback entry that it hit is
   freed. With the cache disabled, the updated row goes into the writeback
   queue. Cache tags, rows and LRU ages change only at edge 6, so a victim entry
   keeps its old contents until the update of the miss that evicted it.

The one-cycle loop of the update stage is the bank's critical path. An operation
must see the update that the operation ahead made to its bucket in the previous
cycle, although that update lands only at the edge that closes its own lookup.
The corrections above give it the entry where the row will lie after edge 6, and
excluding U's entry from the free-entry and victim choice keeps a row that is
just being written from being chosen again (*Charcoal-MF Design Review*, R2).
Lookup, insert and write close in one cycle, and the SRAM read feeds the same
cycle (section Timing budgets).

Two rules keep the writeback queue consistent.

* At most one entry drains per cycle. The drain candidate is the
  lowest-numbered valid entry other than U's in the preferred macro, or in the
  other macro when the preferred one has none. The preferred macro is the
  head's own when a victim write may take the other one (the cache is full and
  holds a victim in that macro), and otherwise the macro that the head does
  not read. The candidate drains in a cycle in which its macro has no head
  read, flush write or clear write and is not the macro that a victim write
  may take, unless its bucket is the head's and the head advances in that
  cycle. The candidate and the write data are chosen without the head's
  compares, so the row on the macros' write data waits for none of them; only
  the drain decision and the victim write, which drive the write enables, do.
  A macro that a victim write may take therefore stays idle when the head hits
  the cache after all.
  Without the bucket rule, with the cache disabled and bucket X the only queued
  entry, an operation on X finds the entry in lookup and starts no SRAM read.
  The queue writes X to its idle macro on edge 5 and frees the slot, and the
  update at edge 6 merges into a slot that is no longer valid, which loses the
  insert (*Charcoal-MF Design Review*, S2). A held head does not block the drain
  of its bucket, and it reads the macro one cycle later.

* The input queue holds its head while a flush or the SRAM clear runs, and while
  count + added + need exceeds ``WB_DEPTH``. Count is the number of valid
  writeback entries at the start of the cycle, added is 1 when U, with the cache
  disabled, writes a new entry at this edge, and need is 1 when the head would
  spill a victim (cache enabled) or would not find its bucket in the corrected
  writeback hit vector (cache disabled). Drains in the same cycle are not
  counted. The queue then never overflows.

Flush, clear and idle
---------------------

``cfg_flush`` and ``cfg_cache_enable`` change together, only while the bank is
idle, when the top changes the cache enable. The pulse sets the flush state at
the next edge, and the input queue holds its head while the flush runs. In each
cycle in which the update stage is empty, the lowest-numbered valid cache entry
is written to its macro and invalidated. The first cycle that finds no valid
entry ends the flush. The writeback queue is not part of the flush and keeps
draining on the other macro.

After reset the bank writes zeros to rows 0 to 255 of both macros, one row of
each per cycle for 256 cycles, and then raises ``cfg_idle``. The head is held
during the clear, and the top admits no beat before every bank is idle.

``cfg_idle`` is high when the input queue, the pipeline and the writeback queue
are empty and no flush or clear is running. It resets to 0. Its timing against
``cfg_flush`` is given in *Charcoal-MF Interface*, section Flush and idle.

Throughput
==========

Peak rate
---------

A beat is conflict-free when its group leaders target eight different banks.
Such beats are accepted at one per cycle, eight positions per cycle, with random
buckets and therefore mostly misses, and with ``out_ready`` held high. Every bank
then receives one operation per cycle, and almost every operation is a miss that
needs a read and a dirty write. The victim pairing of the bank gives this rate as
long as a victim in the other macro exists.

That condition fails at random. Each miss allocates a bucket of one macro and
evicts a bucket of the other, so the number of cached buckets that lie in the low
macro does a random walk between 0 and ``HOT_DEPTH``. At either end a miss finds
no victim in the other macro and queues its victim. A queued entry drains only
in a cycle in which its macro is idle, and at most one drains per cycle. At one
miss per cycle the two macros serve a read and a dirty write for almost every
operation, so the queue drains only as fast as hits leave a macro idle, while
the difference between the misses of the two macros fills it. When it is full,
a miss that must queue its victim holds the input queue (section Bank
pipeline). A bank offered one operation per cycle never regains a held cycle:
each adds one cycle of latency to the later operations of that bank while the
input stays busy, and once the two spare credits are spent, each costs the input
one cycle. The 12-cycle limit leaves room for one held cycle per bank, so the
queue is sized to make a held cycle rare in a whole stream of eight banks, not
only in the mean (*Charcoal-MF Design Review*, S1).

The macros leave no slack to recover with, since nearly every operation needs
both of them. Only storage helps: every cache or queue entry holds a dirty row
that waits for its macro, and it raises the hit rate, which leaves both macros
idle. ``WB_DEPTH`` is set to 56 from a cycle model of one bank,
``model/bank_cycle_model.py``, on random buckets at one operation per cycle in
runs of 1,000 operations from reset, with at most one drain per cycle as in the
RTL.

.. list-table:: Runs with a held cycle, random buckets (2,000 runs)
   :header-rows: 1

   * - ``WB_DEPTH``
     - ``HOT_DEPTH`` 8
     - ``HOT_DEPTH`` 12
     - ``HOT_DEPTH`` 14
   * - 32
     - 2.60%
     - 0.65%
     - 0.30%
   * - 40
     - 0.25%
     - 0%
     - 0%
   * - 48 to 64
     - 0%
     - 0%
     - 0%

At ``HOT_DEPTH`` 8 and ``WB_DEPTH`` 56, 3 of 100,000 runs had a held cycle,
which bounds the streams of eight banks with a held cycle at 0.024%. The
bank's RTL, driven the same way by ``model/bank_hold_rate.sv`` (1,000 requests
after reset, sent as the top sends them), held in 600 of 20,000 runs at 32
entries and in none of 150,000 runs at 56 (run 29). A held cycle stays
possible at 56, at the model's rate about once in 4,000 streams, and two held
cycles in one bank, which the 12-cycle limit does not leave room for, are
rarer still: the queue gives a rate, not a bound.
``HOT_DEPTH`` stays at 8, the depth that the bench's cache runs assume: a cache
entry costs at least the flops of a queue entry, and within the accepted range
of 8 to 14 a deeper cache does not reach the figure of the deeper queue (0.30%
of runs held at 14 with 32 entries). The peak run (section Measurement) gives
8.000 positions per cycle and 11 cycles in every stream of 201 seeds of the
bench (run 29). The queue's area is in section Sizes.

Window depth
------------

A cycle model of the grant rule, ``model/scheduler_cycle_model.py``, with banks
that serve one operation per cycle, gives the rates below (positions per cycle,
mean of 20 runs of 1,000 beats, and the workload of section Throughput workload
with 4,853 bank operations in 1,000 beats).

.. list-table:: Rate by window depth
   :header-rows: 1

   * - window
     - uniform random banks
     - conflict-free beats
     - workload
   * - 1 beat
     - 3.07
     - 8.00
     - 3.95
   * - 2 beats
     - 4.73
     - 8.00
     - 5.35

The window therefore holds two beats and must not shrink. An assembly that
served only the oldest beat would limit the rate to eight positions over the
largest bank load of a beat, again about 3.1 per cycle, so the assembly holds
two beats like the window (*Charcoal-MF Design Review*, R3).

The hot-cache depth moves the workload figure, since a deeper cache takes more
repeated buckets off the macro ports. On the workload the bank cycle model gives
29.6% cache hits at ``HOT_DEPTH`` 8, 33.9% at 12 and 35.5% at 14, with no held
cycle. ``HOT_DEPTH`` is fixed after the first synthesis (section Sizes), and the
workload figure follows it.

Throughput workload
-------------------

The workload is LZ-like data that the testbench generates. A byte stream is
built from segments. An xorshift32 generator with state 1 gives ``next()``::

    x ^= x << 13;  x ^= x >> 17;  x ^= x << 5;  return x    (32-bit)

A value in the range lo to hi is drawn as ``lo + next() % (hi - lo + 1)``. Each
segment starts with ``choice = next() % 100``.

.. list-table:: Workload segments
   :header-rows: 1

   * - choice
     - segment
     - draws, in order
   * - 0 to 34
     - literal run
     - length 1 to 16, then one byte ``next() % 256`` per position
   * - 35 to 64
     - short repeat
     - distance 1 to 64, length 4 to 32, bytes copied from distance back
   * - 65 to 89
     - long repeat
     - distance 65 to 4096, length 8 to 64, bytes copied from distance back
   * - 90 to 99
     - byte run
     - one byte ``next() % 256``, length 8 to 64

The distance range of a repeat is first cut to the number of bytes produced so
far. When that leaves the range empty, the segment is a literal run instead,
drawn as in the first row, and nothing else is drawn for the repeat. A copy may
overlap the bytes that it produces. The stream is built until it holds at least
8,003 bytes.

Beat k carries stream bytes 8k to 8k+10 and P = 8k mod 65536. The run is 1,000
beats with ``out_ready`` high, starting after reset with seed 0 and the cache
enabled. As a check, the first 11 bytes of the stream are
C5 4F 1A 74 CB 37 8A AE F5 08 08 (hexadecimal) and the first 8,003 bytes sum to
984,576. The generator is in ``model/workload.py``.

Measurement
-----------

The rate is 8 times the number of beats accepted, divided by the cycles from the
first acceptance to the last acceptance inclusive, with the source always
offering a beat and ``out_ready`` high. The peak run measures 16 independent
streams of 1,000 conflict-free beats (leaders in eight different banks, no equal
keys) with random buckets, each after a reset, and every stream must reach 8.0.
The workload run must reach 4.0. Latency is counted in edges from the edge that
accepts a beat to the edge at which it leaves the output port with ``out_ready``
high, and is 11 for a conflict-free beat against the limit of 12, in every
stream of the peak run.

Clocks and modes
================

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - active clock
     - period
     - case analysis
   * - ``func``
     - ``clk``
     - 1219.5 ps (0.82 GHz), 1176.5 ps after the ECO (0.85 GHz)
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``scan_clk``
     - 10 ns (100 MHz)
     - ``test_mode`` 1, ``scan_en`` 1

One clock mux, ``u_clock_mux`` (wrapper ``mf_clock_mux``, an inverter and an
AO22 cell), selects the source for the whole engine, and its output clocks every
register of the top and the ``clk`` pin of every bank. ``scan_clk`` is
asynchronous to ``clk`` and is never active together with it, so each mode's
constraints define one clock and no path crosses between them. In ``shift`` the
bank's ``clk`` pin carries ``scan_clk``, and the bank's shift-mode constraints
name the clock on that pin ``scan_clk``. The mux is not glitch-free, and
``test_mode`` changes only while both clocks are stopped.

Clock gates (wrapper ``mf_clock_gate``, one ``ICGx1`` cell) gate the data payload
of register groups that have a write enable: cache entries, writeback-queue
entries, input-queue entries, return-queue entries, beat records and window
slots. Their test enable is ``scan_en``, so every gated register shifts in
``shift`` mode. A gated clock does not run while its enable is low, so no
register that reset must clear sits behind a clock gate.

Each level builds its register tree with leaf clusters of at most 20 flops
within 25 um. The registers of one bank entry stand bit by bit across the
bank, so a single gate per entry would need a tree over the whole bank, and
the 46 such trees would stack their trunks in the bank's middle. After
placement each bank gate is therefore copied once for every 8 of its
registers within 20 by 20 um, and each copy, an ``ICGx4`` beside one of
those registers, clocks them directly with no tree below it. The tree is
built for the clock from the pin only, with the copies among its sinks. A
bank leaf whose registers still span more than 20 um in either direction is
split into parts of at most 20 by 20 um, each with its own copy of the leaf
buffer on the same net.

At the top, a register or clock gate more than 30 um from the buffer that
clocks it gets a copy of that buffer beside it, fed from the same net, one
copy for each group of such sinks within 20 by 20 um. The tree builder's
delay buffers had counted the long wire, so a copy whose sinks now arrive
more than 12 ps earlier gets one delay buffer for every 25 ps. The
registers on paths from and to the top's ports, scan ports included, and on
both sides of the banks' functional pins, are read from up to 20 timing paths for each pin
that a path ends at. A clock gate or leaf buffer whose port registers are
clocked more than 31 ps (5% of the period less 30 ps) from the registers'
mean at SS is then fed one level higher in the tree, or delayed by one
buffer for every 25 ps beyond that and at most four, before timing repair.
At 46 ps (15 ps inside the limit), sign-off read 21 output registers up to
62.6 ps from the mean, at least 16.6 ps further than the estimate after the
tree had put them (run 23); with the top's ports only and one path each,
the registers of one return-queue entry stayed 94.5 ps early (run 24), and
without the scan ports, the last register of top chain 16, which drives
``scan_out[16]``, stayed 71.0 ps early (run 26).

The design is fully scanned with ``SDFH`` flops, which have only an inverted
output, so a chain may invert its data. Bank k carries chains 2k and 2k+1, and
the top carries chains 16 to 19, which are stitched after synthesis. The four
flops of the reset synchronizer are left out of the chains. Chain lengths follow
from section Sizes, about 3,500 flops per bank chain and about 2,800 per top
chain.

Reset
=====

``rst_n`` is asynchronous and active low. Its assertion and its release are both
synchronized in ``u_reset_sync`` (wrapper ``mf_reset_sync``), four plain flops
in series on the core clock.

1. Two flops synchronize ``rst_n``.
2. The third gives ``port_enable``. ``in_ready`` and ``out_valid`` are the AND
   of their registers with ``port_enable``, so both ports close at a clock edge
   through timed logic.
3. The fourth gives ``core_reset_n``, one cycle after ``port_enable``. Every
   other register of the top uses it as a synchronous active-low reset, and each
   bank captures it from its ``rst_n`` pin in a flop of its own.

The ports therefore close one full cycle before the internal reset is asserted.
On release ``port_enable`` rises one cycle before ``core_reset_n``, but both
port registers are still cleared then, and ``in_ready`` stays low until every
bank has cleared its macros. An asynchronous assertion would have changed
``in_ready`` and ``out_valid`` inside the neighbours' setup window (*Charcoal-MF
Design Review*, S4). The synchronizer is the only clock-domain crossing of the
design.

A reset clears every control register: valid bits, pointers, credits, LRU state,
counters and configuration. It restarts the SRAM clear, closes both stream
ports, and loses every beat in flight. Data payload is not reset and is never
read without its valid bit. There is one reset domain, and a bank cannot be
reset on its own. The behaviour seen at the ports, the minimum reset length and
the first access after reset are given in *Charcoal-MF Interface*, section
Reset.

Floorplan
=========

The die is a near-square rectangle. Two rows of four banks lie on either side of
a horizontal spine that holds the top logic. Bank k (``u_bank_k``) lies in
column k/2, counted from the west: the even banks stand upright in the upper
row, north of the spine, and the odd banks are mirrored about the x axis in the
lower row, south of it, so that the pin edge of every bank faces the spine. Vertical channels of 10 um separate the banks (12 um at most), and a plain
routing strip 12 um wide lies between the east column of banks and the east
edge.

The numbers below are the trial plan. The outline is fixed at RTL freeze from a
partition utilization of 53%, measured as standard-cell and macro area over core
area on the placed netlist with scan. The outline is locked; with the
writeback queue at 56 entries (section Peak rate) the placed bank fills 65.0%
of the same core (run 29), which misses the 53%, and its placement density is
set to 0.70.

.. list-table:: Trial outline
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
   * - bank
     - 80
     - 150
   * - spine
     - die width
     - 40
   * - die
     - 13 + 4 x 80 + 3 x 10 + 12 = 375
     - 8 + 2 x 150 + 40 + 8 = 356

The 13 um on the west side hold the west edge clearance and the core margin, and
the 8 um at the north and south are core margins.

The bank outline follows from its area. Its core area is the cell area plus two
macros (2 x 16.72 x 84 = 2,809 um²) divided by 0.53. The plan's 24,000 cells
(about 3,150 um², section Sizes) give 11,250 um², which the 80 by 150 um trial
bank holds at 49.7%. The writeback queue of 32 entries raises the estimate to
about 5,560 um² of cells and 15,800 um² of core. If that estimate holds, the bank
grows to about 89 by 178 um, which keeps the die near-square at about 410 by
410 um. The first synthesis with scan settles it.

In a bank the two macros (16.72 by 84 um) stand upright along the west and east
edges of the far 84 um, with their pins facing inward, the west one mirrored.
The cache and the one-cycle loop sit in the gap between the pin edges
(80 - 2 x 16.72 = 46.6 um in the trial bank), and the input queue and pipeline
fill the near 66 um next to the bank's pins. In the macro's own frame the
read-data pins lie along the lower 37 um of its pin edge, the write data above
them, and address and control within 6 um of the top. The macros are placed with
their read-data end toward the near part of the bank, where the response
register sits. Bank pins sit on the edge that faces the spine, and the team
writes its own pin orders.

The spine runs west to east in data order. Input stage, hash, coalescer, window
and scheduler sit west of centre. The request and response registers of each
bank sit at that bank's column. The return queues, the assembly and the output
register sit at the east end. ``in_*`` pins are on the west edge beside the
spine, and ``out_*`` pins spread over the whole east edge. Clock, reset and scan
pins sit at the middle of the south edge and enter the spine through the centre
channel of the lower row.

The top routes on M1 to M7 and has no horizontal layer over a bank, because
partitions use M1 to M6 and M7 is vertical. The 562 ``out_*`` signals therefore
leave the east end of the spine north and south along the east strip on M5 and
M7 (*Charcoal-MF Design Review*, R8). A strip of 12 um holds about 250 M5 tracks
and 125 free M7 tracks against about 280 signals on each side of the spine. M3,
with about twice the resistance, is blocked in the strip and in the centre
channel, except within 1 um of the east edge, where the router needs it to
reach the M4 pins.

No row lies along these port wires, so they cannot be repeated. Each output is
driven from the spine by its port buffer, which is a BUFx2 for a wire of up to
60 um, a BUFx4f up to 120 um and a BUFx6f beyond. The clock, reset and scan
inputs run 166 um up the centre channel from their outside driver, a BUFx2, to
their buffers at the spine. They are routed at double spacing on M4 to M7,
which removes most of their coupling.

Power grid
==========

A partition has M1 and M2 rails along its rows and M5 and M6 straps, with its
supply pins on M6. The M5 straps stand in pairs every 5.4 um and the M6 straps
every 4.32 um. Each M5 strap is joined to every rail that it crosses by a via
stack through M3 and M4, so the M5 pitch sets how much of M3 and M4 the stacks
take from signal routing. The macros' M4 supply pins are reached from the M5
straps that cross them.

The top adds M7 straps over the whole outline and an M8 and M9 mesh, fed at the
chip's bump positions, and connects to the partitions' M6 supply pins from M7.
The bumps of each rail stand on a square grid of 49.152 um, two M9 mesh
periods, with the two rails' grids offset by half a pitch in both directions.
Each bump lands on the nearest M9 strap of its net and feeds it over its
16 um pad. Sign-off takes these feed points from the top's configuration,
where ``make bump-sources`` writes them from the floorplan's M9 straps.
One third of the M7 tracks over the whole outline is kept free for the chip's
network-on-chip links by routing blockages in evenly spaced vertical bands. The
power straps lie outside those bands, and so do the top's own M7 signal routes.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. A partition may drop 1.0% from its M6 pins to its cells, and the
top 2.0% from the bumps to the partition pins. Each SRAM macro is counted
at 3 mW, an estimate that is not taken from a characterized power view.
Standard-cell power comes from the activity of the workload run, so the IR-drop
figures are estimates until that activity exists.

Timing budgets
==============

The RTL is designed for the ECO period of 1176.5 ps, so the base revision closes
at 1219.5 ps with margin. Setup uncertainty is 30 ps and hold uncertainty 8 ps.
Timing is checked at the SS corner (0.63 V, 100 C) and the FF corner with 5%
derates, early and late, on cells and nets. The macro has only a typical timing
view and is derated by 10%. Hold is also met at FF.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - external share
     - 1219.5 ps
     - 1176.5 ps
     - left inside at 1176.5 ps
   * - ``in_*`` (``in_valid``, ``in_data`` in, ``in_ready`` out)
     - 40%
     - 488 ps
     - 471 ps
     - 675.5 ps
   * - ``out_*`` (``out_valid``, ``out_data``, ``out_reply`` out, ``out_ready``
       in)
     - 45%
     - 549 ps
     - 529 ps
     - 617.5 ps
   * - other top ports in ``func``
     - 40%
     - 488 ps
     - 471 ps
     - 675.5 ps
   * - bank ports, each side of the boundary
     - 50%
     - 610 ps
     - 588 ps
     - 558.5 ps

The share is counted from the mean clock arrival at the registers, and the part
left inside is the period less the external share and the setup uncertainty. The
input stream has 40% because the front end abuts the block. The candidate output
has 45% because the match verifier sits beyond the history buffer. ``rst_n``
reaches only the first flop of the two-flop reset synchronizer and is
asynchronous to ``clk``, so the constraints bound it to 700 ps from the pin to
that flop and check no hold on it: the synchronizer, not the budget, makes it
safe, and the bound keeps the wire short.

Every bank input is captured by a flop at the boundary and every bank output
comes from a flop, so the bank's half of the period holds only a pin-to-flop or
flop-to-pin path. The top's half holds the column register and the short wire to
the bank pins, or the wires that run along the spine for the configuration and
counter signals.

Hold inside a partition is closed with 6 ps of margin beyond the 8 ps
uncertainty. The flat timing check across the hierarchy sees the partition's
clock through the top's tree, whose skew differs from the partition's own
abstract, and the margin keeps hold met there.

SLVT cells are held to 20% of cells in the base revision, so the ECO can add SLVT
within the specification's limit of 32%. LVT is not restricted.

Repair margins
--------------

The base revision is signed off at 1219.5 ps, and the speed bin's ECO must then
reach 1176.5 ps on the frozen routed databases, touching under 5% of each
level's instances in at most three rounds. The base is therefore repaired in
placement, after the clock tree and at global route with a setup margin beyond
its own SDC, so that the ECO has to find only what the route still loses.

.. list-table:: Setup margin of the base revision
   :header-rows: 1

   * - part
     - margin
     - derivation
   * - speed-bin step
     - 43 ps
     - 1219.5 ps less 1176.5 ps
   * - routed against estimated
     - 20 ps
     - the bank's target for its routed setup against its global-route figure
   * - total
     - 63 ps
     - ``SETUP_SLACK_MARGIN`` of both levels

The second part rests on the layer RC of the estimates. With the platform's
values the bank read +0.3 ps at global route and -101.5 ps once routed and
extracted (run 15). The estimates now use a layer RC fitted to that extraction
(run 17), and the bank is placed at a lower density, so
that its long wires no longer detour through a congested column. Routed, the
rebuilt bank reads 46.5 ps below its global-route figure (runs 21 to 27), more
than the 20 ps planned; the 63 ps margin left it +17.6 ps at 1219.5 ps, and
the speed-bin rounds of release 1.0 closed the rest with three threshold swaps
at each level (run 27). The cause is the estimate's layer capacitance, which
a fit to the rebuilt bank's extraction corrects (run 28); the margin stays at
63 ps in release 1.0, since the fit is not applied.

Hold is repaired to 6 ps beyond the hold uncertainty inside the bank and to
20 ps at the top, where flat timing read a path into bank 1 0.1 ps short at
FF with 6 ps (run 23), and a path inside the top with 82 ps of clock skew
0.3 ps short at SS with 12 ps (run 24). Inputs
are repaired as if launched 12 ps early at both levels, in the flow's
constraints only: flat timing read the paths from the top's registers into a
bank up to 12.7 ps worse than the top's repair saw on the bank's timing view,
and a port path of the top missed hold at SS by 7.3 ps although repair had held
it at FF (run 16). Slew and load are repaired 20% inside the limits (256 ps
against 320 ps at SS), since the extracted wires add to both.

Critical paths
--------------

The SRAM read into the tag compare is the tightest path of the bank. The macro's
typical clock-to-output is 218 ps, and with the 10% derate it is 240 ps. From a
period of 1176.5 ps less 30 ps of setup uncertainty, 906 ps remain after the
read. The capturing flop's setup time (about 20 ps at SS) and local clock skew
leave about 870 ps for the row select, the tag compare, the insert and the write
into the cache entry or the response register, before the 5% derate of those
cells.

The lookup compares the head's bucket with every entry and reads the hit
entry's row, among 8 cache entries and 56 writeback entries, into the update's
row register. The update stage takes that register or the SRAM data, compares
the tags, inserts and writes in one cycle; its one-cycle loop runs from the row
register, through the insert, back into it for a head on the same bucket, so
the selects over the entries stay out of the loop. The writeback compare also
decides whether the head reads a macro, and so whether a queued entry may
drain. That decision drives only the macros' enables: the write data is the
eviction's row in a macro that a victim write may take or a flush writes,
zeros in the clear, or else the drain candidate of that macro, and neither the
data nor the candidate waits for a compare. The slack of the loop is checked
at the bank placement.

The replay grant completes in one cycle and fans out to all eight lane registers
and request muxes across the west half of the spine. The responses run from the
eight column registers along the spine to the return queues at the east end, and
the 560-bit output fans out from the output register along the east strip on the
reduced M7, within the 617.5 ps that its budget leaves.

Sizes
=====

The planned sizes were about 24,000 cells plus two macros for the bank and
17,000 cells of its own for the top, about 209,000 placed cells and 16 macros in
all. The table counts flops from the widths in this specification. A cache or
writeback entry holds a 9-bit bucket, a 128-bit row and a valid bit (138 flops).
A response holds four positions and four match bits (68 flops).

.. list-table:: Flops by group
   :header-rows: 1

   * - level
     - group
     - derivation
     - flops
   * - ``mf_bank``
     - hot cache
     - 8 x 138, and 28 of LRU state
     - 1,132
   * - ``mf_bank``
     - writeback queue
     - 56 x 138 (4 x 138 = 552 in the plan)
     - 7,728
   * - ``mf_bank``
     - input queue, pipeline, response register
     - 6 x 49 of queue, the stage registers and the 128-bit row register
     - about 760
   * - ``mf_bank``
     - counters
     - 8 x 32, and the readout register
     - about 290
   * - ``charcoal_mf``
     - return queues
     - 8 x 10 x (68 + 8 lanes + 4 beat number)
     - 6,400
   * - ``charcoal_mf``
     - assembly
     - 2 beats x 32 candidates x 17
     - 1,088
   * - ``charcoal_mf``
     - column request and response registers
     - 8 x (50 + 69)
     - 952
   * - ``charcoal_mf``
     - window
     - 16 slots x about 50
     - about 800
   * - ``charcoal_mf``
     - input, hash and output registers
     - 2 x 128, 8 x 60, 561
     - about 1,300
   * - ``charcoal_mf``
     - beat-record queue
     - 12 x (16 + 4)
     - 240
   * - ``charcoal_mf``
     - counters, credits, return-entry counts, configuration
     - 8 x 32, 8 x 3, 8 x 4, 33, and control
     - about 390

The writeback queue holds 56 entries against the plan's 4 (*Charcoal-MF Design
Review*, S1; section Peak rate). Each entry needs, besides its 138 flops, a
clock gate, its bucket compares and its share of two 128-bit read ports (the
lookup's row read and the drain read); the synthesis counts are in the table
below. The top grows by the lane and
beat fields of the return entries (about 1,900 cells), the beat-record queue
(about 350) and its counters (about 900), to about 20,000 cells.

Cell area is estimated at 0.3645 um² for a scan flop (``SDFHx1``) and 0.10 um²
on average for the other cells. This gives about 3,150 um² of cells for the
planned bank and about 5,560 um² for a bank with 32 writeback entries, and
the outline in section Floorplan follows from that. The outline is locked; the
bank with 56 entries fills it as given in section Floorplan. ``HOT_DEPTH`` is
set to bring the bank nearest the planned size, which means the low end of its
accepted range, and ``WB_DEPTH`` by the peak rate (section Peak rate).

The first synthesis in the flow (slow corner, LVT and RVT, before scan and
placement buffers) gave the following counts. ``HOT_DEPTH`` was set to 8, the
depth that brings the bank nearest its planned 24,000 cells. The workload
figure is the same at 8 and 12 (4.854), because the scheduler and not the cache
limits it. Since the assembly was split over two cycles (section Pipeline), the
workload gives 4.643 positions per cycle, because each beat holds its assembly
slot one cycle longer.

.. list-table:: First synthesis
   :header-rows: 1

   * - level
     - setting
     - cells
     - flops
     - cell area (um²)
   * - ``mf_bank``
     - ``HOT_DEPTH`` 12, ``WB_DEPTH`` 32
     - 26,139
     - 6,973
     - 4,266
   * - ``mf_bank``
     - ``HOT_DEPTH`` 8, ``WB_DEPTH`` 32
     - 25,073
     - 6,379
     - 3,998 (4,463 with scan)
   * - ``mf_bank``
     - ``HOT_DEPTH`` 8, ``WB_DEPTH`` 56, with clock gates and one drain read
       (run 29)
     - 30,173
     - 9,715
     - 5,220 (5,928 with scan)
   * - ``mf_bank``
     - as above, with the hit row read at lookup into a row register (run 30)
     - 30,507
     - 9,842
     - 5,238 (5,955 with scan)
   * - ``charcoal_mf``
     - own logic, banks as black boxes
     - 33,147
     - 11,218
     - see the top's run record

The top is about twice the plan's 17,000 cells. The return queues hold 6,776
flops against the plan's 5,400, because each entry also carries the group's lane
mask and the beat number, and the lane assembly alone maps to about 9,000 cells.
The planned sizes counted flops only for the largest items. The sign-off
configuration plans 48,000 cells for the bank and 34,000 for the top. The bank
lies within its figure, but the top's own logic in the flow's synthesis
(40,870 cells in run 16) exceeds the 34,000.

Top cells by unit
-----------------

The flow synthesizes the top flat, so its count of 40,870 cells of its own
(run 16) is not split by unit. Run 17 repeats that synthesis with the same
settings, but it maps every module apart and flattens the netlist only
afterwards, so each cell keeps the path of its instance. Both runs hold the
same flops and clock gates in every unit. The other cells number 31,031 in run
17 against 29,368 in run 16, because a module mapped alone cannot absorb the
inversion behind a flop's QN output or the constants that its neighbours
supply. Run 17 therefore has 879 more inverters and 900 more other logic cells,
and 117 fewer buffers. The same steps without the module boundaries give the
count of run 16 cell type by cell type (run 17). The last column scales the cells of
each unit other than its flops and clock gates by 29,368/31,031 (0.946), and
the rounding remainders are assigned so that the rows add up to 40,870. The
table is generated by ``scripts/top_size_by_unit.sh``.

.. list-table:: Top cells by unit
   :header-rows: 1

   * - unit
     - holds
     - flops (run 17)
     - cells (run 17)
     - cells scaled to run 16
   * - input stage
     - skid pair of 128-bit registers, packet decode
     - 233
     - 633
     - 612
   * - lane hashes
     - eight two-round hashes
     - 0
     - 2,912
     - 2,756
   * - coalescer
     - byte and key compares, hash stage register, groups
     - 269
     - 1,554
     - 1,485
   * - window (replay scheduler)
     - two beat buffers, pick and grant, credit and entry counts
     - 707
     - 2,293
     - 2,208
   * - beat-record queue
     - 12 records of P, pointers, read-ahead register
     - 226
     - 722
     - 695
   * - request crossbar
     - 16-to-1 slot mux and request register per bank
     - 432
     - 4,320
     - 4,112
   * - response crossbar
     - response register at the column of each bank
     - 552
     - 1,112
     - 1,082
   * - return queues
     - 8 x 10 entries of 80 bits, pointers, head register
     - 6,776
     - 14,272
     - 13,870
   * - lane assembly
     - lane crossbar, two beat slots of eight lanes
     - 1,160
     - 6,702
     - 6,405
   * - lane candidates
     - candidate selection of the eight lanes
     - 0
     - 4,176
     - 3,952
   * - output register
     - 560-bit output register, valid and reply flags, reply merge
     - 562
     - 1,205
     - 1,171
   * - configuration and counters
     - packet execution, seed, eight 32-bit counters, readout
     - 371
     - 2,399
     - 2,290
   * - clock mux and reset synchronizer
     - scan clock mux, reset synchronizer of four flops
     - 4
     - 10
     - 10
   * - clock gates
     - integrated clock gates of the registers above
     - 0
     - 210
     - 210
   * - top level
     - input take select, tie cells, buffers on the tied scan outputs
     - 0
     - 13
     - 12
   * - total
     -
     - 11,292
     - 42,533
     - 40,870

The mapping of a single unit moves by up to 7% with the order in which the
mapper reads the netlist (the lane candidates and the return queues in run 17),
so each row is good to a few percent.

Scan and clock gating add almost no cells after synthesis. The floorplan
replaces every flop except the four of the reset synchronizer by the scan flop
of the same drive (``SDFH``), which contains the scan mux, and the 210 clock
gates are ``ICGx1`` cells instantiated through the clock-gate wrapper in the
RTL. The chains, stitched after the clock tree, add one buffer at each scan
port of the top's four chains. Of the 40,870 cells, 3,313 are buffers from synthesis, which
global placement removes before it buffers the ports and repairs the nets with
its own (run 16).

The planned size of the top is therefore about 41,000 cells of its own at
synthesis, 11,292 of them flops, 2.4 times the plan's 17,000. The plan sized
the top from its flops, but most of the top is selection logic around few
flops. The hashes, the request muxes, the read selects of the return queues,
the lane crossbar and the candidate selection hold 22,727 of the 29,578 cells
other than flops. With the bank at 25,073 cells (``HOT_DEPTH`` 8), the engine
holds about 241,000 cells at synthesis against the planned 209,000.

Protocol models
===============

The bank's pipeline reads the state of its buckets in lookup and writes it a
cycle later, and the top and the banks exchange requests, credits and
responses. Both protocols are checked by Murphi models at the smallest sizes at
which requests collide. ``make model`` runs them with rumur outside CI. The
generated verifier is compiled with ``-O2 -mcx16`` and run on four threads with
a limit of five minutes per run. Idle payload fields (queue entries, invalid
cache and writeback entries, the macro read register between reads) are left
undefined, so they do not multiply the states, and reading one is an error.

Each model has a constant ``VARIANT``. Value 0 is the design, and every other
value removes one rule of the design. ``make model`` requires each such run to
fail, so every check is seen to fail on a known fault. The whole target takes
about seven minutes, of which about four are checking and the rest compiling.

Bank pipeline model
-------------------

``model/murphi/mf_bank_pipeline.m`` steps one bank by one clock cycle per rule.
It holds the input queue, the update-stage register, the cache entries with
their LRU ages, the writeback queue, both macros with their read-data
registers, and the cache enable, flush and clear state, with only the stalls and
bypasses of section Bank pipeline. The rules of that section were settled by
this model. The update-stage register carries the row read at lookup, and a
head on the update's bucket takes the update's new row, as in the RTL.

.. list-table:: Bank model size
   :header-rows: 1

   * - item
     - model
     - design
   * - buckets
     - 4, two per macro
     - 512, 256 per macro
   * - ways per row
     - 2
     - 4
   * - cache entries
     - 2
     - ``HOT_DEPTH`` (8)
   * - writeback entries
     - 2
     - ``WB_DEPTH`` (56)
   * - input-queue entries
     - 2
     - ``BANK_QUEUE_DEPTH`` (6)
   * - requests per run
     - 6
     - unbounded

In each cycle the environment may send one request on any bucket, pulse
``cfg_flush`` with a new cache enable while the bank is idle, and choose which
eligible writeback entry drains, so every drain arbitration that the RTL may
use is covered. The model drains in every cycle that has an eligible entry;
the RTL drains only its one candidate, and not into a macro that a victim
write may take, so it can leave a drain for a later cycle where the model
makes it. Such runs are not covered by the model, only by the bench and by
``model/bank_hold_rate.sh``. One reset may come after the first clear. At power-up every
macro row is unknown, so a read before the end of the clear fails.

The model checks the following.

* Every response equals the row of a sequential reference table that is updated
  in request order, and responses return in request order.
* In every state outside the clear, each bucket has at most one live copy in the
  cache or the writeback queue, and that copy, or the macro row when there is
  none, equals the reference. The entry being written by the operation in
  update, whose old contents left at edge 5, does not count.
* A macro sees at most one access per cycle, and the entry that the update stage
  reads from still holds its bucket.
* From every state, without further input, the bank reaches ``cfg_idle`` within
  16 cycles, so every flush and clear finishes.

The design passes with 1,195,538 states and 5,631,420 rule firings in 21 to 33
seconds (27 seconds with the row read at lookup, run 30). Every faulty variant
fails within 0.2 seconds; variant 7, which gives a head on the update's bucket
the entry's row from before the update, fails on reading a row that the entry
does not hold yet.

The model leaves out the tags and the tag compare, which are a function of the
selected row, and the counters, scan, more than one drain per cycle, and a
change of the cache enable with work in flight, which the top never makes. A
reset during the clear is left out, because power-up already starts a clear
with every row unknown.

Each counterexample is replayed at full size on one bank as a directed case.
Buckets X, Y and Z are distinct, macro 0 holds the buckets with bit 8 clear, and
back to back means that the second request leaves the input queue in the cycle
after the first.

.. list-table:: Bank model counterexamples
   :header-rows: 1
   :widths: 6 24 44 12 14

   * - case
     - rule removed
     - sequence and fault
     - check that fails
     - bench run
   * - B1
     - cache hit vector corrected for the entry being written (R2)
     - Fill the cache with 12 macro-0 buckets, X first. Then, back to back, a
       request on a macro-1 bucket Y, which evicts X, and a request on X. The
       faulty bank returns Y's row for X. A second form spills X to the
       writeback queue through a macro-0 request Z behind Y, and X must then
       hit the queue and not the stale cache entry.
     - response data
     - ``test=cache``
   * - B2
     - writeback hit vector corrected for the update's write (R2)
     - Insert into X with the cache on, disable the cache, then send two
       requests on X back to back (a byte run). The faulty bank reads the macro
       for the second and misses the first one's position.
     - response data
     - ``test=cache``
   * - B3
     - entry being written excluded from the free-entry and victim choice (R2)
     - With an empty cache, misses on X and Y in one macro back to back, then a
       request on X. The faulty bank gives Y the entry just allocated to X, and
       X's insert is lost. At full size, A evicts E, and B in A's macro must not
       pick E again.
     - ownership
     - ``test=cache``
   * - B4
     - entry matching the head or U not drained (S2)
     - With the cache off, two requests on X back to back and no other queued
       entry. The faulty bank drains X's entry on the edge at which the second
       request merges into it, and the merged row is lost. A cache-on form
       spills X and then hits it in the queue while its macro is idle.
     - ownership, update source
     - ``test=wbdrain``
   * - B5
     - input queue held during a flush (R5)
     - Insert into X with the cache on, then disable the cache with a request on
       X already queued. The faulty bank reads X's row in the cycle in which
       the flush writes it, a second access to one macro and a stale row.
     - macro access count, response data
     - ``test=config``
   * - B6
     - head on the update's bucket takes the update's new row (variant 7)
     - Two requests on X back to back, with the cache on (the second hits U's
       cache entry) or off (it hits the writeback entry that U writes). The
       faulty bank loads the entry's row from before the first insert into the
       row register, and the second misses the first one's position.
     - response data (the model reads an undefined row)
     - ``test=cache``; also ``workload``, ``conflicts``, ``random``,
       ``wbdrain`` and ``golden`` (run 30)

Message model
-------------

``model/murphi/mf_messages.m`` describes the input stage, the coalescer and
window entry, the replay scheduler, the banks as atomic request processors with
an input queue, the credit and return-entry loops, the beat-record queue, the
lane assembly, the output stream, the configuration sequencer with its flush,
and reset. Each step of each unit is a separate rule, so every relative delay
between units is covered, and ``out_ready`` low is a rule that does not fire.
The top's view of ``cfg_idle`` is a delayed copy of the bank's value. The four
cycles in which the top ignores ``cfg_idle`` after ``cfg_flush`` are modelled as
the top discarding every value that a bank produced before it captured the
flush, which holds because the round trip takes no more than four cycles.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - model
     - design
   * - banks
     - 2
     - 8
   * - lanes per beat
     - 2
     - 8
   * - window
     - 2 beats
     - 2 beats
   * - beat-record queue
     - 2
     - ``BEAT_QUEUE_DEPTH`` (12)
   * - credits per bank
     - 1 or 2
     - 6
   * - return entries per bank
     - 1 or 2
     - 10
   * - candidates per lane
     - 2
     - 4
   * - data beats and configuration packets per run
     - 3 and 1
     - unbounded

Three keys stand for the hash. Keys 0 and 1 share the bucket of bank 0 with
different tags, and key 2 targets bank 1. One start state keeps a reset in
reserve and one does not, so a deadlock cannot escape through the reset rule.

A message that a unit does not expect in its state is an error. Such messages
are a request into a full bank queue, ``cfg_flush`` reaching a busy bank, a
response without a reserved return entry, a return-queue head taken for another
operation than the one that the assembly expects, a credit or return entry
returned beyond its maximum, a beat record written into a full queue, and a
configuration reply while a bank still flushes. The model also checks that each
lane's candidates equal those of the sequential reference, that operations reach
every bank in position order, that beats leave in order, that credits and return
entries are conserved, and that under any output back-pressure no state is stuck
and every beat and reply can still be delivered.

The model settled the rules of the top given in sections Top units and Flow
control: oldest-first grants that take a credit and a return entry together,
return entries freed when the assembly takes the response, window admission
only with a free beat record, no configuration packet running and every bank
idle since reset, and a configuration packet that waits for an empty
beat-record queue and admits the next beat only after its reply. Responses need
no beat or lane field for the assembly, because the order within each bank
decides which beat a response belongs to.

.. list-table:: Message model runs
   :header-rows: 1

   * - credits
     - return entries
     - states
     - rule firings
     - time (s)
   * - 1
     - 1
     - 1,819,812
     - 6,673,675
     - 24
   * - 1
     - 2
     - 2,373,318
     - 9,081,625
     - 31
   * - 2
     - 1
     - 3,317,734
     - 13,679,909
     - 43
   * - 2
     - 2
     - 4,778,170
     - 20,871,661
     - 65 to 79

The design passes every run, and every faulty variant fails within 0.1 seconds.

The model leaves out the coalescing split, which needs a third lane between two
equal keys and is covered by the directed case of ``test=conflicts``. It also
leaves out the position wrap and the own-position drop, the hash and the seed,
counter values, cycle timing and throughput, the gating of ``in_ready`` and
``out_valid`` at reset, and the bank's internal pipeline, which the bank model
covers.

.. list-table:: Message model counterexamples
   :header-rows: 1
   :widths: 6 24 44 12 14

   * - case
     - rule removed
     - sequence and fault
     - check that fails
     - bench run
   * - M1
     - ``cfg_idle`` ignored for four cycles after ``cfg_flush`` (R5)
     - A change of the cache enable at idle. The top sees the old ``cfg_idle``
       of 1 before any bank has captured the flush and replies while the banks
       still flush. At full size, a readout of bank counter 7 and data beats
       right behind the packet must see the flush completed.
     - reply during a flush
     - ``test=config``
   * - M2
     - credit required for a grant
     - Three bank-0 operations granted before the bank answers overflow its
       queue. At full size, no more than six requests are outstanding per bank.
     - credit over-issued
     - ``test=peak``
   * - M3
     - return entry reserved at the grant
     - Three bank-0 responses outstanding with two entries, and the third meets
       a full return queue.
     - response without a return entry
     - ``test=backpressure``
   * - M4
     - oldest-first grant
     - One beat with two operations on one bucket of bank 0 with different
       tags. Granting the higher lane first inserts P+1 before P, and a later
       beat that matches both shows it.
     - bank position order
     - ``test=conflicts``
   * - M5
     - window held while the beat-record queue is full (S3)
     - Three beats with the output stalled and two records. The third beat
       enters while both records are held.
     - beat-record queue overflow
     - ``test=backpressure``
   * - M6
     - return entry freed by the assembly
     - With one return entry, a beat with two operations on bank 0 deadlocks,
       since the second cannot be granted until the beat leaves. At full size
       this happens once the two beats in the assembly need more than ten
       responses from one bank.
     - deadlock
     - ``test=conflicts``

Verification
============

The testbench is written from this specification and *Charcoal-MF Interface* by
an engineer other than the RTL's author. Its top is ``charcoal_mf_tb`` with the
design under test as ``dut``, and it selects a run with ``+test=NAME``. Every run
ends with ``BENCH PASS`` or ``BENCH FAIL``. The clock period comes from
``+period_ns=`` and defaults to 1.2195 ns.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - content
   * - ``test=peak``
     - 16 streams of 1,000 conflict-free beats with random buckets, each after
       a reset, with ``out_ready`` high; the lowest rate of the 16 and the
       largest latency, and every stream must reach 8.0 positions per cycle
       and 12 cycles (8.000 and 11 at seed 0, and in all 3,200 streams of seeds
       1 to 200, run 29); ``+seed=N`` draws another 16 streams; at most six
       requests outstanding per bank (M2)
   * - ``test=workload``
     - the throughput workload, its rate and the activity for power
   * - ``test=conflicts``
     - bank conflicts within a beat, the coalescing split at P = 1000, equal
       keys, all lanes in one bucket, one bucket with different tags (M4), all
       lanes of two beats in one bank (M6)
   * - ``test=cache``
     - a cyclic pattern over ``HOT_DEPTH`` + 1 buckets of one bank, the cache
       disabled on a byte run, counterexamples B1 to B3, and in every bank a
       full cache whose misses in the low macro must write their victims
       beside their reads (counters 4 and 5)
   * - ``test=config``
     - cache enable toggled with dirty entries and traffic on both sides (B5,
       M1), seed write, counter readout of every source, reserved opcodes and no
       operation
   * - ``test=reset``
     - reset in mid-traffic followed by counter readout and probes, ``rst_n``
       falling between edges with ``in_valid`` high, and an access in the first
       cycle after reset ends
   * - ``test=backpressure``
     - ten beats of a byte run into bank 0, then ten into bank 1, with
       ``out_ready`` low (M3, M5), and random ``out_ready``
   * - ``test=wrap``
     - data that repeats every 65,536 positions, across the 16-bit wrap
   * - ``test=wbdrain``
     - cache disabled, one writeback entry and a request on its bucket (B4)
   * - ``test=random``
     - a long random mix of data, configuration packets and output
       back-pressure
   * - ``test=golden``
     - vectors in ``tests/cases`` from the reference model,
       ``model/charcoal_mf_model.py``

Beyond the bench, short scripts of the project run a scan shift simulation
through every chain, a four-state simulation in Icarus in which no control
output is unknown after reset, and the flat timing check across the hierarchy.

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, once for the top's configuration and once for the bank's. In
the sign-off runs of run 19 the bench caught 29 of 30 and 18 of 20 at the top,
and 30 of 30 and 17 of 20 at the bank. The bank's survivor in the victim
choice (``u_cache.high_victim`` stuck at 0, ``rtl/mf_bank_cache.v``) is now
caught by the victim check of ``test=cache``, which fails on it in all eight
banks, and the bank's sign-off of run 21 caught 18 of 20. The other survivors change no output port in any
cycle, valid or not, or only after a run too long for the bench, and stay
listed here.

.. list-table:: Mutant survivors
   :header-rows: 1

   * - mutant
     - why no port can show it
   * - enable of bank 1's request-register clock gate stuck at 1
       (``rtl/mf_clock_gate.v``, instance in ``u_request_crossbar``)
     - Between grants the register loads the empty mux value, which reaches
       only the bank's queue head while its valid bit is low, and from there
       only the address pins of an idle macro and the response payload in
       cycles without ``rsp_valid``, which the top never samples.
   * - bank 4's reset lost on ``cache_enable`` and ``flushing``
       (``rtl/mf_bank.v``)
     - The flush state clears itself at the second edge of the bank's reset,
       because that reset has already emptied the cache and the update stage,
       and the cache enable follows the top's value, which is reset to 1. A
       bank reset lasts at least four edges.
   * - ``update_valid`` ignored in bank 0's flush step
       (``rtl/mf_bank.v``)
     - The update stage is always empty while a bank flushes. The top pulses
       ``cfg_flush`` only after every bank has been idle for four cycles, and
       the bank holds its input queue for the whole flush.
   * - the bank's reset lost on ``flushing`` (``rtl/mf_bank.v``, the bank's
       configuration)
     - As for bank 4 above. A bank reset that ends the flush in one edge
       would need ``rst_n`` low for one edge, and the interface asks for
       four.
   * - bit 17 of bank counter 1 stuck at 0 (``rtl/mf_bank_counters.v``)
     - The readout differs only after 131,072 cache hits in one bank since
       reset, at least 160 us of traffic, about 6.5 s of RTL simulation and
       23 s for each of the eight gate-level repeats.

=====================
Charcoal-MF Interface
=====================

Charcoal-MF is seen through two valid/ready streams: 128-bit beats in on the
west edge, and 560-bit candidate beats with a reply sideband out on the east
edge. The clock, the reset and the scan ports sit on the south edge. The bank
partition ``mf_bank`` has ports of its own, which the top drives and which the
bank's own tests use. This document gives what is seen at both levels, fully
enough to verify from. The design behind it is described in *Charcoal-MF
Specification*.

Top ports
=========

.. list-table:: ``charcoal_mf`` ports
   :header-rows: 1
   :widths: 16 7 8 8 61

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1219.5 ps in the base revision, 1176.5 ps after the timing
       ECO
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous, synchronized inside (section Reset)
   * - ``in_valid``
     - in
     - 1
     - west
     - input beat offered
   * - ``in_ready``
     - out
     - 1
     - west
     - input beat can be taken
   * - ``in_data``
     - in
     - 128
     - west
     - data beat or configuration packet (section Input beats)
   * - ``out_valid``
     - out
     - 1
     - east
     - output beat offered
   * - ``out_ready``
     - in
     - 1
     - east
     - output beat can be taken
   * - ``out_data``
     - out
     - 560
     - east
     - candidates and position, or a reply value (section Output beats)
   * - ``out_reply``
     - out
     - 1
     - east
     - 1 for a beat that answers a configuration packet, 0 for a data beat
   * - ``scan_clk``
     - in
     - 1
     - south
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - south
     - selects ``scan_clk`` at the clock mux
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - south
     - scan chain outputs

Input beats
-----------

A beat with ``in_data[127]`` = 0 is a data beat and one with ``in_data[127]`` =
1 is a configuration packet. Bits not listed are ignored.

.. list-table:: Data beat
   :header-rows: 1

   * - bits
     - field
   * - [8k+7 : 8k], k = 0 to 10
     - byte k of the window
   * - [103:88]
     - base position P
   * - [127]
     - 0

Byte k is the byte at position P+k. Lane i (0 to 7) has position P+i and the
32-bit key ``{byte[i+3], byte[i+2], byte[i+1], byte[i]}``. A data beat always has
eight valid positions, and the block does not check that P advances by 8.

.. list-table:: Configuration packet
   :header-rows: 1

   * - bits
     - field
   * - [106:104]
     - opcode: 0 no operation, 1 write seed, 2 write cache enable, 3 read
       counter, 4 to 7 reserved
   * - [110:108]
     - counter index (opcode 3)
   * - [115:112]
     - counter source (opcode 3): 0 to 7 bank k, 8 top, 9 to 15 read as 0
   * - [31:0]
     - seed value (opcode 1)
   * - [0]
     - cache enable value (opcode 2)
   * - [103:88]
     - copied into the reply
   * - [127]
     - 1

Output beats
------------

.. list-table:: Data beat (``out_reply`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - [64l+16c+15 : 64l+16c]
     - candidate c (0 to 3) of lane l (0 to 7), 0 where not valid
   * - [512+4l+c]
     - valid bit of candidate c of lane l
   * - [559:544]
     - P of the beat

The valid bits of each lane form a prefix: candidates are packed from c = 0.

.. list-table:: Reply beat (``out_reply`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - reply value (section Configuration)
   * - [559:544]
     - ``in_data[103:88]`` of the packet
   * - all other bits
     - 0, so no candidate is valid

Handshake
---------

Both streams follow the same rules.

* A transfer takes place at a rising edge of ``clk`` at which valid and ready
  are both 1.
* ``in_ready`` does not depend on ``in_valid`` in the same cycle, and
  ``out_valid`` does not depend on ``out_ready``. Both come from flops, gated by
  a flop of the reset synchronizer.
* Once ``out_valid`` is 1, it stays 1 with ``out_data`` and ``out_reply``
  unchanged until the transfer, unless a reset closes the port.
* ``out_data`` and ``out_reply`` have no meaning while ``out_valid`` is 0.
* ``in_data`` is sampled only at a transfer. The sender may hold a beat for any
  number of cycles.
* Every accepted beat, data or configuration, gives one output beat. Output
  beats leave in the order in which the input beats were accepted, replies
  included. A reset is the only exception (section Reset).

The latency and the rates that the ports must show are given in *Charcoal-MF
Specification*, section Throughput, and the timing budgets of the ports in its
section Timing budgets.

Function
========

The following sequential semantics define the output. It is the output of a
model that processes positions one at a time, in the order in which data beats
were accepted and in lane order 0 to 7 within a beat.

1. Every bucket, identified by (bank, bucket), holds four ways of (position,
   tag), newest first. After reset every way is empty (tag 0, position 0).
2. Position p of lane i is the 16-bit label (P + i) mod 65536. Its key gives
   (bank, bucket, tag) by the hash of *Charcoal-MF Specification*, section
   Hash. The seed is the one written by the last seed write ahead of the beat
   in the stream, or 0 if there was none since reset.
3. ``ways`` are the bucket's four entries before p is inserted.
4. The candidates of p are the positions of the ways, in way order, whose tag
   equals p's tag and whose position is not p. An empty way never matches,
   because a computed tag is never 0.
5. Then (p, tag) is inserted at the front of the bucket, and the oldest way is
   dropped.
6. Lane i's output slots hold its candidates from c = 0, at most four, with
   their valid bits set. The other slots are 0 and not valid.

Configuration packets do not change the buckets. A candidate is decided by tag
and not by key, so different keys with the same bank, bucket and tag return each
other's positions. Such aliases are part of the defined output.

Coalescing
----------

The hardware serves equal keys of a beat with one bank operation, and the
result is the same as above. The rule is given here because the counters of
bank operations and follower lanes depend on it.

Lanes with equal 32-bit keys form a group led by the lowest lane. Lane j joins
the group of lane i = max{i < j : key_i = key_j} if no lane between i and j
targets the bank of lane j. Otherwise lane j leads a new group. A group makes
one bank operation, which returns the four ways before the group's insert and
inserts every member in lane order. The leader's candidates are the matching
ways. A follower j with m members below it takes those members' positions,
highest lane first, then the matching ways among the first 4 - m ways, at most
four in all. A candidate equal to the lane's own position is dropped in both
cases.

Worked example
--------------

A beat at P = 1000 has equal keys in lanes 1 and 6. Lane 3 has another key that
targets the same bank and bucket with a different tag. The tags are t and u.
The other lanes target other banks. Before the beat the bucket holds 996, 990,
977 and 960, all with tag t.

.. list-table:: Sequential semantics at P = 1000
   :header-rows: 1

   * - lane
     - position
     - tag
     - ways before the insert
     - candidates
   * - 1
     - 1001
     - t
     - 996/t, 990/t, 977/t, 960/t
     - 996, 990, 977, 960
   * - 3
     - 1003
     - u
     - 1001/t, 996/t, 990/t, 977/t
     - none
   * - 6
     - 1006
     - t
     - 1003/u, 1001/t, 996/t, 990/t
     - 1001, 996, 990

The bucket ends as 1006/t, 1003/u, 1001/t, 996/t. In ``out_data``, lane 6 holds
1001 in bits [399:384], 996 in [415:400] and 990 in [431:416], with valid bits
536 to 538 set and bit 539 clear. Lane 3 has no valid bit.

Lane 3 lies between lanes 1 and 6 and targets their bank, so lane 6 leads a
group of its own and the bank receives three operations in lane order. Without
the split, one operation for lanes 1 and 6 would return 996, 990, 977 and 960,
and lane 6 would take 1001, 996, 990 and 977, although 977 has already left the
bucket in the sequential order. Lane 3 would then find the later position 1006
in its bucket.

A run of zero bytes shows the follower rule. The key 0 hashes with seed 0 to
bank 5, bucket 472 and tag 0x081E. If the first beat after reset is all zero
bytes at P = 0, the eight lanes form one group with one bank operation and seven
followers. Lane 0 has no candidate, lane 1 has 0, lane 2 has 1 and 0, lane 3 has
2, 1 and 0, and lanes 4 to 7 each have the four positions below their own,
newest first. The bucket ends as 7, 6, 5 and 4.

Configuration
=============

A configuration packet is held in the input stage until the engine is idle,
then executed, then answered by one reply beat. The engine is idle when no data
beat is in the window, in flight to or in a bank, in a return queue, in the
assembly or in the output register, and every bank reports ``cfg_idle``. A
packet therefore executes only after every earlier beat has left the output
port. A beat behind the packet may be accepted into the input stage before the
packet executes, but it is not processed before it.

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - action
     - reply value
   * - 0
     - none
     - 0
   * - 1
     - seed = ``in_data[31:0]``
     - the new seed
   * - 2
     - cache enable = ``in_data[0]``
     - ``{31'b0, new enable}``
   * - 3
     - read the counter given by source and index
     - the counter
   * - 4 to 7
     - none
     - 0

The seed resets to 0 and takes effect for every beat behind the packet. The
buckets keep their contents, so positions inserted under the old seed may still
be returned as aliased candidates.

The cache enable resets to 1. A write that changes it drives the new value to
every bank, pulses ``cfg_flush`` for one cycle, and waits for every bank to
become idle again before it replies and admits the next beat. A write of the
value already in force does not flush. The cache enable has no effect on
``out_data``, only on the bank counters and the timing.

Counters
========

Counters are 32 bits wide, wrap, and are cleared only by reset.

.. list-table:: Top counters (source 8)
   :header-rows: 1

   * - index
     - counts
   * - 0
     - data beats accepted
   * - 1
     - configuration packets accepted
   * - 2
     - data beats delivered at the output port
   * - 3
     - bank operations issued (groups)
   * - 4
     - follower lanes, that is, lanes coalesced into a group that they do not
       lead
   * - 5
     - cycles with ``in_valid`` high and ``in_ready`` low
   * - 6
     - cycles with ``out_valid`` high and ``out_ready`` low
   * - 7
     - cycles since reset ended

.. list-table:: Bank counters (source k = bank k, ``cnt_select`` at the bank)
   :header-rows: 1

   * - index
     - counts
   * - 0
     - operations
   * - 1
     - operations whose bucket was found in the hot cache
   * - 2
     - operations whose bucket was found in the writeback queue
   * - 3
     - SRAM reads for a miss
   * - 4
     - victim writes paired with a miss read
   * - 5
     - writes from the writeback queue to an SRAM
   * - 6
     - cycles with a request held in the input queue
   * - 7
     - flushes completed

A readout returns the value when the packet executes. Counters 0 and 1 of the
top count a beat or packet when it enters the head register of the input stage,
so a beat accepted behind a waiting packet is not yet counted. For counters 0 to
4 of the top and all bank counters except 6, the value covers the beats and
packets ahead of the reading packet in stream order and nothing behind it.
Counter 1 of the top includes the reading packet. The following hold at every
readout, modulo 2^32.

* Top counter 2 equals top counter 0.
* Top counters 3 and 4 add up to 8 times top counter 0.
* Top counter 3 equals the sum of counter 0 over the eight banks.
* In a bank, counters 1, 2 and 3 add up to counter 0. An operation whose bucket
  is taken from the edge-6 write of the operation ahead counts where that write
  lands, in the cache or in the writeback queue.
* Bank counter 4 is at most the sum of bank counters 2 and 3, because a victim
  is written only for an operation that missed the cache.
* Bank counter 7 equals the number of changes of the cache enable since reset.

Top counters 5, 6 and 7 count cycles that the testbench can see. A readout of
one of them lies between the number of counted cycles before the edge that
accepted the packet and the number before the edge at which the reply leaves,
both bounds included. Counter 7 is 0 after the fourth edge after ``rst_n``
rises and adds one at every later edge (section Reset).
Bank counter 6 depends on internal timing and is not predicted at the ports.
Bank counters 1 to 5 depend on the cache state and are checked by the
invariants above. A flush writes its entries to the macros directly, and these
writes count in neither bank counter 4 nor 5.

Ordering and collisions
=======================

Wherever requests meet on one bucket or one resource, the outcome is the one
given by the sequential semantics, or the order is free and not visible at the
ports.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two operations on one bucket in consecutive cycles, in one beat or in
       consecutive beats
     - The later operation sees the earlier one's insert. The result is the
       sequential one.
   * - Equal keys within a beat
     - Coalesced into groups (section Coalescing). A follower's candidates begin
       with the positions of the earlier members, newest first.
   * - Equal keys in different beats
     - Separate operations in beat order, with the sequential result.
   * - Same bucket, different tags
     - The ways are shared. An insert of either tag pushes out the oldest way
       whatever its tag, and only ways of the probe's own tag become
       candidates.
   * - Different keys with the same bank, bucket and tag
     - Each returns the other's positions (aliases).
   * - All lanes in one bucket
     - With distinct keys, eight operations at one bank in lane order, one per
       cycle. With equal keys, fewer groups. The result is the sequential one,
       and only the rate falls.
   * - Operations of different banks
     - The order between banks is free and not visible.
   * - Configuration packet between beats
     - Every beat ahead of the packet leaves the output port, then the reply
       leaves. Beats behind the packet are processed only after it has
       executed.
   * - Seed write
     - Beats ahead use the old seed, beats behind the new one. Buckets keep
       their contents.
   * - Cache enable off and on
     - Not visible in ``out_data``. Each change flushes every bank while the
       engine is idle.
   * - Flush
     - Internal. Not visible in ``out_data``. Bank counter 7 counts it.
   * - Writeback-queue drain against an operation on the same bucket
     - The entry is not drained in that cycle, and the operation takes the
       queued row. When the queue drains is free and not visible.
   * - Counter readout
     - The value covers the stream ahead of the packet (section Counters).
   * - Reset in mid-traffic
     - Every beat not yet transferred at the output is lost (section Reset).
   * - First access after reset
     - Accepted at the first edge with ``in_ready`` high and processed against
       empty buckets with seed 0 and cache enable 1.
   * - 16-bit position wrap
     - Positions are labels modulo 65,536. A way holding the lane's own label,
       for data that repeats every 65,536 positions, is not a candidate. A
       position from before the wrap is returned as its label (at P = 8, an
       earlier position may read 65,530).
   * - Same P in two beats
     - Processed as given. A way holding the lane's own label is not a
       candidate. Candidates are not deduplicated, so a position inserted twice
       can appear twice.
   * - ``out_ready`` low
     - Beats wait in order and none is lost. The input stalls when the
       internal queues are full.

Reset
=====

``rst_n`` resets the whole engine. There is one clock domain in functional
operation and one reset domain, and the banks are reset by the top's
synchronized reset, so no part of the engine can be reset alone.

``rst_n`` must be low for at least 4 rising edges of ``clk``, with ``clk``
running, at power-up and at every later reset. Both its fall and its rise are
synchronized. Counting the rising edges of ``clk`` after ``rst_n`` falls:

.. list-table:: Reset assertion
   :header-rows: 1

   * - edge
     - effect
   * - 1 and 2
     - The synchronizer samples the fall. Transfers complete normally.
   * - 3
     - ``in_ready`` and ``out_valid`` fall. A transfer at this edge still
       completes.
   * - 4
     - The internal reset of the top is asserted.
   * - 5
     - Top registers are cleared, and the banks sample their reset.
   * - 6
     - Bank registers are cleared.

In hardware the first synchronizer flop may resolve the fall one edge later,
which shifts the table by one edge. No transfer completes from edge 4 until the
engine is ready again. Every beat whose output beat has not been transferred by
edge 3 is lost, including a beat accepted at edge 3. No partial output beat is
produced. A configuration packet that has not been answered is lost, and its
effect is undone by the reset.

A reset clears the buckets (by a clear of the macros that takes 256 cycles), the
window and every queue, and returns the seed to 0, the cache enable to 1, the
credits to 6 per bank, the return entries to 10 free per bank, and every counter
to 0. A reset during the clear restarts the clear.

After ``rst_n`` rises, the internal reset of the top ends at the fourth edge and
that of the banks one edge later. Top counter 7 counts from the fourth edge. The
banks then clear their macros, and ``in_ready`` rises when every bank reports
``cfg_idle``, no earlier than 260 and no later than 300 edges after ``rst_n``
rises. ``out_valid`` stays 0 until the first output beat.

The first access after reset may be offered from any cycle. It is accepted at
the first edge at which ``in_ready`` is 1 and gives the output of the sequential
semantics from empty buckets. A configuration packet as the first access is
accepted and answered in the same way.

No port accepts a transfer while the logic behind it is in reset. ``in_ready``
and ``out_valid`` are 0 from one cycle before the internal reset is asserted
until after the clear, and a bank receives no request until it has left reset
and reported ``cfg_idle``. ``in_valid``, ``in_data`` and ``out_ready`` are
ignored during reset. From the fifth edge after ``rst_n`` falls until
``in_ready`` rises after the clear, ``in_ready``, ``out_valid`` and
``out_reply`` are 0 and never unknown, also in a four-state simulation from
power-up.

Scan and modes
==============

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - ``func``
     - 0
     - 0
     - ``clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, 100 MHz at most

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Bank k carries chains 2k
and 2k+1 on its ``scan_in[1:0]`` and ``scan_out[1:0]``, and the top carries
chains 16 to 19. The chains are inserted in the netlist. In the RTL
``scan_out`` is tied low and ``scan_in`` is not read.

* ``scan_clk`` is asynchronous to ``clk``, and the two are never active
  together. ``test_mode`` changes only while both clocks are stopped, because
  the clock mux is not glitch-free.
* In ``shift`` every clock gate is open, since ``scan_en`` is its test enable.
* The scan flops have only an inverted output, so a chain may deliver its data
  inverted. The scan shift simulation takes the inversion of each chain from the
  stitched netlist.
* The four flops of the reset synchronizer are not on a chain.
* After shift, the state of the engine is undefined, and ``rst_n`` must be
  asserted before functional operation.
* In ``func``, ``clk`` may stop high or low between any two edges and resume,
  and no state is lost.

Bank partition
==============

Every ``mf_bank`` input is captured by a flop at the boundary, and every output
comes from a flop. The input-queue entries serve as that flop for ``req_*``.
The bank has the parameters ``HOT_DEPTH`` = 8 and ``WB_DEPTH`` = 56, and the
top instantiates it without overrides.

.. list-table:: ``mf_bank`` ports
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock from the top's tree (``scan_clk`` in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``req_valid``
     - in
     - 1
     - one operation (probe, then insert)
   * - ``req_bucket``
     - in
     - 9
     - bucket within the bank
   * - ``req_tag``
     - in
     - 16
     - tag, never 0
   * - ``req_base``
     - in
     - 16
     - beat position P
   * - ``req_lanes``
     - in
     - 8
     - lanes of the group, leader lowest, never 0 (position P+i is inserted
       for each set bit i)
   * - ``req_credit``
     - out
     - 1
     - one pulse for each request that leaves the input queue
   * - ``rsp_valid``
     - out
     - 1
     - answer to the oldest unanswered request
   * - ``rsp_position``
     - out
     - 64
     - way w in [16w+15:16w], the four ways before the insert, newest first
   * - ``rsp_match``
     - out
     - 4
     - bit w set when way w's tag equals ``req_tag``
   * - ``cfg_cache_enable``
     - in
     - 1
     - hot cache on
   * - ``cfg_flush``
     - in
     - 1
     - pulse that writes every cached bucket back and invalidates it
   * - ``cfg_idle``
     - out
     - 1
     - input queue, pipeline and writeback queue empty, no flush or clear
       running
   * - ``cnt_select``
     - in
     - 3
     - counter index
   * - ``cnt_value``
     - out
     - 32
     - selected counter
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs

Requests, credits and responses
-------------------------------

The top holds six credits per bank after reset. It may drive ``req_valid`` for
one cycle, with the request fields, in any cycle in which it holds a credit for
that bank, and this spends the credit. Each ``req_credit`` pulse returns one.
The bank never refuses a request, and the input queue cannot overflow.

The bank serves its requests in order. Each request gives ``rsp_valid`` for one
cycle, in request order and without back-pressure, since the top reserves a
return entry before it issues. Back-to-back responses, like back-to-back
credits, keep their signal high for several cycles. ``rsp_position`` and
``rsp_match`` hold the ways of the bucket before the insert, and the insert
follows the sequential semantics for positions ``req_base`` + i, for each set
bit i of ``req_lanes`` in ascending order, all with ``req_tag``. An empty way
has position 0 and tag 0 and never matches.

With ``req_valid`` high in cycle n at the pins, an empty input queue and no
hold, ``req_credit`` is high in cycle n+2 and ``rsp_valid`` in cycle n+3. A held
request delays both by the cycles that it waits.

Flush and idle
--------------

The top pulses ``cfg_flush`` only while the bank has reported ``cfg_idle`` and
every request sent to it has been answered. ``cfg_cache_enable`` changes only in
the cycle of a ``cfg_flush`` pulse, and every pulse comes with a change.

With ``cfg_flush`` high in cycle n, ``cfg_idle`` is 0 from cycle n+3 at the
latest until the flush has written back every cached bucket and the writeback
queue is empty, and then 1. The top ignores ``cfg_idle`` in cycles n+1 to n+4,
the length of the round trip, and waits for it from cycle n+5 on. A request that
reaches the bank during a flush waits in the input queue until the flush ends.
With ``req_valid`` high in cycle n, ``cfg_idle`` is 0 from cycle n+2, and it
rises in the cycle after the bank has become empty.

``cnt_value`` shows the counter selected by ``cnt_select`` from the second cycle
after ``cnt_select`` is set. A readout is taken while the bank is idle. Every
event has been counted by the second cycle after ``cfg_idle`` rises, and no
counter changes after that while the bank stays idle.

Bank reset
----------

The bank captures ``rst_n`` in a flop, so its registers are reset one edge after
the pin is sampled low and leave reset one edge after the pin is sampled high.
During reset ``req_credit``, ``rsp_valid`` and ``cfg_idle`` are 0, and
``req_valid`` and ``cfg_flush`` are ignored. After reset the bank writes zeros to
every row of both macros for 256 cycles and then raises ``cfg_idle``: with
``rst_n`` first high at the pin in cycle n, ``cfg_idle`` is 1 from cycle n+258.
The top sends its first request after reset only once ``cfg_idle`` has risen,
and its response shows four empty ways. A request that arrives during the clear
is held in the input queue until the clear ends and is answered from empty
buckets.

Bank collisions
---------------

.. list-table:: Outcomes at a bank
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two requests on one bucket in consecutive cycles
     - The second response shows the first request's insert, wherever the row
       lies.
   * - A request on a bucket that the previous operation evicted
     - The response shows the evicted row as last written.
   * - A request on a bucket held in the writeback queue
     - The request takes the queued row, and the entry is not drained in that
       cycle.
   * - A held request on a bucket held in the writeback queue
     - The entry may drain while the request is held, and the request then
       reads the row from its macro.
   * - A miss read and a writeback drain on one macro
     - The read goes first, and the drain waits for a cycle in which the macro
       is idle.
   * - Cache disabled, requests on one bucket
     - Each update merges into the bucket's writeback entry, or takes a new
       entry if that one has drained, and each response shows the previous
       insert.
   * - A request during a flush or the clear
     - Held in the input queue until the flush or the clear ends; after the
       clear it is answered from empty buckets.

==========================
Charcoal-MF Design Review
==========================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults that
they could show with a failing case (R1 to R13). A second review of the same
kind read the changed plan and found S1 to S4. Every finding was settled in
*Charcoal-MF Specification* and *Charcoal-MF Interface*.

The last column names the bench run (``+test=NAME``), the protocol model run by
``make model``, or the flow run that covers each finding. The bank placement
run is run 02 and the top global route run 04c in *Charcoal-MF Run Records*,
and both levels reach a first detailed-route pass in runs 10 and 11. The
floorplan check script runs in CI on every placed design, and the four-state
simulation and the gate-level simulation in sign-off run on the netlists.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's model of ``fakeram_256x128`` ORs write data into the row and
       reads X when not enabled. The clear from power-up leaves X, the first
       probe returns X, and from the second writeback of a row the stored data
       is wrong in every simulation.
     - critical
     - The project's overwrite model, ``sim/fakeram_256x128.v``, is named as
       the macro's model in sign-off and used by every simulation of the
       project.
     - every bench run from power-up, ``test=golden``, four-state simulation,
       gate-level simulation in sign-off
   * - R2
     - Edge 6 can change two rows, but the next operation was corrected for one
       cache entry only. Operation A misses on X and evicts V, and operation B
       on V one cycle later reads a stale copy of V. With the cache off, a run
       of zero bytes puts operations on one bucket back to back and loses the
       previous beat's positions.
     - major
     - Both edge-6 changes are forwarded to the next operation by bucket
       compare, both hit vectors are corrected, and the entry written at edge 6
       is excluded from the victim choice.
     - bank pipeline model (B1 to B3), ``test=cache``
   * - R3
     - The assembly served only the oldest beat. A beat with lanes 0, 3 and 6
       in bank 2 holds it for three cycles while the next beat's responses
       wait, which limits the output to about 3.1 positions per cycle against
       the required 4.
     - major
     - The assembly holds the two oldest beats and takes each queue head for
       the beat that it belongs to.
     - ``test=workload`` (at least 4.0), ``test=conflicts``
   * - R4
     - Every miss needs a read and a dirty write on two single-port macros.
       With the victim always queued, a bank serves 0.87 to 0.90 operations per
       cycle, about 7.1 positions per cycle on conflict-free traffic against
       the required 8.
     - major
     - The victim is taken from the other macro and written on the same edge as
       the miss read. The writeback queue is only the fallback.
     - ``test=peak`` (at least 8.0)
   * - R5
     - After ``cfg_flush`` the top still sees the old ``cfg_idle`` of 1 for two
       cycles and admits the next beat. Its operation reaches a bank in
       mid-flush with the cache off, reads a stale SRAM row of a bucket that is
       still dirty in the cache, and the merge loses inserts.
     - major
     - The top ignores ``cfg_idle`` for four cycles after the pulse, and the
       bank holds its input queue while a flush or the clear runs.
     - ``test=config``, bank pipeline model (B5), message model (M1)
   * - R6
     - Clock-gated groups do not see the synchronous reset while their enable
       is low. Counters and cache entries keep their state across a reset in
       mid-traffic, and at power-up the valid bits start unknown, so
       ``cfg_idle`` and ``in_ready`` are unknown.
     - major
     - Control state (valid bits, pointers, credits, LRU state, counters,
       configuration) sits in ungated flops with reset. Only data payload is
       gated, and it is never read without its valid bit.
     - ``test=reset``, four-state simulation
   * - R7
     - The flow-control loops had no spare token (credit loop of 4 cycles
       against 4 entries, return loop of 7 to 8 against 8). One stage added
       later would cut the peak rate to 6.4 to 7.1 positions per cycle.
     - major
     - ``BANK_QUEUE_DEPTH`` 6 and return queues of 10. Both loop lengths are
       stated, and a stage added inside a loop comes with a deeper queue.
     - ``test=peak``
   * - R8
     - The ``out_*`` pins were to be reached on M7 over the east column of
       banks, but M7 is vertical and the top has no horizontal layer over a
       bank. About 250 outputs on each side of the spine had no path to the
       east edge.
     - major
     - A plain routing strip 12 um wide between the east column of banks and
       the east edge, counted in the die width.
     - top global route (no overflow), floorplan check script (pin sides,
       channel and strip widths)
   * - R9
     - Coalescing broke position order within a bank. At P = 1000 lanes 1 and
       6 share a key and lane 3 targets the same bank and bucket, so one
       operation inserts 1001 and 1006 before 1003 is probed, and lane 3 finds
       the later 1006.
     - minor
     - A group is split at any lane between its members that targets the same
       bank.
     - ``test=conflicts``, ``test=golden``, reference model self-check
       (``model/charcoal_mf_model.py``)
   * - R10
     - On the edge that starts a reset, ``in_ready`` is still 1 from its flop,
       so the sender counts a beat that the input register drops.
     - minor
     - The ports close before the internal reset. The first fix, an AND with an
       asynchronously asserted reset, was replaced by the fix of S4.
     - ``test=reset`` (``rst_n`` falling between edges with ``in_valid``
       high)
   * - R11
     - A 16-bit position wrap can return the lane's own position (distance 0)
       for data that repeats every 65,536 positions.
     - minor
     - The assembly drops a candidate equal to the lane's own position.
     - ``test=wrap``
   * - R12
     - An upright macro is 84 um tall and did not fit the far half (75 um) of a
       150 um bank, which crowded the near part to 67% before repair.
     - minor
     - The macros fill the far 84 um, and the cache and the one-cycle loop sit
       in the 46 um gap between their pin edges.
     - bank placement run (utilization, and the loop's slack at placement),
       floorplan check script (macro orientation)
   * - R13
     - The top's flop count left out the column request and response
       registers, about 950 flops or 15%.
     - minor
     - Sizes corrected.
     - first synthesis of the top (cell count against the sizes)
   * - S1
     - Random misses fill the writeback queue. The number of cached buckets of
       one macro does a random walk. At either end no victim lies in the other
       macro and the victim is queued, and a queued entry drains only when its
       macro is idle, which at one miss per cycle is rare. With 4 entries the
       queue fills, the input queue is held, and a bank cannot sustain one
       operation per cycle. With 32 entries it still fills in about one peak
       stream of eight banks in six, and a held cycle is never regained while
       the input stays busy.
     - major
     - ``WB_DEPTH`` 56, sized by a cycle model (``model/bank_cycle_model.py``)
       so that a held cycle is rare in a whole stream of eight banks (3 of
       100,000 single-bank runs). The area, 7,176 flops more than the plan's
       4 entries, is in the sizes and fills the locked bank outline.
     - bank cycle model, ``test=peak`` on 16 streams and a sweep of 200
       further seeds, synthesis and placement of the bank (run 29)
   * - S2
     - A writeback entry can drain while an operation uses it. With the cache
       disabled and bucket X the only entry, an operation on X finds the entry
       in lookup and starts no SRAM read. The queue writes X to its idle macro
       on edge 5 and frees the slot, the update at edge 6 merges into a slot
       that is no longer valid, and the insert is lost.
     - major
     - An entry whose bucket matches the operation in lookup or in update is not
       drained in that cycle.
     - ``test=wbdrain``, bank pipeline model (B4)
   * - S3
     - Beat records between the window and the assembly had no storage and no
       flow control. Ten beats of a byte run into bank 0 and then ten into bank
       1, with ``out_ready`` low, put all 20 beats in flight and overflow a
       record store sized like a return queue.
     - major
     - A beat-record queue of 12 entries from window entry to the output port.
       The window admits no beat while it is full.
     - ``test=backpressure``, message model (M5)
   * - S4
     - The reset synchronizer asserted its output asynchronously, so
       ``in_ready`` and ``out_valid`` could change inside the setup window of
       the neighbouring blocks.
     - major
     - Reset assertion is synchronized like its release. ``in_ready`` and
       ``out_valid`` fall through a flop of the synchronizer one full cycle
       before the internal reset.
     - ``test=reset``, four-state simulation, port timing in sign-off

Every counterexample found by a protocol model becomes a directed case
(*Charcoal-MF Specification*, section Protocol models). Those of the bank
pipeline model, B1 to B5, are replayed in ``test=cache``, ``test=wbdrain`` and
``test=config``, and those of the message model, M1 to M6, in ``test=config``,
``test=peak``, ``test=backpressure`` and ``test=conflicts``.

The reviewers checked and found sound: the hash bit split and the tag-0 rule,
the ``out_data`` bit map, the follower rule, oldest-first grants across the
window, freedom from deadlock under output back-pressure, the latency of ten
cycles (eleven since the assembly was split over two cycles, still within 12),
pin capacity on every edge, the periods and port budgets, the SRAM read
path, the long repeated wires, the IR-drop split and the SLVT headroom for the
ECO.

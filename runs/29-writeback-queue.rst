The writeback queue at 56 entries and the layout from it
========================================================

Run 29 deepens the bank's writeback queue from 32 to 56 entries, so that a
bank offered one operation per cycle on random buckets keeps the peak rate
and the latency in every stream, and lays the bank out from that change. It
spans commits 7a5d6ce, 4f859d8 and defcb67. The bank misses timing at its
global route, so neither level was routed to sign-off.

Why
---

The bench's peak run now measures 16 independent streams of 1,000
conflict-free beats with random buckets, each after a reset, and ``+seed=N``
draws another 16. At d5f8ad4 (release 1.0's RTL) 3 of its 16 streams missed:
1,005, 1,009 and 1,002 cycles for 1,000 beats, 7.929 positions per cycle at
the lowest and 17 cycles of latency at the largest. In each, one bank's
writeback queue was full while its head needed to spill a victim, and the
hold rule stopped the head. A bank at one operation per cycle never regains a
held cycle; once the two spare credits are spent, the input loses one.

The peak run over seeds
-----------------------

``scripts/peak_sweep.sh FIRST LAST JOBS`` builds the bench in Verilator and
runs ``test=peak`` for each seed, 16 streams per seed. It counts a stream as
missing when it takes more than 1,000 cycles for its 1,000 beats or a beat
takes more than 12 cycles, and it fails on any missing stream or on a seed
without a full run.

.. list-table:: Streams that miss, before and after
   :header-rows: 1

   * - RTL
     - seeds
     - streams that miss
     - lowest rate
     - largest latency
   * - d5f8ad4, with this bench
     - 0 (the bench's own run)
     - 3 of 16
     - 7.929
     - 17
   * - d5f8ad4, with this bench
     - 1 to 60
     - 149 of 960, in 57 of the 60 seeds (the script fails)
     - 7.851 (seeds 1 and 18)
     - 23 (seed 19)
   * - 4f859d8
     - 0 (the bench's own run)
     - 0 of 16
     - 8.000
     - 11
   * - 4f859d8
     - 1 to 200
     - 0 of 3,200 (the script passes)
     - 8.000
     - 11

The other bench runs pass at 4f859d8 as at d5f8ad4 (``workload`` 4.643
positions per cycle; ``conflicts``, ``cache``, ``config``, ``reset``,
``backpressure``, ``wrap``, ``wbdrain``, ``random`` and ``golden`` pass).

The queue's depth
-----------------

The two macros serve a read and a dirty write for almost every operation at
this rate, so only storage absorbs the difference between the misses of the
two macros. ``model/bank_cycle_model.py`` (at most one drain per cycle as in
the RTL, 2,000 runs of 1,000 operations from reset) gives 2.60% of runs held
at 32 entries and ``HOT_DEPTH`` 8, 0.25% at 40, and none from 48 on; at 56, 3
of 100,000 runs. ``model/bank_hold_rate.sh`` drives the bank's RTL the same
way, one request per cycle while a credit is free:

.. code-block:: text

   model/bank_hold_rate.sh 32 20000   600 of 20,000 runs held (438 two cycles or more)
   release 1.0's bank at 32 entries    526 of 20,000 runs held (392 two cycles or more)
   model/bank_hold_rate.sh 56 150000  0 of 150,000 runs held

At 64 entries the cells would have filled about 77% of the bank's locked
core; 56 entries are the smallest depth with no held run in the model's 2,000
and the RTL's 150,000 runs. ``HOT_DEPTH`` stays 8.

Timing of the deeper queue
--------------------------

The first layout attempt (7a5d6ce, stopped in global routing) placed the bank
at +41.8 ps and 72% of its core, but its clock tree stage ended at -41.5 ps:
the writeback entries' clock gates waited for the head's spill decision,
which waits for the writeback compare over 56 entries, and the gates' clock
arrives ahead of the registers'. Two changes (4f859d8) took the compare off
the gates and off the macros' write data:

* The lowest free entry captures the victim's row in every cycle in which the
  head could spill (cache full, no victim in the other macro) and becomes
  valid only if the head spills.
* One drain read instead of two. The candidate lies in the head's own macro
  when a victim write takes the other one, and otherwise in the other macro,
  and it is chosen without the compare; only the drain decision, which drives
  the write enables, waits for it.

The same run found that 7a5d6ce's candidate, which no longer skipped the
head's entry, could hang a bank: a held head whose bucket was the only
candidate never let the queue drain (``model/bank_hold_rate.sh 32 500``
fails at 7a5d6ce: run 445 hangs). A held head no longer blocks the drain, as
the specification's writeback rule and the bank pipeline model have it.

The bank's layout at 4f859d8 and defcb67
----------------------------------------

``make final-bank NUM_CORES=14`` rebuilt the bank from the RTL. Synthesis gave
30,173 cells and 9,715 flops, 5,220 um² of cells (5,928 um² with scan). The
placement density is 0.70, since the cells fill 63% of the free area at
synthesis; the placed bank fills 65.0% of its locked core (9,135 um² with the
macros; 70.8% after the clock tree and its repair) at setup +46.1 ps. The clock-tree stage took 24 min 22 s and ended at
+2.0 ps. Global routing needed 5 extra iterations and ended without overflow
(M3 69% used, M2 56%).

The global route's setup repair visited every one of the 7,317 endpoints
inside the 63 ps margin at about 40 a minute after it had met the margin on
the worst path; that attempt was stopped, and defcb67 holds the repair to the
worst 10% of the endpoints in the bank's global route stage (49 min 31 s for
the stage). ``make timing-grt-bank`` on the result:

.. code-block:: text

   TIMING period 1219.5 ps: setup WNS -56.5 ps, TNS -8341.8 ps at slow, hold WNS -19.0 ps, TNS -136.3 ps at fast, 445 setup endpoints failing
   TIMING period 1176.5 ps: setup WNS -99.5 ps, TNS -45234.6 ps at slow, hold WNS -19.0 ps, TNS -136.3 ps at fast, 1441 setup endpoints failing

The bank does not meet timing at its global route, so this layout cannot be
signed off, and the top was not laid out on it. The bank was still routed, to
measure the loss: the detailed route converged to 0 violations in 35 min 35 s
on 14 threads, and the ECO stage read the routed and extracted database:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -82.4 ps, TNS -24382.0 ps at slow, hold WNS 2.1 ps, TNS 0.0 ps at fast
   [INFO FLW-0920] ECO swapped: setup WNS -16.5 ps, TNS -326.7 ps at slow, hold WNS 2.1 ps, TNS 0.0 ps at fast
   [INFO FLW-0920] ECO hold swapped: setup WNS -16.5 ps, TNS -326.7 ps at slow, hold WNS 6.0 ps, TNS 0.0 ps at fast
   [INFO FLW-0920] ECO slew swapped: setup WNS -16.5 ps, TNS -326.7 ps at slow, hold WNS 6.0 ps, TNS 0.0 ps at fast
   [ERROR FLW-0923] ECO: a cell changed width or place.

The route lost 25.9 ps of setup against the global route (46.5 ps in release
1.0's bank). The threshold swaps left -16.5 ps, 22 hold swaps took hold to
+6.0 ps, and 34 pins stood over the slew limit at slow (32 after the slew
step, which swapped ``wire13270`` to ``BUFx24_ASAP7_75t_L``). Applying the 165
swaps then stopped on the stage's own check that every swap keeps each cell's
width and place; which cell broke it was not traced in this run, and it stays
open with the rest.

* Setup: the worst paths run from ``update_slot`` through the update stage's
  row select, compare and insert into the row inputs of the writeback
  entries (``u_writeback.g_entry[18].entry_row[98]``, -56.5 ps). With the
  cache disabled the update writes its row into the queue, so the insert's
  128 result bits now load 56 queue entries besides the cache, the response
  register and the macros; at 32 entries this path was not among the worst.
* Hold: the victim's row runs from a cache entry's flop through the eviction
  select to the low macro's write data (``wd_in[114]``, -19.0 ps at FF). The
  macro's clock arrives 57.9 ps after that flop's (208.7 ps against 150.8 ps)
  and the macro asks 50 ps of hold. The repair after global routing added one
  hold buffer and stopped there.

What is open
------------

The bank must close at 1219.5 ps with the 56-entry queue before either level
can be routed and signed off again, and the speed-bin rounds run on the new
routed databases. Two paths decide it:

* the update's row into the writeback entries, which only the cache-disabled
  update uses; it carries the loop's full depth and a load of 56 entries;
* the victim's row into the macros' write data for hold, where the macro's
  clock trails the cache entries' by 57.9 ps at FF.

Nothing in this run was signed off, and the sign-off figures of
``runs/signoff.csv`` remain those of run 27 (release 1.0).

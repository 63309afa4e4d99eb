The row register and the bank's global route
============================================

Run 30 takes the writeback selects out of the bank's one-cycle loop and the
compares out of the macros' write data (commit 7e2ac0d), makes the bank's
ECO stage keep to threshold twins (5758b26), and lays the bank out again
from that RTL. It follows run 29, whose bank missed setup at its global
route, and it stays on the bank: the top was not laid out.

Why
---

Run 29's bank read -56.5 ps of setup at its global route (``make
timing-grt-bank``). Endpoint groups at that route, slow corner, 1219.5 ps:

.. list-table:: Worst setup slack by endpoint group, run 29 at global route
   :header-rows: 1

   * - group
     - worst slack (ps)
   * - writeback entries' row inputs
     - -56.5
   * - low macro's write data
     - -50.1
   * - high macro's write data
     - -41.0
   * - cache entries' row inputs
     - -15.0
   * - response register
     - +3.2
   * - ``update_slot`` (the lookup's compare)
     - +121.3
   * - macro read data into the entries
     - +163.3

The worst path launched at ``update_slot[50]``: its select line reached the
128 and-or gates of its entry, spread over the bank, through 413 ps of
buffers and wire, then ran through the 56-entry or tree, the insert and the
cache-enable select into 56 entries. The clock tree added 57 ps: at that
route the ungated registers' clocks arrived at about 355 ps and the gated
entries' at about 300 ps. The write data paths ran from the input queue's
head through the cache compare into ``victim_write``, which chose both the
drain candidate's macro and the write data select.

The RTL change
--------------

* The row of a cache hit or a writeback hit is read at lookup and loaded
  into a 128-bit row register at edge 5 (``update_row``). No write of edge 5
  reaches a hit entry other than the one that the operation in update (U)
  writes, and a head on U's bucket takes U's new row into the register
  instead. The loop now runs from that register through the insert.
* The drain candidate's preferred macro and the macros' write data select
  follow ``victim_possible`` (cache full with a victim in the other macro),
  which waits for no compare. A macro that a victim write may take gets no
  drain, even when the head then hits the cache.

Results on the RTL (commit 7e2ac0d):

.. list-table:: RTL checks
   :header-rows: 1

   * - check
     - result
   * - the bench's 11 tests (Verilator)
     - all pass; peak 8.000 positions per cycle and latency 11 on its 16
       streams
   * - ``scripts/peak_sweep.sh 1 100 4``
     - 0 of 1,600 streams miss
   * - ``model/bank_hold_rate.sh 56 60000 3``
     - 0 of 60,000 runs held
   * - ``model/bank_hold_rate.sh 32 20000 3``
     - 681 of 20,000 runs held (600 at 4f859d8), 498 two cycles or more,
       at most 21
   * - ``make model``
     - bank pipeline with the row read at lookup: pass, 1,195,538 states,
       27 s; the new variant 7 (no bypass of U's row) fails; every other
       variant and the message model as before
   * - CI (``.ci/run``, fresh clone, 4 threads)
     - 5 passed, 0 failed; the bench 15 of 15, coverage 3 of 3, mutants 2
       of 2

The count at 32 entries rose from 600 to 681: a macro that a victim write
may take no longer drains when the head hits the cache. Two mutants of the
new RTL were run by hand on the bench: without the bypass of U's row, six
tests fail (``cache``, ``workload``, ``conflicts``, ``random``,
``wbdrain``, ``golden``); with a drain allowed into a macro whose write
data is the eviction's row, ``workload``, ``conflicts`` and ``random``
fail.

The ECO stage
-------------

Run 29's ECO stage stopped on its own check (FLW-0923). The swap list held
size changes besides threshold twins: the resizer sized cells up under
``-sequence vt_swap`` (``SDFHx1`` to ``SDFHx2`` and ``SDFHx4``, ``BUFx6f``
to ``BUFx12f``, ``INVx1`` to ``INVx2``), which changes their width. The
stage now switches those moves off and takes back any change that is not a
twin (FLW-0996). Run on run 29's routed database:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -82.4 ps, TNS -24382.0 ps at slow, hold WNS 2.1 ps, TNS 0.0 ps at fast
   [INFO FLW-0920] ECO swapped: setup WNS -26.9 ps, TNS -697.4 ps at slow, hold WNS 2.1 ps, TNS 0.0 ps at fast
   [INFO FLW-0996] ECO: 0 size changes of the setup repair taken back, threshold swaps kept.
   [INFO FLW-0929] ECO hold: 23 swaps kept.
   [INFO FLW-0920] ECO slew swapped: setup WNS -26.9 ps, TNS -697.4 ps at slow, hold WNS 6.0 ps, TNS 0.0 ps at fast
   [INFO FLW-0921] ECO: 171 swaps made, no cell moved, 37445 nets keep their wires.

With twins only, the swaps reach -26.9 ps instead of -16.5 ps.

First layout: the global route stops on congestion
--------------------------------------------------

``make grt-bank NUM_CORES=8`` from 7e2ac0d. Placement: 64.7% of the core
(9,103 um²), setup -2.5 ps with an ideal clock, on a drain path (valid bits,
the candidate's priority, the 56-entry select) into the low macro's write
data. The clock tree's repair ended at -27.2 ps on a clock gate's ``SE``
pin. The global route had no overflow after 3 extra iterations (M3 68.8%
used). Its repair took setup from -69.4 ps to -2.4 ps (181 buffers, 830
cells resized, 13 cloned) and hold to -6.1 ps, both worst on scan pins, and
the incremental route after it ended with congestion:

.. code-block:: text

   Took 2170 seconds: repair_timing -setup_margin 63 -hold_margin 6 -repair_tns 10 -verbose
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage wrote no database after the failure, so the congestion was not
mapped. The worst setup path left after both repairs was ``scan_en`` into
the ``SE`` pins of the clock gates and scan flops under the core clock. The
flow's constraints free ``scan_en`` so that shift paths get hold repair,
which also timed it at the core clock with the port budget of half the
period, a path that no sign-off mode times. The flow's constraints now give
that path the whole period; the sign-off modes keep their budgets.

Second layout
-------------

``make grt-bank NUM_CORES=14`` with the constraint change.
Synthesis gave 30,507 cells and 9,842 flops, 5,238 um² of cells (5,955 um²
with scan): the row register adds 128 flops, and ``update_from_cache`` is
gone. The placed bank fills 64.7% of its locked core (9,092 um² with the
macros), and the placement's repair ended at +0.6 ps with an ideal clock.

The clock-tree stage took 49 min 11 s. Its setup repair first ran with the
flow's default of every endpoint inside the 63 ps margin: it had the worst
path at +34.9 ps after about 950 endpoints and went on through the 6,986
inside the margin at about 30 a minute without changing it, so it was
stopped. With the repair held to the worst 10% of the endpoints, as at the
global route (commit d235d00), the stage ended at +56.1 ps.

The global route stage took 11 min 27 s: no overflow after 4 extra
iterations (M3 67.4% used, M2 55.1%), setup repair to the 63 ps margin, and
the incremental route after it without congestion. ``make timing-grt-bank``
(functional mode, propagated clock, global-route parasitics):

.. code-block:: text

   TIMING period 1219.5 ps: setup WNS 56.3 ps, TNS 0.0 ps at slow, hold WNS -2.4 ps, TNS -3.8 ps at fast, 0 setup endpoints failing
   TIMING period 1176.5 ps: setup WNS 13.3 ps, TNS 0.0 ps at slow, hold WNS -2.4 ps, TNS -3.8 ps at fast, 0 setup endpoints failing

Against run 29 (-56.5 ps and -99.5 ps), setup gained 112.8 ps at each
period. The worst setup path now runs from ``update_slot`` into an input
queue entry's clock gate enable; the two hold misses are on the macros'
write data (``u_sram_high.u_macro/wd_in[58]``, -2.4 ps at FF).

The bank was then routed and finished (``make final-bank NUM_CORES=14``):
the detailed route converged to 0 violations in 31 min 28 s. The ECO stage,
on extracted parasitics with the flow's constraints:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS 3.9 ps, TNS 0.0 ps at slow, hold WNS -3.4 ps, TNS -3.9 ps at fast
   [INFO FLW-0920] ECO swapped, twins only: setup WNS 3.9 ps, TNS 0.0 ps at slow, hold WNS -3.4 ps, TNS -3.9 ps at fast
   [INFO FLW-0929] ECO hold: 13 swaps kept.
   [INFO FLW-0920] ECO hold swapped: setup WNS 3.9 ps, TNS 0.0 ps at slow, hold WNS 5.6 ps, TNS 0.0 ps at fast
   [INFO FLW-0932] ECO slew: 1 swaps kept, 36 pins over the slew limit at slow before, 29 after.
   [INFO FLW-0921] ECO: 14 swaps made, no cell moved, 36801 nets keep their wires.

``make timing-final-bank`` on the finished database (functional mode):

.. code-block:: text

   TIMING period 1219.5 ps: setup WNS 2.9 ps, TNS 0.0 ps at slow, hold WNS 5.7 ps, TNS 0.0 ps at fast, 0 setup endpoints failing
   TIMING period 1176.5 ps: setup WNS -40.1 ps, TNS -690.5 ps at slow, hold WNS 5.7 ps, TNS 0.0 ps at fast, 66 setup endpoints failing

The bank meets setup and hold at the base period. The route lost 53.4 ps of
setup against the global route (46.5 ps in release 1.0, 25.9 ps in run 29,
about 20 ps planned), so the 56 ps that the global route stood above zero
shrank to +2.9 ps. The worst routed path is the lookup's: ``update_slot``
through the writeback hit correction and the 56-entry select into the row
register (``update_row[105]``), where the select had been moved. At the
speed-bin period the bank reads -40.1 ps over 66 endpoints, against -25.4 ps
over 24 in release 1.0; the speed-bin rounds were not run on it.

The bank's sign-off run on this database (``signoff run
signoff/mf_bank.toml -j 10``, without ``--record``) gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 124 s
           fail slew/func/SS: 29 pins over; worst u_cache.g_entry[6].u_gate.u_icg_part1/SE 0.3713 ns (at most 0.32), u_cache.g_entry[5].u_gate.u_icg_part1/SE 0.3711 ns (at most 0.32)
           fail slew/func/FF: 36 pins over; worst u_cache.g_entry[6].u_gate.u_icg_part1/SE 0.392 ns (at most 0.32), u_cache.g_entry[5].u_gate.u_icg_part1/SE 0.3918 ns (at most 0.32)
   FAIL  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL mf_bank (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other item passed, among them slack (36 of 36), equiv, lvs, routing,
drc, power (18.2 mW) and the bench. The record item compares the run's
figures with ``runs/signoff.csv``, which still holds release 1.0's bank
(25,073 cells, 15.9 mW): a run without ``--record`` fails it whenever the
design has changed, and only a release run writes the file.

All 29 pins over the slew limit are ``SE`` pins of clock-gate copies, on two
nets of the scan-enable tree driven by repair buffers (``wire12285``, 58
loads, and ``wire12332``, 29 loads). On the global routes the same pins read
253 ps and 244 ps at SS, inside the repair's 20% margin below 320 ps; routed
and extracted they read 371 ps. Run 29's bank had 30 such pins among its 32
over the limit, so the miss is not new with this run. The ECO's threshold
swaps cannot mend it: one swap of ``wire12332`` to its LVT twin was kept, and
the nets need another buffer.

Run 31: slew repair 40% below the limit
---------------------------------------

The bank's repair after global routing now keeps 40% below the slew limit
instead of 20% (commit c3c56fb, ``flow/mf_bank/route_layers.tcl``), so that
nets like these get their buffer before the route. Run 31 repeats run 30
from its clock-tree database with that change (``make final-bank
NUM_CORES=14``). The global route stage (14 min 53 s) found 107 slew
violations against the tighter limit and inserted 181 buffers in 95 nets,
kept no overflow after 4 extra iterations, and its setup repair reached the
63 ps margin, with hold -4.6 ps left at FF. The detailed route converged to
0 violations in 31 min 33 s. The ECO stage:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -9.2 ps, TNS -12.8 ps at slow, hold WNS -4.9 ps, TNS -6.5 ps at fast
   [INFO FLW-0920] ECO swapped, twins only: setup WNS 13.4 ps, TNS 0.0 ps at slow, hold WNS -4.9 ps, TNS -6.5 ps at fast
   [INFO FLW-0929] ECO hold: 15 swaps kept.
   [INFO FLW-0920] ECO hold swapped: setup WNS 13.4 ps, TNS 0.0 ps at slow, hold WNS 4.0 ps, TNS 0.0 ps at fast
   [INFO FLW-0932] ECO slew: 1 swaps kept, 10 pins over the slew limit at slow before, 9 after.
   [INFO FLW-0921] ECO: 18 swaps made, no cell moved, 37028 nets keep their wires.

The finished database, timed as ``make timing-final-bank`` does (the two
periods run by hand with the same script, after a second make had deleted
the global route's stamp when it was stopped):

.. code-block:: text

   TIMING period 1219.5 ps: setup WNS 12.7 ps, TNS 0.0 ps at slow, hold WNS 4.0 ps, TNS 0.0 ps at fast, 0 setup endpoints failing
   TIMING period 1176.5 ps: setup WNS -30.3 ps, TNS -1124.4 ps at slow, hold WNS 4.0 ps, TNS 0.0 ps at fast, 112 setup endpoints failing

The slew misses fell from 29 pins to 9 at SS (worst 329.8 ps against 320
ps): six clock-gate ``SE`` pins of writeback entries and three data pins,
``_39031_/A2`` the worst. The bank's sign-off run on it:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 172 s
           fail slew/func/SS: 9 pins over; worst _39031_/A2 0.3298 ns (at most 0.32), u_writeback.g_entry[34].u_gate.u_icg_part24/SE 0.3271 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst u_writeback.g_entry[34].u_gate.u_icg_part24/SE 0.3305 ns (at most 0.32), u_writeback.g_entry[37].u_gate.u_icg_part21/SE 0.3299 ns (at most 0.32)
   FAIL  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL mf_bank (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other item passed again; the record item fails for the reason given
for run 30.

What is open
------------

* The bank's last slew misses. On the global routes the ``SE`` pins of run
  30 read about two thirds of their extracted slew (253 ps against 371 ps);
  the repair's margin is not the only lever, and the nets that still miss
  are to be read one by one.
* The speed-bin period: -30.3 ps over 112 endpoints in run 31 (-40.1 ps over
  66 in run 30, -25.4 ps over 24 in release 1.0), before any round.
* The top, not laid out on this bank; the speed-bin rounds; the sign-off of
  all four revisions, with ``--record`` for the release run.

Sign-off of the present design from a clean checkout
====================================================

Run 35 was ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit
e833d45, in a fresh clone whose ``build/`` was an empty folder, started at
15:55:01 and ended at 21:50:48 on the machine's clock: **5 h 55 min 47 s** of wall
time against the target of at most 6 h, with CI beside it on one thread
from 17:48 to 18:48. It rebuilt both levels and both revisions from the RTL
to GDS, the top's ECO with its port-skew swaps included, ran the four
sign-off runs, the own checks and the hand-off views, and ended with
``27 passed, 0 failed``.

Commit e833d45 holds the flow of runs 32 to 34 (commit 6b86e72) and the
empty open-items list of commit a1007b1; beyond documents it changes only
the opening comment of the top's port-skew session.

.. list-table:: Verdicts of run 35
   :header-rows: 1

   * - configuration
     - verdict
   * - ``mf_bank``
     - SIGNOFF PASS, 28 passed
   * - ``charcoal_mf``
     - SIGNOFF PASS, 29 passed
   * - ``mf_bank_eco``
     - SIGNOFF PASS, 29 passed
   * - ``charcoal_mf_eco``
     - SIGNOFF PASS, 30 passed

Bank
----

Every stage of the bank repeats run 32: the logs of synthesis, placement,
the clock tree, the global route and the detailed route match line for line
but for run times, memory, thread counts, the checkout's path and the
database's checksum, although run 32 routed on 8 threads and this run on 14.
The detailed route took 8 passes (28,984, 9,267, 8,569, 396, 18, 6, 6 and 0
violations) in 30 min 57 s on 14 threads, and the ECO stage repeats run 32's figures:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -36.5 ps, TNS -78.1 ps at slow, hold WNS -4.8 ps, TNS -4.8 ps at fast
   [INFO FLW-0920] ECO swapped: setup WNS 6.8 ps, TNS 0.0 ps at slow, hold WNS -4.8 ps, TNS -4.8 ps at fast
   [INFO FLW-0929] ECO hold: 13 swaps kept.
   [INFO FLW-0920] ECO hold swapped: setup WNS 6.8 ps, TNS 0.0 ps at slow, hold WNS 4.2 ps, TNS 0.0 ps at fast
   [INFO FLW-1004] ECO clock slew before: worst clock slew 60.3 ps at typical, u_writeback.g_entry[32].entry_row[88]$_DFF_P_/CLK
   [INFO FLW-1006] ECO clock slew: u_writeback.g_entry[32].u_gate.u_icg_part10 from ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL
   [INFO FLW-1004] ECO clock slew swapped: worst clock slew 55.9 ps at typical, u_writeback.g_entry[32].entry_row[88]$_DFF_P_/CLK

The routed picture equals run 32's. Bank to GDS took 1 h 55 min 48 s (clock
tree 52 min 15 s, global route 12 min 42 s, detailed route 30 min 57 s).
The bank's sign-off (12 min 0 s on 12 threads):

.. code-block:: text

   SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +6.8 ps at SS, hold +4.2 ps at FF, clock slew 55.9 ps at TT, port
skew 53.5 ps at SS against 61.0 ps, no pin over the slew limit, 18.25 mW for
the workload at TT, as in run 32.

Top
---

The top's synthesis and placement repeat run 33. Its clock-tree stage made
the same moves in number (``FLW-0969``: 65 far sinks, 42 buffers;
``FLW-0989``: 1,883 port registers, 931 over 31.0 ps, under 89 clock heads;
9,940 hold buffers) but not all at the same heads, and the global route
differs from run 33's in a few vias. The detailed route converged in 6
passes (22,498, 3,886, 3,019, 104, 21 and 0 violations) in 54 min 24 s on
14 threads. The ECO stage made no swap in its first sessions and 14 in the
port-skew session:

.. code-block:: text

   [INFO FLW-1013] ECO port skew before: 72.3 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK, 448 port registers of 855 beyond 50.0 ps at slow
   [INFO FLW-1013] ECO port skew after 14 swaps: 49.1 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK, 0 port registers beyond 50.0 ps at slow; setup WNS 19.8 ps
   [INFO FLW-1016] ECO port check, func mode at slow: port skew 49.1 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK (at most 61.0 ps), setup WNS 20.7 ps, TNS 0.0 ps
   [INFO FLW-1016] ECO port check, func mode at typical: port skew 49.7 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK (at most 61.0 ps), clock slew 53.4 ps
   [INFO FLW-1016] ECO port check, func mode at fast: port skew 51.0 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK (at most 61.0 ps), hold WNS 4.8 ps, TNS 0.0 ps
   [INFO FLW-1016] ECO port check, shift mode at fast: hold WNS 19.2 ps, TNS 0.0 ps

The 14 swaps, all LVT to SLVT, are eleven buffers of the output data
subtree (eight leaves, the two level-2 buffers and the root buffer) and,
in the input stage, two level-4 buffers and the main gate. The first
session read -15.3 ps of setup at SS before any swap, where the check
sessions read +20.7 ps: it sources the SDC before the extraction (listed
below). Top to GDS took 1 h 54 min 56 s (clock tree 29 min 1 s, global
route 17 min 24 s, detailed route 54 min 24 s, ECO and finishing 9 min).

The top's sign-off (28 min 31 s on 11 threads):

.. code-block:: text

   SIGNOFF PASS charcoal_mf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +20.7 ps at SS (``scan_in[2]`` into ``u_bank_1``), hold +4.8 ps at
FF and +22.3 ps at SS, port skew 45.2 ps at SS, 45.8 ps at TT and 47.1 ps at
FF against 61.0 ps, 0 of 854 port registers over, clock slew 53.4 ps at TT,
no pin over the slew limit (worst 252.8 ps at SS), static IR drop 1.56%
(VDD) and 1.34% (VSS), 157.8 mW for the workload at TT.

Own checks
----------

All passed: the four-state simulation, bank and top scan shift (2 and 20
chains, no mismatch), the SLVT shares (bank one cell, top 14 cells, 0.02%),
the floorplans and M7 bands, the rail feeds (longest stretch without a via
5.4 um), the bank-port skew report, and flat timing of both levels:

.. code-block:: text

   FLAT: func slow setup WNS 6.7 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: func slow hold WNS 21.4 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: func fast hold WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: shift slow hold WNS 35.9 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: shift fast hold WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints

Speed-bin rounds
----------------

The bank's rounds (23 min 37 s on 14 threads) repeat run 32's: round 0
-36.2 ps, TNS -1,460.9 ps over 127 endpoints at 1176.5 ps, round 1 152
threshold swaps (0.41% of 36,767 instances, SLVT 0.42% of standard cells) to
+5.4 ps with hold +4.2 ps at FF, round 2 nothing to repair;
``mf_bank_eco`` SIGNOFF PASS, 29 passed (11 min 3 s on 12 threads).

The top's rounds (19 min 36 s on 14 threads): round 0 -9.9 ps, TNS
-29.6 ps over 4 endpoints, three from ``u_beat_queue.read_index[0]`` into
the output stage and ``scan_in[2]`` into ``u_bank_1``; round 1 7 threshold
swaps (0.01% of 59,010 instances, SLVT 0.04%) to +5.0 ps with hold +4.8 ps
at FF; round 2 nothing to repair. ``charcoal_mf_eco`` SIGNOFF PASS, 30
passed (30 min 15 s on 11 threads): setup +5.0 ps at SS, hold +4.8 ps at
FF, port skew 47.1 ps at FF against 58.8 ps, 0.01% of the instances
touched, IR drop 1.59%, 161.9 mW. The revision's own checks passed: SLVT
share, bank-port skew, and flat timing at 1176.5 ps (setup +2.7 ps at SS,
hold +21.4 ps at SS and +4.1 ps at FF). The tables are in *Speed-bin ECO
rounds of release 1.0*, section Rounds on the present design. The hand-off
views of both levels and both revisions were written in 8 min 49 s.

Time
----

5 h 55 min 47 s against at most 6 h (release 1.0: 5 h 0 min 21 s). The
table of steps (``build/signoff-logs/steps.tsv``), in wall time:

.. code-block:: text

   bank to GDS                 1:55:48  14 threads
   bank sign-off               0:12:00  12 threads, beside the bank views and the top's floorplan
   top to GDS                  1:54:56  14 threads
   top sign-off                0:28:31  11 threads, beside the own checks
   bank speed-bin ECO          0:23:37  14 threads
   bank speed-bin sign-off     0:11:03  12 threads
   top speed-bin ECO           0:19:36  14 threads
   top speed-bin sign-off      0:30:15  11 threads, beside the revision's checks and the views

The bank takes over twice release 1.0's 50 min to GDS, 52 min of it in the
clock tree stage. The top's flow waits for the bank's sign-off, and the
speed-bin steps for the top's sign-off, since each takes most threads.

What is open
------------

* The run meets its 6 h target by 4 min.
* The top's port skew rests on the ECO's clock-path swaps (14 here); the
  tree stage's port balancing is not changed.
* The ECO's first session reads the SDC before the extraction, so its port
  budgets count from a register chosen on unloaded wires (-15.3 ps at
  ``scan_in[2]`` where sign-off reads +20.7 ps).
* Thin margins: flat setup at 1176.5 ps +2.7 ps at SS, the top's setup
  +5.0 ps at 1176.5 ps, flat hold +4.1 ps at FF, the bank's clock slew
  55.9 ps at TT on one SLVT swap.
* The README's Status section lists the other weaknesses, unchanged by this
  run.

Closing run at commit 110dbcb
=============================

Run 26 was ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit
110dbcb, in a fresh clone whose ``build/`` was an empty folder, started at
17:09:38 and ended at 22:26:26 on the machine's clock: **5 h 16 min 48 s**
of wall time (39 h 21 min of processor time), with CI beside it on one
thread. It rebuilt both levels and both revisions from the RTL to GDS, ran
the four sign-off runs, the own checks and the hand-off views, and ended
with ``25 passed, 2 failed``. The two failed steps are the top's sign-off
runs, both on port skew alone.

.. list-table:: Verdicts of run 26
   :header-rows: 1

   * - configuration
     - verdict
     - failed
   * - ``mf_bank``
     - SIGNOFF PASS, 28 passed
     -
   * - ``mf_bank_eco``
     - SIGNOFF PASS, 29 passed
     -
   * - ``charcoal_mf``
     - SIGNOFF FAIL, 28 passed
     - clocks: port skew at SS, 71.0 ps against 61.0 ps, 2 of 855 registers
   * - ``charcoal_mf_eco``
     - SIGNOFF FAIL, 29 passed
     - clocks: port skew at SS, 71.0 ps against 58.8 ps, 2 of 855 registers

Every own check passed, flat timing of both revisions included. Since the
top is not signed off, no netlist freeze is declared and no release is
tagged. The run took 1 h 33 min longer than run 23, mostly in the top's
stages (2 h 19 min against 1 h 24 min): the tree stage with 9,652 hold
buffers and a detailed route of 1 h 14 min against 53 min.

Bank
----

The bank was rebuilt exactly as in runs 21 and 23 (the same routed netlist
and DEF, by checksum). Bank to GDS took 48 min 51 s (41 min 58 s in run 23,
without CI beside it) and its sign-off 11 min 4 s:

.. code-block:: text

   SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top's tree and global route repeat run 25 exactly (``FLW-0969``: 92
sinks, 49 copies; ``FLW-0988``: 13 delay buffers; ``FLW-0989``: 1,877 port
registers, 33 heads moved). Hold repair after the tree added 9,652 buffers
at 20 ps of margin. Global routing: no overflow; setup -4.1 ps on 4
``scan_in`` paths, hold +13.9 ps. The detailed route converged in 7 passes
(23,097, 4,332, 3,508, 137, 37, 1 and 0 violations) in 1 h 14 min 18 s on
14 threads (53 min in run 23). The ECO stage found nothing to repair:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS 42.2 ps, TNS 0.0 ps at slow, hold WNS 11.2 ps, TNS 0.0 ps at fast
   [INFO FLW-0921] ECO: 0 swaps made, no cell moved, 59059 nets keep their wires.

Top to GDS took 2 h 19 min 0 s (1 h 24 min in run 23): the tree stage 29
min 36 s, global routing 22 min 43 s and the detailed route 1 h 14 min.

Top sign-off, every check but one passed; the clocks check:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 470 s
           fail port_skew/func/SS/clk: 0.070969 ns (at most 0.060975), u_response_crossbar.bank[1].u_return_queue.entry[0].data[35]$_DFF_P_/CLK at 0.4478, mean 0.5188; 2 of 855 port registers over

Clock slew at TT passes, and port skew passes at TT and FF. At SS, 2 of the
855 port registers are up to 71.0 ps before the mean (limit 61.0 ps): the
registers of bank 1's return-queue entry 0, behind their own clock gate.
The port-register step left that gate (``FLW-0967`` names no head of it).
The first reading of this record, that the step's estimate had put the gate
within 31 ps and the routed clock had moved it, was wrong; traced after the
sign-off on the run's databases:

.. code-block:: text

   tree database, placed estimate:   mean 642.8 ps, entry[0].data[35] at 564.0 ps, -78.8 ps
   routed database with its SPEF:    mean 554.8 ps, entry[0].data[35] at 478.5 ps, -76.3 ps

The estimate and the extraction agree within 3 ps. The register's output
drives ``scan_out_buffer_16``: it is the last register of top chain 16, on
the port path to ``scan_out[16]``, and the port-register step read the
functional ports and the bank pins but no scan port, so it never saw it.
This is the third attempt at the top's port skew (runs 23, 24 and 26); the
item stays open in ``signoff/pending``.

Fix after the run
-----------------

Commit after 110dbcb: the port-register step reads ``scan_in[*]`` and
``scan_out[*]`` as well. Its first part was tried on this run's placement
with one thread in an own session (the tree and the post-tree script up to
timing repair, not the flow's stage):

.. code-block:: text

   [INFO FLW-0989] 1883 port registers, 344 of them over 31.0 ps from the mean, under 34 clock heads.
   [INFO FLW-0967] clkbuf_3_4__f_u_response_crossbar.bank\[1\].u_return_queue.entry\[0\].data_clock clocks port registers -74.8 ps from the mean: delayed by 2 buffers.

It has not been routed or signed off; that needs the next closing run.

Own checks on the base revision
-------------------------------

Port skew across the bank boundary passed (largest pair 45.5 ps early at
``u_bank_5``). Flat timing, functional mode: setup +19.0 ps and hold
+12.9 ps at SS, setup +526.6 ps and hold +5.9 ps at FF; shift mode at SS:
hold +31.9 ps. The hold misses of runs 23 (-0.1 ps at FF) and 24 (-0.3 ps at
SS) are closed. SLVT share, floorplans and M7 bands, and rail feeds passed.

Speed-bin revision
------------------

The revision's rounds ran on the run's routed databases (not frozen, since
the top is not signed off).

.. list-table:: Speed-bin rounds of run 26, 1176.5 ps, SS
   :header-rows: 1

   * - level
     - round
     - setup WNS
     - setup TNS
     - hold WNS (SS / FF)
     - resized
     - share of instances
   * - ``mf_bank``
     - 0
     - -25.4 ps
     - -387.2 ps, 24 endpoints
     - +22.2 / +6.0 ps
     - 0
     - 0 of 30,038
   * - ``mf_bank``
     - 1
     - +6.9 ps
     - 0
     - +22.2 / +6.0 ps
     - 3 threshold swaps
     - 0.01%
   * - ``charcoal_mf``
     - 0
     - -0.8 ps
     - -0.8 ps, 1 endpoint
     - +12.9 / +11.2 ps
     - 0
     - 0 of 58,919
   * - ``charcoal_mf``
     - 1
     - +8.7 ps
     - 0
     - +12.9 / +11.2 ps
     - 1 threshold swap
     - 0.00% (1 of 58,919)

The bank's rounds repeat run 23 exactly. ``mf_bank_eco``:

.. code-block:: text

   SIGNOFF PASS mf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Speed-bin flat timing, functional mode: setup +7.5 ps and hold +12.9 ps at
SS, hold +5.9 ps at FF. SLVT share 0.01% in the bank and 0.00% at the top. The hand-off views
took 9 min 8 s.

The top's revision inherits the base revision's early register:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.070969 ns (at most 0.058825), u_response_crossbar.bank[1].u_return_queue.entry[0].data[35]$_DFF_P_/CLK at 0.4478, mean 0.5188; 2 of 855 port registers over
   SIGNOFF FAIL charcoal_mf_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

The step times are in ``build/signoff-logs/steps.tsv`` of the run; the
sign-off figures of all four runs are in ``runs/signoff.csv``.

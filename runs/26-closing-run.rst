Closing run at commit 110dbcb
=============================

Run 26 was ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit
110dbcb, in a fresh clone whose ``build/`` was an empty folder, started at
17:09:38 on the machine's clock. CI ran beside it on one thread. This record
was written while the speed-bin steps were still running; the steps up to
the base revision's sign-off are below.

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
registers of bank 1's return-queue entry 0, behind their own clock gate. At
the tree's estimate the port-register step had put that gate within 31 ps of
the mean, so it left it (``FLW-0967`` names no head of that gate); the
routed and extracted clock puts it about 40 ps earlier than the estimate.
Inferred cause, not traced on the routed database: the estimate's clock
wires (``set_wire_rc -clock -layer M5``) on the long net from
``delaybuf_38_clk`` to the gate's buffer copy. This is the third attempt at
the top's port skew (runs 23, 24 and 26); the item stays open in
``signoff/pending`` with that cause.

Own checks on the base revision
-------------------------------

Port skew across the bank boundary passed (largest pair 45.5 ps early at
``u_bank_5``). Flat timing, functional mode: setup +19.0 ps and hold
+12.9 ps at SS, setup +526.6 ps and hold +5.9 ps at FF; shift mode at SS:
hold +31.9 ps. The hold misses of runs 23 (-0.1 ps at FF) and 24 (-0.3 ps at
SS) are closed. SLVT share, floorplans and M7 bands, and rail feeds passed.

Not yet recorded
----------------

The speed-bin ECO of both levels, its sign-off runs and flat timing, the
hand-off views and the run's total wall time were still running when this
record was written.

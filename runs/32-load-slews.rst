The bank's last slews
=====================

Run 32 lays the bank out again from run 30's clock-tree database, with a
second slew repair at the end of the global route stage (commit 778d184),
and then adds a clock-slew session to the bank's ECO stage (commit
4a83e68). It follows run 31, whose bank failed sign-off on slew at 9
pins. The top is laid out on the finished bank's views as run 33, below.

Why
---

Run 31's 9 pins over the 320 ps slew limit at SS sat on two nets, read
one by one on its routed database (extracted) and on its global routes
(estimated, slow corner):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - wire
     - worst load, global route
     - worst load, routed
   * - ``net13180`` (scan enable)
     - ``wire13181``, BUFx24
     - 26 clock-gate ``SE`` pins of writeback entries 33, 34, 37 and 41
     - 216 um, 47 fF
     - 283.9 ps
     - 341.0 ps
   * - ``net9356`` (data)
     - ``place9357``, BUFx5 from placement
     - 8 AO21 gates
     - 204 um, 42 fF
     - 307.1 ps
     - 334.3 ps

Both read far above the global-route repair's target (40% below the limit,
192 ps) and yet were left. The stage runs the slew repair first and the
setup repair after it, and the setup repair's moves leave nets over the
margin again. A second slew repair on run 31's globally routed database
(a session by hand, the stage's margins) found 15 slew violations,
inserted 18 buffers in 15 nets, and took both nets' loads to 126 ps and
71 ps. The net to net growth from global routes to extraction was 9% to 20%
on these nets.

The change
----------

``flow/mf_bank/load_slews.tcl``, the bank's ``POST_GLOBAL_ROUTE_TCL``, runs
the flow's slew repair once more at the end of the stage, legalises and
routes the changed nets incrementally, and counts the load pins above
240 ps (three quarters of the limit) at SS on global routes before and
after. On run 31's database, by hand: 57 such pins before, none after;
setup +18.4 ps at 1219.5 ps and hold -4.1 ps at FF, as before it.

Run 32: layout
--------------

``make final-bank NUM_CORES=8`` at 778d184, from run 30's clock-tree
database (the tree's inputs unchanged), beside a trial top on run 31's bank
views on six threads (stopped in its detailed route once this bank was
finished; no figure of it is used):

.. code-block:: text

   [INFO RSZ-0034] Found 107 slew violations.
   [INFO RSZ-0038] Inserted 181 buffers in 95 nets.
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 15 nets.
   [INFO FLW-1001] load slews: 57 load pins above 240 ps at slow on global routes after the stage's repairs, 0 after a second slew repair

The global route stage took 17 min 21 s, with no overflow (M3 67.4% used).
Timed as ``make timing-grt-bank`` does:

.. code-block:: text

   TIMING period 1219.5 ps: setup WNS 18.4 ps, TNS 0.0 ps at slow, hold WNS -4.1 ps, TNS -14.9 ps at fast, 0 setup endpoints failing
   TIMING period 1176.5 ps: setup WNS -24.6 ps, TNS -99.8 ps at slow, hold WNS -4.1 ps, TNS -14.9 ps at fast, 9 setup endpoints failing

The detailed route converged in 8 passes (28,984, 9,267, 8,569, 396, 18, 6,
6 and 0 violations) in 49 min 55 s on eight threads beside the trial top
(31 min 33 s on fourteen in run 31). The ECO stage:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -36.5 ps, TNS -78.1 ps at slow, hold WNS -4.8 ps, TNS -4.8 ps at fast
   [INFO FLW-0920] ECO swapped, twins only: setup WNS 6.8 ps, TNS 0.0 ps at slow, hold WNS -4.8 ps, TNS -4.8 ps at fast
   [INFO FLW-0929] ECO hold: 13 swaps kept.
   [INFO FLW-0932] ECO slew: 0 swaps kept, 0 pins over the slew limit at slow before, 0 after.
   [INFO FLW-0921] ECO: 21 swaps made, no cell moved, 37046 nets keep their wires.

The finished bank, timed as ``make timing-final-bank`` does:

.. code-block:: text

   TIMING period 1219.5 ps: setup WNS 6.7 ps, TNS 0.0 ps at slow, hold WNS 4.1 ps, TNS 0.0 ps at fast, 0 setup endpoints failing
   TIMING period 1176.5 ps: setup WNS -36.3 ps, TNS -1519.3 ps at slow, hold WNS 4.1 ps, TNS 0.0 ps at fast, 131 setup endpoints failing

No pin is over the slew limit at SS. Setup at 1219.5 ps fell from +18.4 ps
at the global route to -36.5 ps routed before the ECO (54.9 ps; 53.4 ps in
run 30), and the ECO's swaps took it to +6.8 ps.

The bank's sign-off in ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``,
started once the bank was finished
(``build/signoff-logs/bank-sign-off.log``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 181 s
   FAIL  clocks       8 of 10 items passed, 382 s
           fail slew/func/TT: 60.327 ps (at most 60), u_writeback.g_entry[32].entry_row[88]$_DFF_P_/CLK; 1 of 9842 pins over
           fail slew/shift/TT: 60.327 ps (at most 60), u_writeback.g_entry[32].entry_row[88]$_DFF_P_/CLK; 1 of 9842 pins over
   SIGNOFF FAIL mf_bank (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical passed; the clock slew at one register, 0.3 ps over 60 ps at
TT, failed it (57.7 ps at most in run 31, from the same tree). That
register's clock-gate copy, an ICGx4 of LVT, drives 8 registers over
20 um with 17.3 fF of wire; the 7 slowest clock pins of the bank, from
56.9 to 60.3 ps at TT, are all on that net.

The clock-slew sessions
-----------------------

A swap-only ECO cannot split that net, and the gate is LVT already, so the
bank's ECO stage now ends with two sessions that load the SLVT library
(``flow/mf_bank/eco_clock_slew.tcl`` and ``eco_clock_check.tcl``, commit
4a83e68): a register clock pin above 57 ps at TT (95% of the limit)
gets its clock driver's faster twin, and setup at SS and hold at FF are
timed again, the stage failing on a miss. The bank's later sessions (the
finish and GDS, the views, the timing reports) load the SLVT library too.
``make final-bank`` on run 32's route:

.. code-block:: text

   [INFO FLW-1004] ECO clock slew before: worst clock slew 60.3 ps at typical, u_writeback.g_entry[32].entry_row[88]$_DFF_P_/CLK
   [INFO FLW-1006] ECO clock slew: u_writeback.g_entry[32].u_gate.u_icg_part10 from ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL
   [INFO FLW-1007] ECO clock slew: 1 swaps, 7 register clock pins above 57.0 ps at typical before, 0 after.
   [INFO FLW-1004] ECO clock slew swapped: worst clock slew 55.9 ps at typical, u_writeback.g_entry[32].entry_row[88]$_DFF_P_/CLK
   [INFO FLW-1009] ECO clock check: setup WNS 6.8 ps, TNS 0.0 ps at slow, hold WNS 4.2 ps, TNS 0.0 ps at fast

The stage's first make was run by hand (``make final-bank NUM_CORES=2``).
While its finishing stage ran, the ``make signoff`` above, whose top had
stopped (run 33), started its bank speed-bin step, whose make found the
bank's finishing stage out of date too and ran it a second time in the same
folder: it wrote the filled and final databases again from the same routed
database, then stopped in its report step, while the first make ended
without error and wrote the GDS. Both read the one ECO database, so the
files agree; the ECO stage was changed once more after that (the swaps
applied with ``eco/apply_swaps.tcl``), and ``make final-bank NUM_CORES=2``
redid the ECO and finishing stages alone, with the same swap and figures.

The finished bank's views at SS, TT and FF, written again one corner a
session, are byte for byte those written before the swap; the LEF gains the
SLVT implant layers as obstructions over the outline, since the database now
holds the SLVT library.

The bank's sign-off, ``signoff run signoff/mf_bank.toml -j 2 --out
build/signoff/mf_bank --record`` (57 min on two threads beside the top):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1931 s
   PASS  clocks       10 of 10 items passed, 2441 s
   PASS  drc          3 of 3 items passed, 3452 s
   SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off reads setup +6.8 ps at SS, hold +4.2 ps at FF (+21.5 ps at SS),
clock slew 55.9 ps at TT, 18.2 mW for the workload at TT and 7,101 um² of
cells; the run wrote the bank's figures into ``runs/signoff.csv``.

Speed-bin rounds on the bank
----------------------------

``make speedbin-bank-final NUM_CORES=1`` on the finished bank, then ``make
speedbin-bank-views``. Round 0 (the finished bank at 1176.5 ps) failed on
127 endpoints; round 1 swapped 152 cells to faster twins (0.41% of 36,767
instances, SLVT 0.42% of standard cells) and met setup with 5.4 ps to
spare; round 2 found nothing to repair:

.. code-block:: text

   [INFO FLW-0983] round 0 func slow: setup WNS -36.2 ps, TNS -1460.9 ps, hold WNS 21.5 ps, TNS 0.0 ps
   [INFO FLW-0983] round 1 func slow: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 21.5 ps, TNS 0.0 ps
   [INFO FLW-0983] round 1 func fast: setup WNS 377.3 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
   [INFO FLW-0983] round 1: 0 added, 152 resized, 0 moved, 0 removed, 152 of 36767 instances (0.41%), SLVT 0.42% of standard cells
   [INFO FLW-0985] ECO round 2: nothing to repair, the database is written as read.

``mf_bank_eco`` sign-off, ``signoff run signoff/mf_bank_eco.toml -j 3 --out
build/signoff/mf_bank_eco --record`` (about 37 min on three threads beside
the top):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 135 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1176.5 ps sign-off reads setup +5.4 ps at SS, hold +4.2 ps at FF, 0.41%
of the instances touched, clock slew 55.9 ps at TT and 18.7 mW.

Run 33: the top on run 32's bank
--------------------------------

A first top in the ``make signoff`` above (started 06:41 on the views of
run 32's bank before its clock-slew swap, which were byte for byte the same
timing views) stopped in the tree stage after 35 min:

.. code-block:: text

   [INFO RSZ-0046] Found 7733 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9803 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The hold repair after the tree works to 20 ps of margin and took 9,649
buffers in release 1.0 (run 27) and 9,668 in the trial on run 31's bank
views; the resizer caps it at 20% of the instances. The cap is now 25%
(commit 2d003ee). The bank views were then written again from the finished
bank (the LEF with the SLVT implant obstructions), and ``make floorplan-top
NUM_CORES=1 && make final-top NUM_CORES=12`` rebuilt the top from its
synthesis at 07:50. The tree stage (33 min 18 s) found the same 7,733 hold
endpoints and inserted 9,940 hold buffers; it put the 1,883 port registers
under 89 clock heads, 931 of them over 31.0 ps from the mean (344 under 34
heads in run 27). The global route stage (19 min 14 s) inserted 44 buffers
in 25 nets for slew. The detailed route converged in 6 passes (22,293, 3,789,
2,969, 132, 25 and 0 violations) in 1 h 15 min 6 s on twelve threads, and
the GDS was written at 10:16, 2 h 26 min after the top's synthesis began.
The ECO stage, which loads the slow and fast views together, made no swap:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -19.3 ps, TNS -19.3 ps at slow, hold WNS 7.8 ps, TNS 0.0 ps at fast
   [INFO FLW-0921] ECO: 0 swaps made, no cell moved, 58991 nets keep their wires.

The top's own timing report, one corner a session as ``make
timing-final-top`` runs it (the slow corner at 1219.5 ps):

.. code-block:: text

   TIMING slow, extracted parasitics, period 1219.5 ps: setup WNS 17.1 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 28.5 ps, TNS 0.0 ps, 0 endpoints failing

Its worst path runs from ``scan_in[2]`` into ``u_bank_1``. The two figures
differ by 36.4 ps; the ECO session's miss of one endpoint was not traced.

A partial sign-off run on the finished top, ``signoff run
signoff/charcoal_mf.toml -j 12 --only slack,clocks --out
build/signoff/charcoal_mf_partial`` (no sign-off, 9 min):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 141 s
   FAIL  clocks       9 of 10 items passed, 526 s
           fail port_skew/func/SS/clk: 0.068799 ns (at most 0.060975), u_output_stage.data_reg[482]$_DFF_P_/CLK at 0.6655, mean 0.5967; 65 of 854 port registers over

Setup is +16.3 ps at SS and hold +7.8 ps at FF (+28.5 ps at SS), so the
ECO session's -19.3 ps is not sign-off's figure; clock slew is 53.1 ps at
TT. Port skew at SS is 68.8 ps against 61.0 ps, 65 of 854 port registers
over, the worst an output-stage register 68.8 ps late (55.9 ps in run 27).
The tree stage had found 931 of 1,883 port registers over 31 ps from the
mean on this bank's views, against 344 in run 27: the new bank's clock
arrival at its ports moved the top's balance. The rest of the top's
sign-off, its own checks and its speed-bin rounds were not run.

What is open
------------

* The top on this bank (run 33): port skew at SS, 68.8 ps against 61.0 ps
  (65 of 854 port registers over); the rest of its sign-off, the own checks
  across both levels, the top's speed-bin rounds and ``charcoal_mf_eco``'s
  sign-off were not run. The port registers' clock balance in the tree
  stage is to be read against this bank's port arrivals.
* The top's ECO session read -19.3 ps of setup at one endpoint where the
  top's own one-corner report and sign-off read +17.1 ps and +16.3 ps: not
  traced (two corners loaded in one session).
* The bank's clock-slew margin: 55.9 ps at TT against 60 ps rests on one
  SLVT swap in the ECO; the tree's clock-gate copies are not sized for it.
* The release run: one ``make signoff`` from a clean checkout with
  ``SIGNOFF_ARGS=--record``, which redoes both levels from these commits.

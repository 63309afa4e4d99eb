Closing run from a clean checkout
=================================

Run 23 was ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit
9df5970, in a fresh clone whose ``build/`` was an empty folder, started at
07:43:43 and ended at 11:28:00 on the machine's clock: **3 h 44 min 17 s**
of wall time (28 h 51 min of processor time). It rebuilt both levels and
both revisions from the RTL to GDS, ran the four sign-off runs, the own
checks and the hand-off views, and ended with ``23 passed, 4 failed``.

.. list-table:: Verdicts of run 23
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
     - clocks: clock slew at TT, port skew at SS
   * - ``charcoal_mf_eco``
     - SIGNOFF FAIL, 29 passed
     - clocks: clock slew at TT, port skew at SS

The own checks passed but flat timing, which failed in both revisions on
one hold path at FF (-0.1 ps). Since the top is not signed off, no netlist
freeze is declared and no release is tagged.

Stages
------

The table is ``build/signoff-logs/steps.tsv`` of the run. Steps on one
thread ran beside the others; the flow stages, the ECO steps and the
sign-off runs took the threads in turn.

.. list-table:: Steps of run 23, machine clock
   :header-rows: 1

   * - step
     - threads
     - start
     - end
     - wall time
     - result
   * - bank to GDS
     - 14
     - 07:43:43
     - 08:25:41
     - 41 min 58 s
     - pass
   * - four-state simulation
     - 1
     - 08:25:41
     - 08:26:41
     - 1 min 0 s
     - pass
   * - bank SLVT share
     - 1
     - 08:26:41
     - 08:26:42
     - 0 min 1 s
     - pass
   * - routed bank views
     - 1
     - 08:25:41
     - 08:26:48
     - 1 min 7 s
     - pass
   * - bank scan shift
     - 1
     - 08:26:42
     - 08:27:56
     - 1 min 14 s
     - pass
   * - bank parasitics
     - 1
     - 08:27:56
     - 08:28:12
     - 0 min 16 s
     - pass
   * - top synthesis and floorplan
     - 1
     - 08:26:48
     - 08:28:39
     - 1 min 51 s
     - pass
   * - bank sign-off
     - 12
     - 08:25:41
     - 08:32:58
     - 7 min 17 s
     - pass
   * - top to GDS
     - 14
     - 08:32:58
     - 09:57:12
     - 1 h 24 min 14 s
     - pass
   * - top SLVT share
     - 1
     - 09:57:12
     - 09:57:14
     - 0 min 2 s
     - pass
   * - floorplans and M7 bands
     - 1
     - 09:57:14
     - 09:57:27
     - 0 min 13 s
     - pass
   * - rail feeds
     - 1
     - 09:57:27
     - 09:57:29
     - 0 min 2 s
     - pass
   * - top parasitics
     - 1
     - 09:57:12
     - 09:57:32
     - 0 min 20 s
     - pass
   * - port skew
     - 1
     - 09:57:32
     - 10:04:10
     - 6 min 38 s
     - pass
   * - top scan shift
     - 1
     - 09:57:12
     - 10:10:50
     - 13 min 38 s
     - pass
   * - flat timing
     - 1
     - 09:57:32
     - 10:12:58
     - 15 min 26 s
     - FAIL
   * - top sign-off
     - 11
     - 09:57:12
     - 10:23:56
     - 26 min 44 s
     - FAIL
   * - bank speed-bin ECO
     - 14
     - 10:23:56
     - 10:38:04
     - 14 min 8 s
     - pass
   * - bank speed-bin views
     - 1
     - 10:38:04
     - 10:39:25
     - 1 min 21 s
     - pass
   * - bank speed-bin sign-off
     - 12
     - 10:38:04
     - 10:46:17
     - 8 min 13 s
     - pass
   * - top speed-bin ECO
     - 14
     - 10:46:17
     - 11:01:51
     - 15 min 34 s
     - pass
   * - speed-bin SLVT share
     - 1
     - 11:01:51
     - 11:01:54
     - 0 min 3 s
     - pass
   * - speed-bin parasitics
     - 1
     - 11:01:51
     - 11:02:27
     - 0 min 36 s
     - pass
   * - speed-bin port skew
     - 1
     - 11:02:27
     - 11:09:26
     - 6 min 59 s
     - pass
   * - hand-off views
     - 1
     - 11:01:51
     - 11:09:28
     - 7 min 37 s
     - pass
   * - speed-bin flat timing
     - 1
     - 11:02:27
     - 11:17:13
     - 14 min 46 s
     - FAIL
   * - top speed-bin sign-off
     - 11
     - 11:01:51
     - 11:28:00
     - 26 min 9 s
     - FAIL

The bank to its GDS took 42 min (placement 6 min, detailed route 15 min,
the same 7 passes and violation counts as run 21: the bank is rebuilt
exactly at 14 threads), and the top 1 h 24 min, of which detailed routing
took 52 min 40 s (9 h 31 min of processor time). The ``make signoff``
target of six hours is met with 2 h 16 min to spare.

Bank
----

The bank's figures equal run 21's: setup +17.6 ps at SS, hold +6.0 ps, clock
slew 43.8 ps at TT, power 15.9 mW, cell area 5,323.7 um², 407,710 um of
wire. Its sign-off took 7 min 17 s on 12 threads. Control mutants: 18 of 20
caught; the survivors are the reset held high in the flush logic and bit 17
of a 32-bit event counter, both listed in the specification.

Top
---

The top's detailed route converged in 6 passes (22,745, 3,932, 3,283, 182,
47 and 0 violations) with the south inputs at double spacing only, where run
22 had stalled with the double width. Sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 108 s
   PASS  slack        30 of 30 items passed, 122 s
   FAIL  clocks       7 of 10 items passed, 337 s
           fail port_skew/func/SS/clk: 0.062596 ns (at most 0.060975), u_output_stage.data_reg[353]$_DFF_P_/CLK at 0.5689, mean 0.5063; 21 of 855 port registers over
           fail slew/func/TT: 133.32 ps (at most 60), u_request_crossbar.bank[1].valid$_SDFF_PN0_/CLK; 7 of 11292 pins over
           fail slew/shift/TT: 133.32 ps (at most 60), u_request_crossbar.bank[1].valid$_SDFF_PN0_/CLK; 7 of 11292 pins over
   PASS  routing      5 of 5 items passed, 400 s
   PASS  drc          3 of 3 items passed, 1601 s
   SIGNOFF FAIL charcoal_mf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, run 19 against run 23
   :header-rows: 1

   * - figure
     - run 19
     - run 23
   * - setup at SS, 1219.5 ps
     - +26.7 ps
     - +63.6 ps
   * - hold
     - +2.0 ps
     - +2.4 ps
   * - pins over the slew limit at SS
     - 19, worst 454.5 ps
     - 0
   * - router shorts
     - 5 on M3 at east pins
     - 0
   * - clock slew at TT
     - 52.8 ps
     - 133.3 ps, 7 pins over 60 ps
   * - port skew at SS
     - 67.9 ps, 1 of 855 over 61.0 ps
     - 62.6 ps, 21 of 855 over 61.0 ps
   * - power, workload at TT
     -
     - 138.8 mW
   * - wire
     -
     - 617,230 um

The fixes of commit 2089dac closed the slew and shorts classes: the 322
output port buffers driven harder (``FLW-0945``), the south inputs at
double spacing (``FLW-0965``) and the east strip's M3 obstruction 1 um short
of the edge.

Two clock items remain. The tree builder hung
``u_request_crossbar.bank[1].valid``, which lies apart from its cluster, on
the level-2 buffer ``clkbuf_2_0_0_core_clk_regs`` 115 um away, beside the
leaf buffers below it; that wire gave the pin 133 ps of slew at TT. Reading
the tree stage's database, 92 register and clock-gate pins hung more than
30 um from their buffer, up to 115 um. Port skew: 21 output registers of
the output stage's gated tree were clocked up to 62.6 ps after the mean;
the step that feeds a late gate or leaf one level higher acted only from 46
ps (15 ps inside the limit), and sign-off read these registers at least
16.6 ps later than the estimate after the tree had.

Flat timing
-----------

Both modes at SS and FF passed but one path in functional mode at FF, from
the top's ``u_request_crossbar.bank[1].tag_reg[9]`` (clocked at 250.1 ps)
into bank 1's ``u_queue.g_entry[2].payload[33]`` (350.8 ps):

.. code-block:: text

   FLAT: func slow setup WNS 18.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: func slow hold WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: func fast hold WNS -0.1 ps, TNS -0.1 ps, 1 failing endpoints
   FLAT: shift slow hold WNS 31.9 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: shift fast hold WNS 8.9 ps, TNS 0.0 ps, 0 failing endpoints

The top repaired hold with 6 ps of margin against the bank's fast view;
flat timing read that path 6.1 ps worse, as it read +0.6 ps at best in run
19. Port skew across the bank boundary (``make port-skew``), scan shift
through all 20 top chains and both bank chains, the SLVT share (0% at both
levels), floorplans and M7 bands, and rail feeds passed.

Speed-bin revision
------------------

The rounds start from this run's routed databases. Since the top is not
signed off, no netlist freeze has been declared and these rounds are not
the recorded rounds of a release.

.. list-table:: Speed-bin ECO rounds of run 23 at 1176.5 ps, functional mode, SS setup and FF hold
   :header-rows: 1

   * - level
     - round
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - added, resized, moved
     - share of instances
     - equivalence
     - verdict
     - wall time
   * - ``mf_bank``
     - 0 (base revision)
     - -25.4, 24 endpoints
     - -387.2
     - +6.0
     - 0, 0, 0
     - 0% of 30,038
     -
     -
     -
   * - ``mf_bank``
     - 1 (threshold swaps)
     - +6.9
     - 0
     - +6.0
     - 0, 3, 0
     - 0.01%
     - pass (sign-off ``equiv``)
     - SIGNOFF PASS
     - 14 min 8 s for both rounds and the stream
   * - ``mf_bank``
     - 2 (sizing and buffers)
     - +6.9
     - 0
     - +6.0
     - nothing to repair
     - 0.01%
     - pass
     - SIGNOFF PASS
     - in the above
   * - ``charcoal_mf``
     - 0 (base revision, on the bank revision's views)
     - +23.0
     - 0
     - +2.4
     - 0, 0, 0
     - 0% of 49,714
     -
     -
     -
   * - ``charcoal_mf``
     - 1 and 2
     - +23.0
     - 0
     - +2.4
     - nothing to repair
     - 0%
     - pass
     - SIGNOFF FAIL (clocks, as the base revision)
     - 15 min 34 s for both rounds and the stream

.. code-block:: text

   [INFO FLW-0983] round 1: 0 added, 3 resized, 0 moved, 0 removed, 3 of 30038 instances (0.01%), SLVT 0.01% of standard cells
   [INFO FLW-0985] ECO round 2: nothing to repair, the database is written as read.
   SIGNOFF PASS mf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   fail port_skew/func/SS/clk: 0.062596 ns (at most 0.058825), u_output_stage.data_reg[353]$_DFF_P_/CLK at 0.5689, mean 0.5063; 49 of 855 port registers over
   SIGNOFF FAIL charcoal_mf_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

The routed top meets 1176.5 ps as built (+23.0 ps), a result of the setup
margin of 63 ps that the base revision is repaired with. The revision's
port skew limit is 58.8 ps (5% of 1176.5 ps), so 49 port registers are over
it. Flat timing of the revision at 1176.5 ps: setup +7.5 ps at SS, hold
-0.1 ps at FF on the base revision's path. ``make views`` wrote, in 7 min 37
s, GDS, LEF, final Verilog, Liberty at SS, TT and FF, SPEF at each corner
and the SDC of both modes for each level and revision, in
``build/views/LEVEL/base`` and ``build/views/LEVEL/eco``.

The bank's loss from global route to routing
--------------------------------------------

Run 21's bank lost 46.5 ps of setup from its global route (+64.1 ps) to its
routed and extracted database (+17.6 ps), against the target of about 20 ps.
The correlation script (``flow/mf_bank/route_correlation.tcl``, the two
sessions of ``make correlation-bank`` run by hand on run 21's databases, one
thread) reported the 40 worst routed endpoints on both databases. On the
worst path, from ``update_slot[18]`` through four placement buffers to
``u_writeback.g_entry[25].entry_row[62]``:

.. list-table:: Worst routed path of run 21, routed against global route
   :header-rows: 1

   * - part
     - global route (ps)
     - routed and extracted (ps)
     - change (ps)
   * - launch clock
     - 322.6
     - 290.2
     - -32.3
   * - data path, clock pin to D
     - 1,049.5
     - 1,106.6
     - +57.1
   * - capture clock
     - 264.9
     - 243.2
     - -21.7
   * - slack
     - +64.1
     - +17.6
     - -46.5

Over the 40 paths (508 stages) the routed data paths are 23.5 to 58.6 ps
slower (median 57.0 ps) and the slack 24.2 to 50.0 ps lower (median 44.5
ps). The loads that the stages drive are 8% higher once extracted (median
ratio 1.078; 1.000 at the 10th and 1.168 at the 90th percentile), although
the routed wires of those nets are 11% shorter than their guides (4,653
against 5,227 um). They carry 2.4 times the guides' vias (4,396 against
1,817). Per um of routed wire the extracted loads are thus about a fifth
higher than the estimate's, which uses the layer values of
``flow/layer_rc.tcl`` (fitted on run 15's extraction) and no capacitance for
vias. The
clock's estimate errs the other way, 22 to 32 ps late, which gives back 10 ps
on the worst path.

The cause is therefore the estimate's signal capacitance, not detours or
layer choice. The fix, a fit of the layer capacitance with a term for each
via on run 21's extraction, changes the bank's placement inputs and so
needs a rebuild of the bank from placement; it was not made in this
session, and the target stays missed.

Fixes after the run
-------------------

Commit 83c6204 changes the top's clock tree stage for the three misses:

* registers and clock gates more than 30 um from the buffer that clocks them
  are grouped by 20 by 20 um, and each group gets a copy of that buffer at
  its centre, fed from the buffer's own input (``FLW-0969``); on run 23's
  placement it moved 92 pins and added 49 buffers, and no register or gate
  is left more than 30 um from its buffer;
* a port register's gate or leaf is moved from 31 ps off the mean (30 ps
  inside the limit) instead of 46 ps; seven leaves of the output stage and
  one of the input stage were fed one level higher and one early leaf got a
  delay buffer (``FLW-0967``);
* the top repairs hold with 12 ps of margin instead of 6 ps (3,029 hold
  buffers after the tree, against 2,103).

Its global route (no overflow) ended its repair with setup WNS +11.4 ps on
the four ``scan_in`` paths that it could not bring to the 63 ps margin (+8.1
ps in run 23) and hold at +12.0 ps, its new margin, with 52 hold buffers.
The top's route from there is run 24.

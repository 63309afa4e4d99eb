Speed-bin ECO on the databases of run 19, a trial
=================================================

``make signoff`` of run 19 went on, after the base revision's sign-off runs,
to the speed-bin revision's steps (commit 4a0af09). Their rounds started from
the routed bank of run 19. No netlist freeze has been declared, so these
rounds try the scripts in ``eco/`` on a database that is not frozen, and they
do not count as the recorded rounds of a release.

Rounds
------

.. list-table:: Speed-bin ECO rounds at 1176.5 ps, functional mode, SS setup and FF hold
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
     - 0 (base revision of run 19)
     - -14.9, 36 endpoints
     - -180.2
     - +1.3
     - 0, 0, 0
     - 0%
     -
     -
     -
   * - ``mf_bank``
     - 1 (threshold swaps)
     - +5.2
     - 0
     - +1.3
     - 0, 48, 0
     - 0.16% of 30,188
     - pass (sign-off ``equiv``)
     - see below
     - 19 min 33 s for rounds 1 and 2 and the stream
   * - ``mf_bank``
     - 2 (sizing and buffers)
     - +5.2
     - 0
     - +1.3
     - nothing to repair
     - 0.16%
     - pass
     - see below
     - in the above

Round 1 swapped 48 cells, SLVT among them (0.16% of the standard cells), and
met setup with no slew pin over its limit and no hold miss. Round 2 found
nothing to repair and wrote the database as it read it:

.. code-block:: text

   [INFO FLW-0983] round 1 func: period 1176.5 ps, 0 setup and 0 hold endpoints failing
   [INFO FLW-0983] round 1: 0 added, 48 resized, 0 moved, 0 removed, 48 of 30188 instances (0.16%), SLVT 0.16% of standard cells
   [INFO FLW-0985] ECO round 2: nothing to repair, the database is written as read.

Shift mode passed in every round (hold +11.3 ps at FF).

Sign-off of the bank's revision
-------------------------------

``signoff run signoff/mf_bank_eco.toml -j 12 --out build/signoff/mf_bank_eco``,
a step of the same run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  frozen       5 of 5 items passed, 138 s
   FAIL  clocks       8 of 10 items passed, 237 s
           fail slew/func/TT: 107.01 ps (at most 60), u_writeback.g_entry[1].entry_row[22]$_DFF_P_/CLK; 9 of 6379 pins over
   FAIL  power        2 of 3 items passed, 453 s
           fail period/clk: the workload test=workload runs clk at 1.22 ns, and the mode func signs it off at 1.1765 ns; pass the bench that period in power.workload
   SIGNOFF FAIL mf_bank_eco (not signed off): 26 passed; failed: power, ir, clocks, record; not applicable: antenna, rebuilt, levels, faults

Setup and hold at 1176.5 ps, equivalence to the base revision's synthesized
netlist and the frozen logic, ports, pins, pin order and outline all pass.
The clock slew is the base revision's, which the swaps leave as it is. Power
and IR drop failed because the revision's configuration ran the workload at
the base period; both revision configurations now pass the bench the
revision's period. The record of the revision has not been written yet.

Top
---

The top's rounds ran on the views of the bank's revision and on the routed
top of run 19. Round 1 swapped 2 of 50,264 instances and met setup at
1176.5 ps (+6.9 ps at SS, hold +2.0 ps at FF, shift mode passing), with the
base revision's 19 slew pins still over their limit. Round 2 then buffered
the long port wires against slew and failed in legalization:

.. code-block:: text

   [INFO FLW-0972] ECO round 2 repaired, estimated: setup WNS 27.7 ps, TNS 0.0 ps at slow, hold WNS 5.6 ps at slow and 2.0 ps at fast, 22:20:00
   [INFO FLW-0986] ECO round 2: 30 cells added or resized, 32 changes since the frozen database.
   [INFO DPL-0034] Detailed placement failed on the following 24 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 24 repeaters (``wire20821`` to ``wire20844``) sit on the port wires in
the east strip and the south centre channel, which have no rows, as the
base revision's slew row in ``signoff/pending`` says. ``make signoff``
therefore stopped the speed-bin chain at the top's ECO: 17 steps passed and
10 failed or were not run, in 2 h 54 min from the finished bank's GDS.

Round 2 now keeps the port wires as they are (FLW-0963, 736 port nets at the
top), since their slew belongs to the base revision's floorplan, and writes
the database as read when its repair changed no cell; the first try of that
left the detailed router without guides (DRT-0626). Run again by hand
(``make speedbin-top-final NUM_CORES=14``, commit c39cce4), the bank's round
2 again found nothing to repair and the top's changed no cell:

.. code-block:: text

   [INFO FLW-0963] ECO round 2: 736 port nets kept as they are.
   [INFO FLW-0985] ECO round 2: the repair changed no cell, the database is written as read.
   [INFO FLW-0983] round 2 func: period 1176.5 ps, 0 setup and 0 hold endpoints failing
   [INFO FLW-0983] round 2 func: 19 pins over the slew limit at slow
   [INFO FLW-0983] round 2: 0 added, 2 resized, 0 moved, 0 removed, 2 of 50264 instances (0.00%), SLVT 0.00% of standard cells

.. list-table:: The top's rounds at 1176.5 ps
   :header-rows: 1

   * - round
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - added, resized, moved
     - share of instances
     - slew pins over at SS
   * - 1 (threshold swaps)
     - +6.9
     - +2.0
     - 0, 2, 0
     - 2 of 50,264
     - 19
   * - 2 (sizing and buffers, port wires kept)
     - +7.1
     - +2.0
     - 0, 2, 0 since the frozen database
     - 2 of 50,264
     - 19

The bank's revision configuration, run again with ``--only power,ir`` after
the workload fix, passed both: 13.54 mW at 1176.5 ps.

Checks of the revision
----------------------

Flat timing of both revisions' databases at 1176.5 ps (``make
speedbin-parasitics speedbin-flat-timing``) passed in both modes: functional
setup +4.0 ps and hold +5.9 ps at SS, hold +0.6 ps at FF, shift hold +32.0 ps
at SS. The paths from the top's input ports alone read -18.3 ps at SS; the
check does not judge them, since their budgets belong to the top's own
sign-off.

``make views NUM_CORES=1`` wrote, in 9 min 1 s, for each of ``mf_bank`` and
``charcoal_mf`` in ``build/views/LEVEL/base`` and ``build/views/LEVEL/eco``:
the GDS, the LEF, the final netlist, Liberty at SS, TT and FF
(``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``), SPEF for each
corner and the SDC of ``func`` and ``shift``. The revision's LEF of each level
agreed with the base one outside the obstructions and replaced it.
The speed-bin port skew check (``make speedbin-port-skew``) passed as well.

With the workload fixed, the bank's revision was signed off again with
``--record`` (``signoff run signoff/mf_bank_eco.toml -j 4 --record``):

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 614 s
           fail slew/func/TT: 107.01 ps (at most 60), u_writeback.g_entry[1].entry_row[22]$_DFF_P_/CLK; 9 of 6379 pins over
   SIGNOFF FAIL mf_bank_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Only the base revision's clock slew fails; the pending file now lists it for
the revision too, with the top revision's slew, shorts and port skew, which
its rounds keep from the base revision.


The top's revision was signed off at the same time
(``signoff run signoff/charcoal_mf_eco.toml -j 8``, 41 min):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 148 s
   PASS  slack        30 of 30 items passed, 159 s
   PASS  frozen       5 of 5 items passed, 244 s
   ERROR power        0 of 1 items passed, 487 s
           error run: macro.report: there is no file build/signoff/mf_bank_eco/report.json
   ERROR levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for charcoal_mf_eco: run once with --record, and commit it
   SIGNOFF FAIL charcoal_mf_eco (not signed off): 24 passed; failed: routing, power, ir, clocks, electrical, levels, record; not applicable: antenna, rebuilt, faults

Setup at 1176.5 ps (+9.5 ps), hold (+2.0 ps), equivalence to the base
revision's synthesized netlist, the frozen logic, ports, pins, pin order and
outline, the layout deck and LVS pass. Power, IR drop and the levels check
could not run: they read the bank revision's report, which the bank's run,
started beside it, had emptied. That was a fault of this run's schedule, not
of the design, and ``make signoff`` orders the two runs. The top revision's
record has not been written. Electrical, clocks and routing fail on the base
revision's misses.

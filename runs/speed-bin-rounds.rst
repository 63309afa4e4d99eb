Speed-bin ECO rounds of release 1.0
===================================

The speed-bin revision raises the core clock from 1219.5 ps (0.82 GHz) to
1176.5 ps (0.85 GHz) by ECO rounds on the frozen routed databases of the base
revision. The netlist was frozen at commit e053aff, whose closing run, run
27, built both levels from a clean checkout and ran these rounds on its own
routed databases in the same ``make signoff``. Rounds earlier than run 27
(runs 19, 23 and 26) tried the scripts on databases that were not frozen and
are recorded with their runs; the rows below are the recorded rounds.

Each round is a script in ``eco/`` run on the previous round's database
(round 0 is the frozen database, timed at 1176.5 ps). The bank goes first;
the top's rounds read the views of the bank's last round. Figures are in the
functional mode with extracted parasitics: setup at SS, hold at FF. Shift
mode met setup and hold in every round at both levels.

.. list-table:: Speed-bin ECO rounds, run 27, commit e053aff
   :header-rows: 1

   * - level
     - round
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - added, resized, moved
     - share of instances
     - equivalence
     - verdict
     - wall time
   * - ``mf_bank``
     - 0 (frozen database)
     - -25.4, 24 endpoints
     - -387.2
     - +6.0
     - 0, 0, 0
     - 0 of 30,038
     -
     -
     -
   * - ``mf_bank``
     - 1 (threshold swaps)
     - +6.9
     - 0
     - +6.0
     - 0, 3, 0
     - 3 of 30,038 (0.01%)
     - pass (sign-off ``equiv`` on the last round)
     - met
     - 17 min 42 s for rounds 0 to 2 and the stream
   * - ``mf_bank``
     - 2 (sizing and buffers)
     - +6.9
     - 0
     - +6.0
     - nothing to repair
     - 3 of 30,038 (0.01%)
     - pass
     - ``mf_bank_eco`` SIGNOFF PASS, 29 passed
     - with round 1; sign-off 12 min 2 s
   * - ``charcoal_mf``
     - 0 (frozen database)
     - -4.9, 2 endpoints
     - -7.7
     - +8.2
     - 0, 0, 0
     - 0 of 58,766
     -
     -
     -
   * - ``charcoal_mf``
     - 1 (threshold swaps)
     - +6.5
     - 0
     - +8.2
     - 0, 3, 0
     - 3 of 58,766 (0.01%)
     - pass (sign-off ``equiv`` on the last round)
     - met
     - 22 min 46 s for rounds 0 to 2 and the stream
   * - ``charcoal_mf``
     - 2 (sizing and buffers)
     - +6.5
     - 0
     - +8.2
     - nothing to repair
     - 3 of 58,766 (0.01%)
     - pass
     - ``charcoal_mf_eco`` SIGNOFF PASS, 30 passed
     - with round 1

The instance counts are standard-cell and macro instances without fill and
tap cells, as ``eco/report.tcl`` counts them against the frozen inventory.
SLVT is 0.01% of the standard cells at both levels after the rounds (at most
32% in the revision). Round 3 was not needed at either level.

Bank, round 1
-------------

Round 0 failed on 24 endpoints, all on paths from ``update_slot[18]``
through a string of placement buffers into the writeback queue's row 62:

.. code-block:: text

   Startpoint: update_slot[18]$_SDFF_PN0_
   Endpoint: u_writeback.g_entry[25].entry_row[62]$_DFF_P_
        9   33.0  180.5  119.1  549.3 ^ place11239/Y (BUFx3_ASAP7_75t_R)
                                -25.4   slack (VIOLATED)

Round 1 swapped three of those buffers to SLVT and met setup with no hold
or slew miss:

.. code-block:: text

   place11228 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
   place11239 BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL
   place11323 BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL
   [INFO FLW-0983] round 1 func slow: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 22.2 ps, TNS 0.0 ps
   [INFO FLW-0983] round 1: 0 added, 3 resized, 0 moved, 0 removed, 3 of 30038 instances (0.01%), SLVT 0.01% of standard cells

The worst path after the round runs from ``u_queue.head_payload[48]`` into the
low SRAM macro, +6.9 ps. Round 2 found nothing to repair and wrote the
database as read (``FLW-0985``).

Top, round 1
------------

Round 0 failed on two input paths of the input stage, ``in_data[14]`` and
``in_data[20]`` into ``u_input_stage.main_data``: at 1176.5 ps the input
budget is 470.6 ps, and the wire from the port to the register carries
17 hold buffers of about 29 ps each from the base revision's hold repair:

.. code-block:: text

   Startpoint: in_data[14] (input port clocked by clk)
   Endpoint: u_input_stage.main_data[14]$_DFF_P_
                         470.6 1025.7 v input external delay
        1    3.6   27.1   48.6 1621.5 v hold17731/Y (BUFx2_ASAP7_75t_R)
                                 -4.9   slack (VIOLATED)

Round 1 swapped the last hold buffer of each of three such paths to SLVT:

.. code-block:: text

   hold17731 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
   hold17787 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
   hold17827 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
   [INFO FLW-0983] round 1 func slow: setup WNS 6.5 ps, TNS 0.0 ps, hold WNS 3.0 ps, TNS 0.0 ps
   [INFO FLW-0983] round 1: 0 added, 3 resized, 0 moved, 0 removed, 3 of 58766 instances (0.01%), SLVT 0.01% of standard cells

The worst path after the round is ``in_data[49]`` into the same stage,
+6.5 ps. Round 2 found nothing to repair (``FLW-0985``).

Top revision sign-off, 33 min 52 s on 11 threads:

.. code-block:: text

   pass port_skew/func/SS/clk: 0.055859 ns (at most 0.058825), u_input_stage.main_data[127]$_DFF_P_/CLK at 0.4626, mean 0.5184; 0 of 855 port registers over
   PASS  frozen       5 of 5 items passed, 239 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS charcoal_mf_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Port skew at SS, 55.9 ps, lies under the revision's 58.8 ps. The revision's
power for the workload at TT is 142.6 mW.

What failed
-----------

No round failed. Hold at SS at the top stays +3.0 ps, the figure of the
frozen database; no round changed a clock tree.

Rounds on the present design (run 35)
-------------------------------------

The writeback queue of 56 entries changed the frozen netlist, and the rounds
ran again on the routed databases of run 35, one ``make signoff
NUM_CORES=14 SIGNOFF_ARGS=--record`` from a clean checkout at commit
e833d45 (steps ``bank speed-bin ECO``, ``make speedbin-bank-final`` and
``make speedbin-bank-views``, 23 min 37 s, and ``top speed-bin ECO``,
``make speedbin-top-final``, 19 min 36 s, on 14 threads each):

.. list-table:: Speed-bin ECO rounds on the bank, run 35, commit e833d45
   :header-rows: 1

   * - level
     - round
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - added, resized, moved
     - share of instances
   * - ``mf_bank``
     - 0 (routed database)
     - -36.2, 127 endpoints
     - -1,460.9
     - +4.2
     - 0, 0, 0
     - 0 of 36,767
   * - ``mf_bank``
     - 1 (threshold swaps)
     - +5.4
     - 0
     - +4.2
     - 0, 152, 0
     - 0.41%, SLVT 0.42% of standard cells
   * - ``mf_bank``
     - 2 (sizing and buffers)
     - nothing to repair
     - 0
     - +4.2
     - 0, 152, 0
     - 0.41%

These are run 32's figures, whose routed bank run 35 repeats.
``mf_bank_eco`` gave SIGNOFF PASS on round 2's database (29 passed, 11 min
3 s on 12 threads): setup +5.4 ps at SS, hold +4.2 ps at FF at 1176.5 ps,
0.41% of the instances touched.

The top's rounds ran on run 35's routed top, the top's ECO with its 14
port-skew swaps included, on the views of the bank's last round:

.. list-table:: Speed-bin ECO rounds on the top, run 35, commit e833d45
   :header-rows: 1

   * - level
     - round
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - added, resized, moved
     - share of instances
   * - ``charcoal_mf``
     - 0 (routed database)
     - -9.9, 4 endpoints
     - -29.6
     - +4.8
     - 0, 0, 0
     - 0 of 59,010
   * - ``charcoal_mf``
     - 1 (threshold swaps)
     - +5.0
     - 0
     - +4.8
     - 0, 7, 0
     - 0.01%, SLVT 0.04% of standard cells
   * - ``charcoal_mf``
     - 2 (sizing and buffers)
     - nothing to repair
     - 0
     - +4.8
     - 0, 7, 0
     - 0.01%

Round 0 failed on three paths from ``u_beat_queue.read_index[0]`` into the
output stage's data registers (-9.9 ps to -7.8 ps) and on ``scan_in[2]``
into ``u_bank_1`` (-4.0 ps). Hold is read at FF and setup at SS, in the functional mode; the
shift mode passed in every round (round 0: setup +318.5 ps, hold +19.2 ps
at FF). ``charcoal_mf_eco`` gave SIGNOFF PASS on round 2's database
(30 passed, 30 min 15 s on 11 threads): setup +5.0 ps at SS and hold +4.8 ps at FF at 1176.5 ps, 0.01% of the instances touched, port skew 45.2 ps at SS and 47.1 ps at FF against 58.8 ps, clock slew 53.4 ps at TT, IR drop 1.59% and 161.9 mW (run 35).

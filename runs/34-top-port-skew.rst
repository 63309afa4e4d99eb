The top's port skew on the present bank
=======================================

Run 34 is run 33's routed top with a top ECO stage that ends in port-skew
sessions (commit 6b86e72), in one ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` on the build folder of runs 32 and 33: the bank's
stages and the top's stages up to the route were found up to date, and the
top's ECO and finishing stages were redone.

Why
---

Run 33's partial sign-off failed port skew at SS: 68.8 ps against 61.0 ps,
65 of 854 port registers over, all of them output-stage data registers. A
session on run 33's routed top (the slow corner, the extraction of the
routed database, the functional SDC, the late clock arrival at each port
register against the mean over the 11,292 registers) grouped the port
registers by the clock buffer that drives them. The output data gate's
subtree has 30 leaves:

.. list-table::
   :header-rows: 1

   * - leaves of ``u_output_stage.data_clock``
     - in the tree stage's port balancing
     - late arrival against the mean, routed, SS
   * - 17, 19, 20 and 28 (65 registers)
     - left as built
     - +68.6 to +75.7 ps
   * - 1, 2, 12 and 14
     - left as built
     - +55.4 to +57.2 ps
   * - 21 and 23 to 27
     - fed one level higher
     - +56.2 to +60.7 ps
   * - the other 16
     - fed one level higher
     - +37.9 to +53.9 ps

The tree stage's port-balancing step (``clock_tree_repair.tcl``) had read
22 of these leaves 31.2 ps to 42.5 ps late on the placement estimate and fed
each from one level higher, that is from the subtree's root buffer
``clkbuf_0_u_output_stage.data_clock``. On the routed top that BUFx8 drives
26 loads and 46.9 fF with 87.5 ps of slew at SS, so the level-2 BUFx12f
below it takes 62.5 ps, and the leaves left as built came out the latest. The worst clock path, to ``u_output_stage.data_reg[482]``:
clock mux, four ``register_clock_delay`` buffers, the core tree, the
far-sink copy ``clkbuf_leaf_24_core_clk_far0``, four ``clock_gate_delay_15``
buffers (the gate's enable missed setup by 227.1 ps on the estimate), the
ICGx4 ``u_output_stage.u_data_gate.u_icg``, ``clkbuf_0``, ``clkbuf_2_0_0``
and ``clkbuf_leaf_28``, 1,838.6 ps at SS.

The change
----------

The top's ECO stage now ends with the sessions of
``flow/charcoal_mf/eco_port_skew.tcl`` (commit 6b86e72): at SS with the
functional SDC on the routed extraction, the port register furthest from
the mean picks a cell on its clock path, from the register upward, and
swaps it to its faster twin (RVT to LVT, LVT to SLVT; a slower twin for an
early register), kept where the largest offset falls, until every port
register is within 50 ps, 8.8 ps inside the speed-bin revision's limit.
``eco/apply_swaps.tcl`` makes the swaps on the routed database, and
``eco_port_check.tcl`` times the result in sessions of one corner and mode
each, failing the stage on port skew beyond 5% of the period, setup, hold
or clock slew above 60 ps at TT. The port registers are those that the
top's data and scan ports fan out to or in from (855; sign-off counts 854).
The sessions read the extraction before the SDC.

The ECO stage in ``make signoff`` (top to GDS 12 min 53 s, of which the ECO
and finishing stages; the earlier ECO sessions made no swap, as in run 33):

.. code-block:: text

   [INFO FLW-1013] ECO port skew before: 75.2 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK, 290 port registers of 855 beyond 50.0 ps at slow
   [INFO FLW-1013] ECO port skew: clkbuf_leaf_28_u_output_stage.data_clock from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, largest offset 75.2 to 70.5 ps
   ...
   [INFO FLW-1013] ECO port skew: clkbuf_0_u_output_stage.data_clock from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, largest offset 60.4 to 52.3 ps
   ...
   [INFO FLW-1013] ECO port skew: u_input_stage.u_main_gate.u_icg from ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL, largest offset 50.4 to 48.3 ps
   [INFO FLW-1013] ECO port skew after 12 swaps: 48.3 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK, 0 port registers beyond 50.0 ps at slow; setup WNS 16.3 ps
   [INFO FLW-0982] ECO: 12 swaps made, no cell moved, 58991 nets keep their wires.
   [INFO FLW-1016] ECO port check, func mode at slow: port skew 48.3 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK (at most 61.0 ps), setup WNS 17.5 ps, TNS 0.0 ps
   [INFO FLW-1016] ECO port check, func mode at typical: port skew 49.4 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK (at most 61.0 ps), clock slew 53.1 ps
   [INFO FLW-1016] ECO port check, func mode at fast: port skew 51.1 ps at u_output_stage.data_reg[482]$_DFF_P_/CLK (at most 61.0 ps), hold WNS 4.4 ps, TNS 0.0 ps
   [INFO FLW-1016] ECO port check, shift mode at fast: hold WNS 19.2 ps, TNS 0.0 ps

The 12 swaps are nine buffers of the output data subtree (seven leaves,
the level-2 buffer ``clkbuf_2_1_0`` and the root buffer), the output data
gate, two input-stage leaves and the input-stage main gate, all LVT to
SLVT. Hold at FF fell from +7.8 ps to +4.4 ps, on the path from
``u_input_stage.main_data[127]`` into the scan input of a return-queue
register, whose launch the input-stage gate's swap moved earlier.

The ECO's first session still reads -19.3 ps of setup at one endpoint
(``scan_in[2]`` into ``u_bank_1``), where sign-off reads +17.5 ps. Traced
here: that session (``flow/mf_bank/eco.tcl``, shared with the bank) sources
the SDC before it reads the extraction, so the SDC's port budgets count
from the register nearest the mean on unloaded wires. On the extraction
that register's clock arrives 34 ps after the mean, and the input budget
with it; the capture side is the same in both.

Sign-off
--------

The top's sign-off in that ``make signoff`` (``signoff run
signoff/charcoal_mf.toml -j 11 --out build/signoff/charcoal_mf --record``,
12:34 to 13:18):

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 570 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row charcoal_mf*:clocks:port_skew/func/SS/clk: remove the row
   PASS  drc          3 of 3 items passed, 2146 s
   SIGNOFF FAIL charcoal_mf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but the open item for port skew at SS, which no longer
failed, so the row was dropped from ``tb/pending`` (commit a1007b1), and the
top's sign-off was run again on the same database, ``signoff run
signoff/charcoal_mf.toml -j 10 --out build/signoff/charcoal_mf --record``
(13:24 to 14:12, beside the speed-bin steps of the ``make signoff``):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 550 s
   PASS  drc          3 of 3 items passed, 2854 s
   SIGNOFF PASS charcoal_mf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's figures into ``runs/signoff.csv``. Port skew reads 44.3 ps
at SS, 45.5 ps at TT and 47.2 ps at FF against 61.0 ps, 0 of 854 port
registers over, the worst ``u_output_stage.data_reg[482]`` in each;
setup +17.5 ps at SS, hold +4.4 ps at FF (+22.7 ps at SS), clock slew
53.1 ps at TT, static IR drop 1.56% (VDD) and 1.34% (VSS), 157.8 mW for the
workload at TT, of which 146.0 mW in the eight banks.

In the same ``make signoff`` the bank's sign-off ran again on run 32's
bank (SIGNOFF PASS, 14 min 35 s on 12 threads), and the own checks passed: flat timing across both levels
(func: setup +6.7 ps and hold +21.4 ps at SS, hold +4.1 ps at FF; shift:
hold +35.9 ps at SS and +4.1 ps at FF), the bank-port skew report, top scan
shift (20 chains, no mismatch), the top's SLVT share (12 cells, 0.02%), the
floorplans and M7 bands, and the rail feeds.

Speed-bin rounds
----------------

The ``make signoff`` then ran the bank's speed-bin steps, which found run
32's rounds up to date, ``mf_bank_eco``'s sign-off again (SIGNOFF PASS,
12 min 31 s on 12 threads), and the top's rounds on run 34's routed top
(24 min 55 s on fourteen threads, with the stream). Round 0 read -8.0 ps
over 2 endpoints at 1176.5 ps (TNS -9.4 ps), round 1 swapped 11 cells to
faster twins (0.02% of 58,850 instances, SLVT 0.04% of standard cells) and
read +19.5 ps, and round 2 found nothing to repair (*Speed-bin ECO rounds of
release 1.0*, section Rounds on the present design). ``charcoal_mf_eco`` sign-off
(``signoff run signoff/charcoal_mf_eco.toml -j 11 --out
build/signoff/charcoal_mf_eco --record``, 41 min 56 s on 11 threads, beside
the base top's second sign-off):

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS charcoal_mf_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

At 1176.5 ps it reads setup +19.5 ps at SS, hold +4.4 ps at FF, port skew
44.3 ps at SS and 47.2 ps at FF against 58.8 ps, clock slew 53.1 ps at TT,
0.02% of the instances touched, IR drop 1.59% and 161.8 mW.

The revision's own checks: the SLVT share and the bank-port skew report
passed. Its flat timing step was killed in its first session (func, slow)
by the kernel's out-of-memory killer (10.8 GB of resident memory), while
the top's second sign-off ran beside the ``make signoff`` steps, and the
step failed; ``make speedbin-flat-timing`` was run again on its own once the
sign-off runs had ended (14:26 to 14:59), and all four sessions passed:

.. code-block:: text

   FLAT: func slow setup WNS 2.7 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: func slow hold WNS 21.4 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: func fast hold WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: shift slow hold WNS 35.9 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: shift fast hold WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints

Flat setup at 1176.5 ps is +2.7 ps at SS (+7.5 ps in release 1.0), the
thinnest margin of the revision.

The ``make signoff`` took 2 h 22 min 51 s of wall time and reported 25
steps passed and 2 failed: the top's first sign-off (the stale open item)
and the revision's flat timing (killed), both run again as above.

What is open
------------

* No ``make signoff`` from a clean checkout has been run on this RTL; the
  four sign-off runs above were made in one build folder, step by step.
* The top's port skew rests on the ECO's 12 clock-path swaps; the tree
  stage's port balancing, which fed 22 leaves from one root buffer, is not
  changed.
* The ECO's first session reads the SDC before the extraction, so its port
  budgets count from a register chosen on unloaded wires (-19.3 ps at one
  endpoint where sign-off reads +17.5 ps).
* Thin margins: hold at FF is +4.4 ps at the top's sign-off and +4.1 ps in
  flat timing; flat setup at 1176.5 ps is +2.7 ps at SS.

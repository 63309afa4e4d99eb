Sign-off runs and own checks on the first-pass routes
=====================================================

Both levels were judged on the databases of runs 10 and 11: the bank finished
with the flow of a49da42, the top with the views of the bank after its clock
tree. Each whole run used ``signoff run`` with its own
``--out`` folder, four threads for the bank and six for the top.

Bank
----

The first whole run (23 min) failed only where rows of the earlier pending
list no longer applied and where the layout is not clean. With the list
rewritten from its items, the second run (``--record``, 23 min) gave::

   SIGNOFF OPEN mf_bank (not signed off): 22 passed; open: routing, drc, lvs,
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 28,393 markers of 33 rules (7,071 M2 end-of-line keep-out, 2,816 M4 and
       2,322 M3 keep-out, 2,533 M2 shorts, 1,716 cut spacing on V3 to V5
       against the supply vias), 5,540 shorts; no open net
   * - drc
     - 1,791 markers of 18 rules, mostly M4 bends and spacing
   * - lvs
     - 760 shorts
   * - slack
     - setup -120.4 ps at SS (1,512 of 13,080 endpoints, queue head to the
       SRAM write data); hold -48.7 ps at FF and -25.1 ps at TT (14 and 4
       endpoints, scan links into writeback entry rows)
   * - electrical
     - 241 pins over the 320 ps slew limit at SS, worst 520 ps
   * - power, ir
     - 13.2 mW on the workload at TT, 10.7 mW of it in the two SRAMs; static
       drop 0.11% on VDD and 0.15% on VSS
   * - clocks
     - insertion 307 ps at SS, skew 112 ps, port skew 31 ps, clock slew 54 ps
   * - coverage, mutants
     - lines and branches 100%, mutants 100%, control mutants 85%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift-bank`` (6_final)
     - PASS, two chains of 3,189 and 3,190 flops, no mismatch
   * - ``make scan-shift-top``
     - PASS, 20 chains (16 bank chains through the bank netlist, 4 top chains
       of 2,822 flops), no mismatch
   * - ``make four-state``
     - PASS
   * - ``make vt-share`` on both final databases
     - PASS, 0% SLVT at both levels
   * - ``make floorplan-levels``
     - PASS: bank utilization 53.1%, top channels and bands, no signal wire on
       M7 inside a band (613 M7 shapes over 532 um)
   * - ``make flat-timing``
     - FAIL. Func mode: setup -120.7 ps at SS (12,116 endpoints, the banks'
       own misses eight times), hold -7.8 ps at SS and -55.2 ps at FF (1,989
       endpoints). Shift mode: hold -4.9 ps at FF (2 endpoints).
   * - ``make port-skew``
     - figures only (the specification gives no limit across levels): the
       banks' port registers are clocked 67 to 101 ps after the top's at SS,
       since the top's tree was balanced to views of the bank before routing

Top
---

The whole run of the top took 64 min on six threads, most of it the layout
deck over 312 windows::

   SIGNOFF FAIL charcoal_mf (not signed off): 19 passed; failed: structure,
   routing, power, ir, drc, lvs, slack, clocks, electrical, levels, record;
   not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - 13 unread inputs, the bits of ``in_data`` that neither beat format
       defines; now listed under ``[[allow]]`` with that reason
   * - routing
     - 19,983 markers of 38 rules, 3,450 shorts
   * - drc
     - 4,173 markers of 20 rules, most of them M4 bends and spacing
   * - lvs
     - 1,331 shorts
   * - slack
     - setup -13.3 ps at SS (4 endpoints into the output register), hold
       -4.7 ps at FF (7 endpoints)
   * - clocks
     - port skew 73.4 ps at SS against 61.0 ps, clock slew 198.7 ps at TT
       against 60 ps at 804 of 11,292 clock pins, skew 152 ps
   * - electrical
     - 60 pins over 320 ps at SS, worst 449 ps at the east-edge output buffers
   * - power, ir, levels
     - could not run: the bank's second run emptied its report folder while
       the top's run read it
   * - coverage, mutants
     - lines and branches 100%, mutants 96.7%, control mutants 90%

The failing items went into the pending list with their figures, and the
checks that could not run were run again with ``--only`` (below). The layout
checks were not run again, so the top's verdict with the new list is read from
their items, not from a whole run.

Run again with ``--only structure,power,ir,levels,slack,clocks,electrical``
after the list was written (7 min): structure and power (the bank counted at
13.23 mW each) pass, slack, clocks, electrical and levels are open, and IR drop
fails at 7.19% on VDD and 7.46% on VSS against 2%, worst at clock buffers in
the spine. That miss has since been listed too. The top's supply pins and grid
have not been analysed for drop.

Views of the routed bank
------------------------

``make bank-views-routed`` first wrote the views with wires estimated from
placement, as for the placed bank, and gave 197.2 ps of clock insertion at SS,
the same as after the tree. Sign-off measures a mean of 307 ps on the routed
bank, which explains the 67 to 101 ps by which the top's port registers lead
the banks'. Written on the extracted parasitics (4c5b32e), the views give
368.3 ps at SS and 264.1 ps at FF on the longest clock path. The top has not
been rebuilt on them.

Top on the routed bank's views: clock buffers pushed out of the east spine
=========================================================================

Run 15 left the top's rebuild on the routed bank's views (commit 06d123a)
in global route. It finished there with no overflow and went on into
detailed routing, which was stopped in its first pass once the timing after
global route had been read.

Global route at 06d123a
-----------------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 741900 um
   [INFO RSZ-0094] Found 249 endpoints with setup violations.
       final |       0 |      24 |       16 |      0 |     5 |    +0.0% |   -7.328 |   -59708.4 |       -7.3 |      1 | u_output_stage.u_data_gate.u_icg/ENA
   [INFO RSZ-0046] Found 620 endpoints with hold violations.
       final |       0 |      69 |            0 |    +0.1% | -34.563 | -455.221 | u_output_stage.data_reg[6]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Read one corner at a time on the global-route wires, setup at SS was
-25.5 ps on 3 endpoints (the output stage's clock-gate enable and two of its
data registers) and hold at FF -34.5 ps on 26 endpoints, 23 of them
``u_output_stage.data_reg`` and 3 entries of bank 6's return queue. Those
registers' hold paths had 9 to 28 ps of setup slack at SS, so hold buffers
could not mend them.

Cause
-----

The capture clock of ``u_output_stage.data_reg[6]`` arrived 182 ps after the
launch clock at FF. Its gated tree ran from a level-two buffer at x = 380.7
um to a leaf buffer at x = 293.5 um and back to registers at x = 341 um:

.. code-block:: text

   44.4   12.1   16.7  363.0 ^ clkbuf_2_1_0_u_output_stage.data_clock/Y (BUFx12f_ASAP7_75t_L)
         226.0   75.4  438.4 ^ clkbuf_leaf_4_u_output_stage.data_clock/A (BUFx8_ASAP7_75t_L)
   24.5   20.4   36.0  474.4 ^ clkbuf_leaf_4_u_output_stage.data_clock/Y (BUFx8_ASAP7_75t_L)
          90.7   28.9  503.3 ^ u_output_stage.data_reg[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Every leaf buffer of that tree stood at x = 381.0 or 293.5 um, and 247 of
the 1,491 buffers that the tree builder placed stood 20 to 95 um from the
centroid of the pins that they drive, all of them in the spine between banks
6 and 7. The tree builder merges placed macros and hard placement blockages
that touch into one polygon and keeps its bounding box as a blockage
(``[INFO CTS-0201] 7 blockages``, where 8 banks and one blockage were
expected). The placement blockage over the east strip touched banks 6 and 7,
so the box ran from x = 293.2 um to the die's east edge over the whole
height, and each buffer meant for the spine there was moved to one of its
edges. Placement and density played no part: the spine there was 40 to 55%
full.

Fix
---

The east strip lies outside the core, so it has no rows and the blockage
served no purpose. Commit 2df87f4 removes it, and the tree stage now
reports the count of clock buffers over 20 um from their loads
(``FLW-0944``). The top was rebuilt from the floorplan on fourteen threads.
Placement came out the same as before (legalized HPWL 465,626.4 um).

Rebuild at 2df87f4
------------------

.. code-block:: text

   [INFO CTS-0201] 8 blockages from hard placement blockages and placed macros will be used.
   [INFO FLW-0944] Clock buffers: 17 of 1491 over 20 um from the centroid of their loads.
   [INFO FLW-0942] Bank pins 296.4 ps, insertion 298.2 ps, registers 582.2 ps: banks 12.5 ps off after balancing.
   [INFO GRT-0018] Total wirelength: 713999 um

The 17 buffers still over 20 um from their loads are upper levels of the
register tree with two to five loads each. The timing after global route is
read one corner per session (``make timing-grt-top``); the clock slew at TT
is a scratch reading on the global-route wires against the sign-off limit
of 60 ps, not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - figure
     - 06d123a
     - 2df87f4
   * - clock buffers over 20 um from their loads
     - 247 of 1,491
     - 17 of 1,491
   * - setup at SS after the tree's repair
     - -16.0 ps
     - +0.28 ps
   * - hold buffers from the tree stage
     - 3,011
     - 2,732
   * - global-route wire length
     - 741,900 um
     - 713,999 um
   * - global-route overflow
     - 0
     - 0
   * - setup at SS, 1219.5 ps, global route
     - -25.5 ps, 3 endpoints
     - +0.1 ps
   * - setup at SS, 1176.5 ps, global route
     -
     - -42.9 ps, 695 endpoints (TNS -9,230 ps)
   * - hold at FF, global route
     - -34.5 ps, 26 endpoints
     - +6.0 ps
   * - hold buffers from the global-route repair
     - 69
     - 179
   * - clock pins over 60 ps of slew at TT
     - 1,014 (worst 262.7 ps)
     - 12 (worst 69.9 ps)

The clock-slew and skew misses of run 11 (804 pins at 198.7 ps, in the
return queues' entry trees) lie in the same part of the spine and likely
had the same cause, since the blockage has stood since the first top
floorplan; that layout was not kept, so this is not shown.

Detailed route, ECO and stream
------------------------------

The router converged in five passes and 1 h 45 min on fourteen threads
(peak 16.8 GB), against 22,433 and 4,408 violations after the first two
passes in run 14:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 22,298
     - 30 min
   * - 1
     - 3,958
     - 37 min
   * - 2
     - 3,040
     - 20 min
   * - 3
     - 53
     - 12 min
   * - 4 (guide tiles)
     - 0
     - 1 min

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -0.3 ps, TNS -0.3 ps at slow, hold WNS -10.7 ps, TNS -15.1 ps at fast
   [INFO FLW-0929] ECO hold: 4 swaps kept.
   [INFO FLW-0932] ECO slew: 0 swaps kept, 65 pins over the slew limit at slow before, 65 after.
   [INFO FLW-0921] ECO: 5 swaps made, no cell moved, 48019 nets keep their wires.

From the floorplan to the top's GDS took 2 h 51 min (18:45 to 21:36 on the
machine's clock): placement 16 min, clock tree 14 min, global route 13 min,
detailed route 1 h 45 min, ECO and stream 10 min.

Sign-off
--------

``signoff run signoff/charcoal_mf.toml -j 13 --record --out
build/signoff/charcoal_mf`` took 42 min 24 s. Every check that ran on the
layout passed, and each FAIL was a row of the open list from run 11 under
which nothing failed any more:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 204 s
           fail slew/func/SS: 65 pins over; worst wire13638/A 0.508 ns (at most 0.32), output555/Y 0.4773 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 214 s
           fail setup/func/SS: -0.010772 ns (at least 0), out_ready to u_beat_queue.oldest_base_reg[3]$_DFFE_PP_/D; 13 of 23254 endpoints miss, by 0.09131 ns in all
           fail hold/func/SS: -0.007294 ns (at least 0), scan_in[18] to u_response_crossbar.bank[4].u_return_queue.entry[1].info[11]$_DFF_P_/SI; 1 of 23253 endpoints miss, by 0.007294 ns in all
   FAIL  drc          3 of 4 items passed, 2538 s
           fail pending/rule/*: nothing fails under the pending row charcoal_mf:drc:rule/*: remove the row
   SIGNOFF FAIL charcoal_mf (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks, record; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - run 11 (first-pass route)
     - run 16
   * - routing
     - 19,983 markers, 3,450 shorts
     - 0 violations, 0 shorts, 0 of 48,032 nets open
   * - layout deck (312 of 1,560 windows)
     - 4,173 markers of 20 rules
     - none in a judged rule
   * - LVS
     - 1,331 shorts
     - 0 shorts, 0 of 48,034 nets open
   * - clock slew at TT, limit 60 ps
     - 198.7 ps, 804 pins over
     - 55.9 ps, none over
   * - port skew at SS, limit 61.0 ps
     - 73.4 ps, 183 registers over
     - 48.9 ps, none over
   * - IR drop, limit 2%
     - 1.13% VDD, 3.25% VSS
     - 1.13% VDD, 0.97% VSS
   * - setup at SS
     - -13.3 ps, 4 endpoints
     - -10.8 ps, 13 endpoints
   * - hold
     - -4.7 ps at FF, 7 endpoints
     - -7.3 ps at SS, 1 endpoint; FF passes
   * - slew, limit 320 ps
     - 60 pins at SS
     - 65 pins at SS, 1 at TT, 1 at FF

The open list was then brought to these figures (commit e3a1ece) and the
whole run repeated with ``-j 14 --record`` (50 min, with a CI run on two
more threads beside it). It wrote the same 16 figures to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN charcoal_mf (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels check stays open while the bank's own verdict is open.

The remaining misses have causes of their own:

* Setup: the out_ready pin lies on the east edge, while its input buffer
  sits 175 um west with the stall logic that it feeds, so the port wire
  carries 35.5 fF and 235 ps of slew under the sign-off driver.
* Hold: one port path from ``scan_in[18]`` misses at SS, where the clock
  arrives latest. The ECO makes swaps only and adds no delay.
* Slew: 64 of the 65 pins are BUFx2 output buffers at the east end of the
  spine, which drive east-edge pins up to about 200 um away (for example
  ``out_data[472]`` at y = 30.7 um from x = 327.5, y = 166.6 um). The global
  route's repair judged them on estimated wires; the routed wires are
  longer. A larger driver needs an ECO with new cells and an incremental
  route.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift-top``
     - PASS, 20 chains (16 bank chains of 3,189 and 3,190 flops, 4 top chains
       of 2,822), no mismatch, 22 min
   * - ``make vt-share`` on the top's final database
     - PASS: 47,860 cells, LVT 36.0%, RVT 64.0%, SLVT 0%
   * - ``make floorplan-levels``
     - PASS: bank utilization 53.1%; top channels 10.476 um, east strip
       11.436 um free of cells, 2,048 of 6,144 M7 tracks in 64 bands, no
       signal wire on M7 in a band
   * - ``make rail-feeds``
     - PASS at both floorplans, longest rail stretch without a via 5.4 um
   * - ``make four-state``
     - PASS
   * - ``make flat-timing``
     - FAIL. Func mode: setup -0.6 ps at SS (39 endpoints, inside the banks:
       queue head into the SRAM write data), hold -6.7 ps at FF (79 endpoints,
       ``u_request_crossbar.bank[6].base_reg`` into bank 6's queue entries).
       Shift mode passes (hold +22.5 ps at SS, +5.2 ps at FF). Run 12 read
       -120.7 ps and -55.2 ps.
   * - ``make port-skew``
     - figures only: the banks' port registers are clocked 14.6 to 27.0 ps
       before the mean of the top's port registers at SS, against 67 to
       101 ps after them in run 12

Rebuild from an empty build folder, and the top on early bank views
===================================================================

The machine was replaced after run 14, and its build folder was empty. Both
levels were rebuilt from commit a0660bf onwards with the RTL of 12637f6: the
bank from synthesis on fourteen threads, the top on views of the globally
routed bank while the bank was in detailed routing.

Machine
-------

The new machine has 15 cores of an AMD EPYC at 2.0 GHz. The bank's stages
took longer than in run 13, with the same results where both can be
compared:

.. list-table::
   :header-rows: 1

   * - bank stage
     - run 13, eight threads
     - run 15, fourteen threads
   * - placement (five steps)
     - about 4.5 min
     - 13 min 42 s
   * - clock tree
     - 6 min 56 s
     - 16 min 53 s
   * - global route with repair
     - 11 min 17 s
     - 24 min 47 s
   * - global route: wire length
     - 444,657 um
     - 444,657 um
   * - setup at SS after global-route repair
     - +0.3 ps (from -97.2 ps)
     - +0.285 ps (from -97.167 ps)
   * - hold at FF after global-route repair
     - +6.0 ps
     - +6.016 ps
   * - first detailed-route pass
     - 20,323 violations, 22 min
     - 20,323 violations, 27 min 12 s (5 h 47 min of processor time)

At this speed the bank needs about as long as in run 13 with almost twice
the threads, and the top's detailed route, which took the longest of any
stage in run 14, would start only after the bank's. ``make signoff`` was
therefore started from the empty folder and stopped once the bank was in
detailed routing, and the flow was changed so that the top does not wait
for the routed bank.

Bank route
----------

The bank's detailed route on fourteen threads took the same path as run
13's on eight, pass for pass, and converged after 3 h 14 min:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time, run 15
     - time, run 13
   * - 0
     - 20,323
     - 27 min
     - 22 min
   * - 1
     - 4,496
     - 45 min
     - 29 min
   * - 2
     - 4,154
     - 39 min
     - 29 min
   * - 3
     - 211
     - 26 min
     - 16 min
   * - 4
     - 9
     - 12 min
     - 5 min
   * - 5 and 6 (guide tiles)
     - 4
     - 19 min
     - 8 min
   * - 7 (stubborn tiles)
     - 0
     - 26 min
     - the rest of 2 h 10 min

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 33:20:39, elapsed time = 03:13:45, memory = 14143.67 (MB), peak = 18766.41 (MB)

Bank ECO, GDS and sign-off
--------------------------

The ECO found the same misses as in run 14 and made the same swaps:

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -101.5 ps, TNS -33220.3 ps at slow, hold WNS -7.5 ps, TNS -15.2 ps at fast
   [INFO FLW-0929] ECO hold: 32 swaps kept.
   [INFO FLW-0932] ECO slew: 7 swaps kept, 29 pins over the slew limit at slow before, 14 after.
   [INFO FLW-0921] ECO: 252 swaps made, no cell moved, 27798 nets keep their wires.

The ECO took 14 min and the final stage and stream 9 min; from an empty
build folder to the bank's GDS took 4 h 41 min (11:16 to 15:58 on the
machine's clock), with the top's first stages and a CI run on up to six more
threads beside it for part of that time.

``signoff run signoff/mf_bank.toml -j 8 --record --out build/signoff/mf_bank``
took 21 min 29 s and gave the verdict of run 14, with the same figures
written to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 206 s
           fail slew/func/SS: 14 pins over; worst _29888_/A1 0.3937 ns (at most 0.32), place8045/A 0.3922 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 212 s
           fail hold/func/FF: -0.001196 ns (at least 0), u_insert.rsp_position_q[33]$_DFF_P_/QN to u_cache.g_entry[3].entry_row[9]$_DFF_P_/SI; 1 of 13080 endpoints miss, by 0.001196 ns in all
   PASS  routing      5 of 5 items passed, 694 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  lvs          7 of 7 items passed, 246 s
   SIGNOFF OPEN mf_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

On the new final, ``make scan-shift-bank`` passed through both chains (3,189
and 3,190 flops) and ``make vt-share`` gave SLVT 0.0% (LVT 38.3%, RVT 61.7% of
27,987 standard cells).

The top on early views, tried and withdrawn
-------------------------------------------

The top needs the bank's abstract for its floorplan and routing, and its
timing views for placement, the clock tree, repair and sign-off. Run 13 had
read 302 ps of clock insertion at SS from the globally routed bank's views
and 298 ps from the routed bank's, so the flow was changed (commit 0a994c0)
to implement the top from synthesis to detailed routing on views of the
globally routed bank (``make bank-views-early``) and to close it, by its ECO,
final stage and sign-off, on the routed bank's. The ECO stage compared the
two abstracts first and stopped if they differed.

The early views gave 302.3 ps of insertion again. Once the bank was routed
and through its ECO, its views were written and compared with the early
ones:

.. list-table::
   :header-rows: 1

   * - arcs of the routed bank's views against the early ones
     - SS
     - FF
   * - clock to output, 214 arcs: median, largest change
     - -41.0 ps, -67.3 ps (``cfg_idle``, 431.7 to 364.4 ps)
     - -21.7 ps, -33.5 ps
   * - hold constraints at inputs, 116 arcs: median, range
     - -1.9 ps, -19.1 to +15.7 ps
     - -2.6 ps, -12.0 to +5.1 ps
   * - setup constraints at inputs, 116 arcs: median, range
     - +0.9 ps, -16.0 to +19.0 ps
     - +1.6 ps, -5.5 to +11.5 ps

The bank's outputs come 22 ps earlier at FF from the routed bank than from
the early views. The routed wires and the ECO's swaps both change these
arcs, and this run did not separate the two. A top balanced and repaired on the early views would lose that
much hold on every path from a bank output, which a swap-only ECO cannot
give back. The abstracts also differed: ``-bloat_occupied_layers`` had
blocked each layer from 0.54 um off the bank's west edge in the early
abstract and from 0.229 um in the routed one, so the top could have routed
through a strip over the routed bank's shapes. The ECO stage's comparison
would have stopped the top there.

The change was withdrawn (commit 9ef8d1f): the top is again implemented on
the routed bank's views, and the abstract now blocks each layer over the
bank's whole outline, whatever stage it is written from
(``[INFO FLW-0952] bank views: 10 obstructions set to the outline, 87.588 by
163.62 um.``). The top's run on the early views, below, was stopped before
its detailed route had finished its first pass, and only its figures up to
global route are kept.

Top to global route on the early views
--------------------------------------

The top ran from synthesis to global route on four threads beside the
bank's detailed route (``make grt-top NUM_CORES=4``), on the early views:
synthesis 4 min, floorplan 2 min, placement 21 min 33 s, clock tree
29 min 58 s and global route 48 min 30 s, 1 h 46 min in all.

.. code-block:: text

   [INFO FLW-0941] Bank pins 332.0 ps, insertion 302.3 ps, registers 557.2 ps: banks 77.1 ps off before balancing.
   [INFO RSZ-0046] Found 677 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 136 hold buffers.
   Took 1774 seconds: repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -verbose
   [INFO GRT-0018] Total wirelength: 742296 um

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - after global route
   * - setup at SS, 1219.5 ps, after repair
     - +1.76 ps
     - +0.14 ps
   * - hold at FF after repair
     - +6.0 ps, 1,301 hold buffers
     - -2.38 ps (TNS -3.19 ps), 136 more hold buffers
   * - global-route overflow
     -
     - 0 on every layer; M2 28%, M3 24%, M4 30%, M5 9%, M6 20%, M7 0.3%

The hold repair at global route stopped short of its margin (RSZ-0064),
worst at ``u_output_stage.data_reg[86]``, behind the output stage's clock
gate. On the routed bank's views these figures no longer hold.

Where this leaves the top
-------------------------

The top was started again from synthesis on the routed bank's views
(``make grt-top NUM_CORES=6``) and had not reached detailed routing when
this record was written. Its clock tree put the banks 7.9 ps off the top's
registers after balancing (insertion 298.2 ps), and the repair after the tree
needed 3,011 hold buffers for 1,553 endpoints, against 1,301 on the early
views, which fits the routed bank's earlier outputs. It ended at +6.0 ps of
hold at FF and -15.6 ps of setup at SS on one endpoint, the enable of
``u_output_stage.u_data_gate.u_icg``. It has no routed layout on the converged bank, no
GDS, no sign-off run and no own checks; its rows in ``signoff/pending`` still
describe run 11. On this machine its stages to global route took 1 h 46 min
on four threads, and its detailed route, which ran about 70 minutes for
two passes on eleven threads of the earlier machine in run 14, can be
expected to take several hours.

Top scan, clock tree and route, first pass
==========================================

The top was built anew from RTL 12637f6 (the configuration reply formed from
registers) with the views of the bank after its clock tree (run 07, insertion
198.8 ps at SS) through synthesis, placement, scan stitching, the clock tree
and global route, on six threads from the committed make targets
(``make grt-top``, flow at 3991898).

Scan and clock tree
-------------------

Chains 16 to 19 take equal shares of the 11,288 scan flops, 2,822 each,
stitched after the tree a leaf at a time. Stitched by location before the
tree, 3,826 hold checks failed (worst -77.6 ps); by leaf, 1,421 (worst
-71.4 ps) and the tree stage added 2,634 hold buffers. The flops of the reset
synchronizer are in no chain. Bank chains 0 to 15 run from their own
``scan_in`` pin to the bank and back to their own ``scan_out`` pin.

The clock mux stands at the mouth of the centre channel. An H-tree of
BUFx12f in the middle of the spine drives the eight bank clock pins, and the
tree builder clocks the top's registers below the mux. Four BUFx4 on the bank
side brought the bank pins to 4.8 ps of the registers' mean less the banks'
insertion delay at placement. Six clock gates whose enable missed setup got
two to four delay buffers ahead of their clock pin.

.. list-table:: Clock latency at global route
   :header-rows: 1

   * - corner
     - top registers
     - bank clock pins
     - bank insertion (view)
   * - SS
     - mean 626.3 ps, 540.6 to 712.9 ps
     - 395.1 to 416.5 ps
     - 198.8 ps
   * - FF
     - mean 368.7 ps, 323.7 to 447.7 ps
     - 238.0 to 256.8 ps
     - 116.8 ps

The banks' registers thus sit 11 to 32 ps ahead of the top's mean at SS, and
-5 to +14 ps at FF. The top's own registers spread over 172 ps at SS.

Global route and timing
-----------------------

Global route ended without overflow (wire length 732,700 um, M2 25%, M3 23%,
M4 27%, M7 0.3% used). Read with the functional SDC, one corner a session
(``make timing-grt-top``):

.. list-table::
   :header-rows: 1

   * - corner and period
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - SS, 1219.5 ps
     - -7.3
     - -10.5
     - 2
     - +9.1
   * - SS, 1176.5 ps
     - -42.6
     - -10,866.6
     - 712
     - +9.1
   * - FF, 1219.5 ps
     -
     -
     -
     - +5.8

Both misses at the base period start at ``out_ready``, whose port budget
leaves 55% of the period. At 1176.5 ps the worst path runs from
``u_beat_queue.read_index[0]`` into the lane assembly.

Detailed route
--------------

The first pass took 39 min 14 s and left 27,304 violations, two thirds of
them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    384      0    240      0     57      0     12      0
   EOL                  0      0   1657      0    329      0    179      0     19      0      3      0      2
   Metal Spacing      355      0    738      0   1442      0    756      0    160      0     51      0     13
   Recheck             27      0   3251      0   2015      0    538      0    101      0     44      0      2
   Short                0      1   2919    113    701      8    578     27     60     16    150      5      8
   eolKeepOut           0      0   8136      0   1182      0    908      0     93      0     15      0      9

The spine is about a third full, so the cause is local. The run was stopped
in its second pass with the count unchanged, and the top was routed again
with the router held to its first pass (``DETAILED_ROUTE_END_ITERATION=0``)
to give a database with its violations for the GDS and a sign-off reading.

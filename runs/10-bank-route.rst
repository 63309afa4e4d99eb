Bank clock tree, chains and route, second round
===============================================

Run 09 had about 7,500 hold buffers on the scan links and its cells packed
into the middle of the bank, and its detailed route did not converge. This
round changed the hold margin, the chain order and the SRAM clock branches,
compared placement densities at global route, and took one variant through
detailed routing. Every run used the RTL of 12637f6 and six threads up to
global route, eight for detailed routing.

Hold margin and chain order
---------------------------

The hold margin beyond the SDC's 8 ps of uncertainty went from 16 to 6 ps
(f866bd7). With the chains still stitched by location before the tree, 3,808
of the 6,379 links missed it and took 4,005 buffers. The links crossed from
one leaf buffer to another every few flops, and the skew and derated clock
path between two leaves exceed the few ps of slack that a direct QN to SI
link has.

The chains are now stitched after the tree, a leaf buffer at a time
(1e4f08d). Three orders were compared on the same placement:

.. list-table::
   :header-rows: 1

   * - chain order
     - hold endpoints after the tree
     - hold buffers
     - scan link length (HPWL)
     - global route
   * - by location, before the tree
     - 3,808
     - 4,005
     - 25,502 um
     - converged (density 0.45)
   * - walk down the tree
     - 301
     - 162
     - 87,106 um
     - not converged after 20 min, stopped
   * - leaf by leaf in serpentine strips
     - 607
     - 478
     - 60,775 um
     - overflow 0 after 29 extra iterations

The leaf-by-leaf order was kept.

SRAM clock branch
-----------------

On the first global route of this round, hold into the SRAM write data failed
by 93 ps at the fast corner. The branch that hangs each SRAM's clock pin on
the register tree was one wire of about 100 um, which read 162 ps once
globally routed against a few ps estimated from placement::

   23.5  131.0 ^ u_sram_high_clock_branch_buffer/Y (BUFx12f_ASAP7_75t_L)
  161.9  293.0 ^ u_sram_high_clock_leaf_buffer/Y (BUFx8_ASAP7_75t_L)

The branch is now repeated every 25 um or less. The clock gates' own tree
had clusters up to 168 um across, one of whose leaves drove gates spread
over the bank through 43 ps of wire, and its clusters are now held to 25 um.

Placement density
-----------------

.. list-table::
   :header-rows: 1

   * - density
     - cells
     - global route
     - wire length
     - M2 / M3 use
   * - 0.60 (kept)
     - middle column at 60 to 90% local use, south corners empty
     - overflow 0 after 29 extra iterations, 6 min 29 s
     - 469,737 um
     - 44% / 64%
   * - 0.45
     - spread over the whole core
     - overflow 0 after extra iterations, 15 min 53 s
     - 517,023 um
     - 58% / 75%
   * - 0.60 with one site of padding
     - as at 0.60
     - not converged after 18 extra iterations, stopped
     -
     -

Spreading the cells lengthened the wiring by 10% and loaded M3 further, so
0.60 stayed.

Global route and timing
-----------------------

The kept variant (density 0.60, leaf-by-leaf chains) after the flow's repair
at global route, read with the functional SDC (``make timing-grt-bank``,
slow and fast corners in one session):

.. list-table::
   :header-rows: 1

   * - period
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS at FF
   * - 1219.5 ps
     - -26.9
     - -864.6
     - 97
     - -55.5
   * - 1176.5 ps
     - -69.9
     - -18,872.3
     - 908
     - -55.5

The hold misses are 15 endpoints behind a few clock nets whose global route
reads far more delay than the tree was built for, such as
``clkbuf_4_2_0_u_writeback.g_entry[12].entry_clk`` at 123 ps for 12.8 fF.

Detailed route
--------------

The first pass on eight threads took 38 min 32 s and left 35,163 violations,
again mostly on M2 to M4::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    859      0    817      0     86      0
   EOL                  0   1460      0    794      0    506      0    121      0      7
   Metal Spacing       71    723      0   2631      0   1211      0    636      0     44
   Recheck             17   2052      0   1624      0    893      0    306      0     38
   Short                0   2565    196   2259     60   1313     96    639     19     68
   eolKeepOut           0   7146      0   2363      0   2877      0    642      0     24

The top, at a third of that cell density, shows the same profile (run 11),
so the cause is not the bank's density alone. It has not been found. The
full route was stopped in its second pass, and the bank was routed again with
the router held to its first pass (``DETAILED_ROUTE_END_ITERATION=0``) to give
a database with its violations for the views, the GDS and a sign-off reading.

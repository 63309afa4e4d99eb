Bank route: congestion in the macro column and the estimate's layer RC
======================================================================

In runs 13 and 15 the bank's detailed route started from 20,323 violations,
stalled near 4,200 for two passes and took 3 h 17 min on 14 threads (33.7 h
of processor time, 19.2 GB at peak). Its setup went from +0.3 ps after
global-route repair to -101.5 ps (TNS -33.2 ns, 1,379 endpoints) once routed
and extracted, which the ECO stage then covered with 213 threshold swaps.
This round compared the routed bank of run 15 with its global route, net by
net, found two causes and rebuilt the bank with both fixed. The RTL is that of
12637f6 throughout.

Routed against estimated
------------------------

``make correlation-bank`` reads the routed database with its extracted SPEF
and the global router's guides, picks the 40 worst endpoints, and reports the
same endpoints on the globally routed database with the flow's estimate
(``flow/mf_bank/route_correlation.tcl``). The worst path runs from
``update_slot[4]`` through four placement buffers and three long nets of 83 to
158 um to ``u_writeback.g_entry[25].entry_row[98]``:

.. list-table:: Worst routed path of run 15, stage by stage
   :header-rows: 1

   * - stage
     - load, estimate (fF)
     - load, extracted (fF)
     - wire delay, estimate (ps)
     - wire delay, extracted (ps)
   * - ``place7986`` to ``place7985`` (``net7985``, 83 um)
     - 19.8
     - 23.8
     - 19.1
     - 27.2
   * - ``place7982`` to ``place7980`` (``net7981``, 158 um)
     - 38.5
     - 45.2
     - 29.7
     - 62.0
   * - ``place7368`` to ``_30156_`` (``net7367``, 153 um)
     - 27.7
     - 32.2
     - 45.1
     - 61.0
   * - ``place6178`` to ``_31002_`` (``net6177``, 150 um)
     - 26.8
     - 31.5
     - 38.2
     - 54.5
   * - data path in all
     -
     -
     - 1,112.4
     - 1,235.6

The routed wires are no longer than the guides (83.2 against 92.9 um on
``net7985``, 316 against 375 mm over all signal nets), so the route made no
detours. It did change layers far more often: the routed bank has 416,744
signal vias against 177,612 in the guides (2.3 times), and its nets of 50 um
or more carry 0.88 vias per routed um. Each via adds about 16 ohm, and the
long nets also pick up coupling in the column between the macros.

Layer RC of the estimate
------------------------

A least-squares fit of the extracted R and C of the 7,974 signal nets of 10 um
or more against their guide length on each layer and their guide vias gives:

.. list-table:: Layer RC, platform against the fit to run 15's extraction
   :header-rows: 1

   * - layer
     - R, platform (ohm/um)
     - R, fit (ohm/um)
     - C, platform (fF/um)
     - C, fit (fF/um)
   * - M2
     - 46.2
     - 42.9
     - 0.185
     - 0.111
   * - M3
     - 36.3
     - 35.7
     - 0.154
     - 0.158
   * - M4
     - 20.3
     - 33.0
     - 0.189
     - 0.213
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.191
   * - M6
     - 11.9
     - 12.7
     - 0.176
     - 0.193
   * - via V1 to V4
     - 17.2
     - 15.7
     -
     -

The fit has a median error of 8% per net in both R and C. M4 stands out: the
extraction gives it the resistance of M3, although M4 and M5 have the same
width. The low M2 capacitance reflects how the global router books its short
pin stubs on M2. The placement estimate takes the extracted total over the
routed length of the same nets, 40.6 ohm/um and 0.199 fF/um against the
platform's 32.3 and 0.173. The values are in ``flow/layer_rc.tcl``, which ORFS
reads in place of the platform's (``LAYER_PARASITICS_FILE``) at both levels.

On run 15's globally routed database the fitted estimate reads the worst
path at -34.4 ps (platform values -15.0 ps, extraction -101.5 ps, all with
the functional SDC), so the fit accounts for 19 ps of the 86 ps. The rest
lies in the extra vias and the coupling of the congested column, which a
per-layer figure cannot show.

Placement density
-----------------

The bank's free area, the core less the macros and their halos, is 10,781
um², and its cells fill 43% of it. At a target density of 0.60 the placer
packed them into the 53 um column between the macros' pin edges and left the
south-west and south-east corners empty (picture of run 15). Global routing
used 60% of M3 and 45% of M5 over the whole bank, most of it in that column,
where the congestion map is red from the pins to the north edge, and where
the markers of the first passes lay (run 13). The target is now 0.50, which
spreads the cells over the whole free area.

Rebuild
-------

The bank was built again from synthesis with the fitted layer RC, the
density of 0.50, the repair margins of the specification's section Repair
margins (setup 63 ps from the tree on, slew and load 20% inside their
limits) and an input hold margin of 12 ps in the flow's constraints.
Placement's own setup repair ran without the setup margin: ORFS erases
``SETUP_SLACK_MARGIN`` outside the floorplan, tree and global-route stages.

.. list-table:: Bank before and after, both at commit 12637f6's RTL
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - placement density, design area after placement
     - 0.60, 7,465 um² (53%)
     - 0.50, 7,646 um² (54%)
   * - design area after the tree and its repair
     - 7,750 um²
     - 7,927 um²
   * - setup at SS after the tree's repair (margin)
     - -0.12 ps (0 ps)
     - +46.3 ps (63 ps)
   * - global route: extra iterations, wire length
     - 2, 444,657 um
     - 13, 490,327 um
   * - global route: M2 / M3 / M4 / M5 / M6 use
     - 46% / 60% / 43% / 45% / 18%
     - 57% / 68% / 49% / 46% / 17%
   * - setup at SS after global-route repair, 1219.5 ps
     - +0.3 ps
     - +62.9 ps
   * - setup at SS after global-route repair, 1176.5 ps
     - not reported
     - +19.9 ps
   * - hold at FF after global-route repair
     - +6.0 ps
     - -27.9 ps on scan links into writeback entries
   * - first detailed-route pass
     - 20,323 violations, 27 min on 14 threads, 5.8 h of processor time
     - 23,083 violations, 33 min on 11 threads, 5.6 h of processor time

The lower density spread the cells into the south corners (picture of run
17), but it did not relieve the router. The column between the macros stayed
as full as before, because its cells are the cache and writeback datapath
that the macros' 538 pin edges feed, and spreading the rest lengthened the
wires by 10%. The margin repair added 177 um² of buffers and upsized cells.
Global routing needed 13 extra iterations, and the first detailed-route pass
left 14% more violations, most of them again end-of-line keep-out on M2
beside the cells' pins (5,232) and spacing and shorts on M3 and M4.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23083.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    472      0    843      0     76      0
   EOL                  0    910      0    342      0    308      0    101      0      8
   Metal Spacing       56    415      0   1548      0   1228      0    945      0     69
   Recheck             10   1434      0   1049      0    504      0    173      0      9
   Short                0   1039     80    953     42    936     88    706     11     42
   eolKeepOut           0   5232      0   1125      0   1759      0    537      0     33

The bank's routing demand is therefore set by the column between the macros
and not by the spread of the cells. Two scratch global routes on the tree
database of run 17 gave the router less of M3 to M6 (adjustments of 0.45,
0.4, 0.3 and 0.2, and 0.5 on every layer). Both were still removing overflow
after 25 extra iterations when they were stopped, so the column has no spare
capacity that a more cautious global route could hand to the detailed router.

Hold after global route
-----------------------

The hold repair at global route stopped at -28.7 ps (RSZ-0064) on scan links
between writeback entries. Each entry's 138 registers have a gated clock of
their own, and they lie along the whole height of the bank, bit by bit with
the datapath, so the entry's leaf nets span up to 40 um. With the fitted M4
resistance the estimate puts one entry's leaf 96 ps behind its neighbour's at
FF (``clkbuf_4_2__f_u_writeback.g_entry[1].entry_clk`` drives 26.6 fF with
126 ps of slew at its far register), where the tree stage had balanced them
on the placement estimate. The ECO stage swaps the launching registers of
such links to RVT after routing.

Top at global route, on the views of run 15's bank
--------------------------------------------------

The top's three open classes of run 16 were fixed in its floorplan and
placement, and the top was built in a scratch folder from synthesis to global
route on the views of the routed bank of run 15, so that the fixes could be
judged before the new bank exists (``make BUILD=... grt-top NUM_CORES=4``).

- Port buffers at their pins. After global placement, the buffer between each
  port and the logic goes to the spine row point nearest its pin
  (``flow/charcoal_mf/port_buffers.tcl``, FLW-0945: 715 buffers, 38,240 um in
  all). The out_ready wire is now 13.7 um long, against 182 um in run 16, and
  repair drives the 160 um to the beat queue from inside.
- No M3 in the east strip or in the south centre channel. These have no rows
  for a repeater, so the long port wires run on M5 and M7 there. The
  obstructions stop 1 um short of the spine's rows: the first trial put them
  at the spine's edge and the grid builder could not drop its rail vias
  (PDN-0179). ``scan_in[13]`` now runs 168 um on M5 (155 um on M3 in run 16)
  and ``out_data[0]`` 142 um on M5 and 24 um on M7 (165 um on M3).
- The fitted layer RC, the repair margins and the input hold margin of the
  bank.

.. list-table:: Top at global route
   :header-rows: 1

   * - figure
     - run 16
     - run 17 (scratch)
   * - clock tree: banks against registers after balancing
     - 12.5 ps
     - 5.4 ps
   * - hold buffers, tree and global route
     - 2,732 and 179
     - 2,068 and 46
   * - global route wire length, overflow
     - 713,999 um, 0
     - 722,740 um, 0
   * - setup at SS, 1219.5 ps
     - +0.1 ps
     - +33.1 ps
   * - setup at SS, 1176.5 ps
     - -42.9 ps, 695 endpoints
     - +7.3 ps
   * - hold at FF and at SS
     - +6.0 ps at FF
     - +3.3 ps and +6.1 ps
   * - pins over the slew or load limit at SS, estimated
     - not reported
     - none

Setup repair with the 63 ps margin stopped at +33.1 ps, on the lane
assembly's slot registers, and the hold repair at global route stopped 2.7 ps
short of its 6 ps margin at FF (RSZ-0064).

``make flat-timing-grt``, new in this round, times both levels flat with the
top's estimated global-route wires and the routed bank's extraction. On this
top and run 15's bank, functional mode at SS gave setup -1.0 ps on 40
endpoints, all inside the banks (queue heads into the SRAM's write data,
where run 15's bank has less than a picosecond of margin), and hold +5.7
ps. At FF hold missed by 1.6 ps on 8 endpoints, the scan link of run 15's
bank that its own sign-off lists, once in each bank copy. The paths from the
top's request registers into bank 6, -6.7 ps in run 16, passed. Shift mode
passed at both corners.

A scratch build of the same bank with its M5 straps every 10.8 um instead of
5.4 um, which halves the columns of via stacks that cross M3 and M4, was
taken to global route. The router's resources grew by only 2% on M3, 1% on
M4 and 4% on M5, and it was still removing overflow after 27 extra
iterations when it was stopped, so the strap pitch is not the lever either.

Detailed route of the rebuilt bank
----------------------------------

The route ran on 11 threads beside the top's scratch build and the scratch
global routes above (``make route-bank NUM_CORES=11``), so its wall times are
not comparable with run 15's 14 threads; its processor time is.

.. list-table:: Detailed-route passes
   :header-rows: 1

   * - pass
     - run 15, violations after it
     - run 15, time on 14 threads
     - run 17, violations after it
     - run 17, time on 11 threads
     - run 17, processor time
   * - 0
     - 20,323
     - 27 min
     - 23,083
     - 33 min
     - 5.6 h
   * - 1
     - 4,496
     - 45 min
     - 5,769
     - 64 min
     - 10.6 h
   * - 2
     - 4,154
     - 29 min
     - 4,831
     - 56 min
     - 9.5 h
   * - 3
     - 211
     - 16 min
     - 540
     - 39 min
     - 6.5 h
   * - 4
     - 9
     - 5 min
     - 112
     - 16 min
     - 2.0 h
   * - 5
     - 4
     - 8 min (with 6)
     - 44
     - 12 min
     - 0.6 h
   * - 6
     - 0 (passes 5 and 6 together)
     -
     - 21 at 80% of the pass
     - 23 min when stopped
     -

The route was stopped there, 4 h 13 min after it started, to end the round.
Run 17 therefore has no routed bank: the ECO, the stream, the bank's views,
its sign-off and the routed-against-estimated figure after the fit are not
measured, and the build folder holds the bank up to global route.

Speed-bin ECO, first trial
--------------------------

The speed bin's rounds (``eco/``, with ``eco/eco.mk`` not yet included in
the Makefile) were tried on a copy of run 15's routed bank at 1176.5 ps.
Round 1 swaps threshold flavours only, SLVT allowed, so no cell moves and
every wire stays:

.. code-block:: text

   round 0 func slow: setup WNS -43.0 ps, TNS -27018.5 ps, hold WNS 21.5 ps, TNS 0.0 ps
   round 0 func: period 1176.5 ps, 1442 setup and 1 hold endpoints failing
   round 1 func slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 21.5 ps, TNS 0.0 ps
   round 1 func fast: setup WNS 370.2 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -1.2 ps
   round 1: 0 added, 472 resized, 0 moved, 0 removed, 472 of 27989 instances (1.69%), SLVT 1.68% of standard cells

The remaining hold miss is the base revision's own. Round 2, which sizes and
buffers on routed nets with an incremental route, was still running at the
end of this round, and neither level's ECO revision has been signed off.
``signoff validate`` accepts both revision configurations.

Not done in this round: a routed bank, any sign-off run, the top on the
rebuilt bank's views, and a CI run (the bank's CI checks through global
placement and its early sign-off were run on this round's placement and pass:
utilization 54.3%, ``SIGNOFF PARTIAL``, 5 passed).

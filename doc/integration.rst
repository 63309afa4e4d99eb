=======================
Charcoal-MF Integration
=======================

Charcoal-MF is the eight-bank hash match finder of a data-center LZ
compression engine, built in ASAP7 with OpenROAD-flow-scripts. Each cycle it
accepts a 128-bit beat of 11 bytes and a 16-bit base position on the west
edge, and returns up to four earlier positions for each of the beat's eight
positions in a 560-bit beat on the east edge. The top, ``charcoal_mf``, holds
the lane logic, the replay scheduler and both crossbars in a horizontal spine.
The bank partition, ``mf_bank``, is hardened once and placed eight times as
``u_bank_0`` to ``u_bank_7``, each with two ``fakeram_256x128`` macros. The
function is defined in *Charcoal-MF Interface* and the design and its budgets
in *Charcoal-MF Specification*. Run numbers refer to *Charcoal-MF Run Records*.

Release 1.0 is signed off. In run 27, one ``make signoff`` from a clean
checkout at commit e053aff, the bank and the top gave SIGNOFF PASS in the base
revision at 1219.5 ps and in the speed-bin revision at 1176.5 ps, and every
own check passed. The present design, whose bank has 56 writeback entries
instead of 32, is signed off at both levels in both revisions: in run 35,
one ``make signoff`` from a clean checkout at commit e833d45, the bank and
the top gave SIGNOFF PASS at 1219.5 ps and, after their speed-bin rounds,
at 1176.5 ps, and every own check passed. Section Known misses lists the thin margins and the
weaknesses that stand.

.. table:: Outline and measured behaviour

   ==================================  ==============================  ========
   item                                value                           run
   ==================================  ==============================  ========
   die                                 393.216 by 388.260 um           04 to 17
   bank outline                        87.588 by 163.62 um             15
   latency, key to candidates          11 cycles (limit 12), largest   29
                                       of 16 streams and of seeds 1
                                       to 200
   rate, conflict-free beats           8.000 positions per cycle,      29
                                       lowest of 16 streams and of
                                       seeds 1 to 200
   rate, throughput workload           4.643 positions per cycle       16
   ==================================  ==============================  ========

Bank k is placed in column k/2, counted from the west. Even banks stand
upright north of the spine and odd banks are mirrored about the x axis south of
it, so the pin edge of each bank faces the spine. Channels between the banks
measure 10.476 um and the cell-free strip along the east edge 11.436 um
(run 16).

Ports and timing budgets
========================

The full port list, the beat formats and the handshake are given in
*Charcoal-MF Interface*, sections Top ports and Handshake. Both streams are
valid/ready, and ``in_ready`` and ``out_valid`` come from flops. The budgets
below are the external share of the period. They are counted from the mean
clock arrival at the block's registers and not from the ``clk`` pin. The
clock-tree stage of run 16 put that arrival 582.2 ps after the pin. Minimum
input and output delays are 0 on every port.

.. table:: Top port budgets, functional mode

   =============  =====  =====  =========  =========  ==========================================
   group          edge   share  1219.5 ps  1176.5 ps  ports
   =============  =====  =====  =========  =========  ==========================================
   input stream   west   40%    488 ps     471 ps     ``in_valid``, ``in_data[127:0]`` in,
                                                      ``in_ready`` out
   output stream  east   45%    549 ps     529 ps     ``out_valid``, ``out_data[559:0]``,
                                                      ``out_reply`` out, ``out_ready`` in
   test           south  40%    488 ps     471 ps     ``test_mode``, ``scan_en``, ``scan_in[19:0]``
                                                      in, ``scan_out[19:0]`` out
   reset          south                               ``rst_n``, at most 700 ps to the first
                                                      synchronizer flop, no hold check
   =============  =====  =====  =========  =========  ==========================================

In shift mode every port has 40% of the 10 ns period (4,000 ps) outside.
Sign-off drives ``clk`` and ``scan_clk`` with ``BUFx4_ASAP7_75t_L`` and every
other input with ``BUFx2_ASAP7_75t_L``. It loads ``out_valid``, ``out_data``
and ``out_reply`` with 8 fF and ``in_ready`` and ``scan_out`` with 4 fF. A
chip that drives or loads the ports harder must time them again.

The bank's ports split the period evenly across the boundary, 50% on each side
(610 ps at 1219.5 ps, 588 ps at 1176.5 ps), in both modes. Every bank input is
captured by a flop at the boundary and every output comes from a flop. The bank
ports are listed in *Charcoal-MF Interface*, section Bank partition.

Clocks and resets
=================

.. table:: Clocks

   ============  =========  ===================  =====================================
   clock         mode       setup and hold       period
                            uncertainty
   ============  =========  ===================  =====================================
   ``clk``       ``func``   30 ps, 8 ps          1219.5 ps (0.82 GHz) in the base revision,
                                                 1176.5 ps (0.85 GHz) in the speed bin
   ``scan_clk``  ``shift``  30 ps, 8 ps          10 ns (100 MHz)
   ============  =========  ===================  =====================================

Setup and hold are checked at SS (0.63 V, 100 C) and FF, with derates of 5%
early and late on cells and nets. The SRAM macro has only a typical timing
view, so its delays take 10%, and every figure through it is an estimate.

Both clocks enter the clock mux ``u_clock_mux``, whose output clocks every
register of the top and the ``clk`` pin of every bank. ``scan_clk`` is
asynchronous to ``clk``, and the two must not run together. The mux is not
glitch-free, so ``test_mode`` may change only while both clocks are stopped.
The gated register groups use ``ICG`` cells with ``scan_en`` as test enable.
In the bank, each gate is copied once for every 8 of its registers within
20 um, so the bank holds 1,093 gates, each clocking its registers directly.

.. table:: Clock figures

   ===================================================  =======  ==================  ===
   figure                                               limit    measured            run
   ===================================================  =======  ==================  ===
   clock slew at the top's registers, TT                60 ps    53.1 ps             34
   port skew at the top, SS                             61.0 ps  44.3 ps             34
   banks against the top's registers after balancing             12.5 ps             16
   bank clock latency and skew, SS                               262.7 ps, 62.9 ps   21
   bank insertion in the routed bank's views, SS, FF             256.2 ps, 159.1 ps  21
   ===================================================  =======  ==================  ===

``rst_n`` is asynchronous and active low, and it resets the whole engine. It
must stay low for at least four rising edges of a running ``clk``. Its
assertion and its release both pass through ``u_reset_sync``, four plain flops
on the core clock, which is the design's only clock-domain crossing. The ports
close one cycle before the internal reset is asserted, and ``in_ready`` rises
260 to 300 edges after ``rst_n`` rises, once every bank has cleared its macros.
There is one reset domain, and a bank cannot be reset alone. The edge-by-edge
behaviour is given in *Charcoal-MF Interface*, section Reset. The four-state
simulation of the RTL from power-up passed (run 16).

Scan access
===========

The design is fully scanned with ``SDFH`` flops, which have only an inverted
output, so a chain may deliver its data inverted. The four flops of the reset
synchronizer are not on a chain. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and every scan pin sits on the south edge.

.. table:: Modes

   =========  =============  ===========  ==============================
   mode       ``test_mode``  ``scan_en``  clock
   =========  =============  ===========  ==============================
   ``func``   0              0            ``clk``
   ``shift``  1              1            ``scan_clk``, 100 MHz at most
   =========  =============  ===========  ==============================

.. table:: Scan chains

   ==============  ================  ===  ==============================================
   chains          flops per chain   run  held in
   ==============  ================  ===  ==============================================
   2k and 2k+1     3,189 and 3,190   15   bank k (k = 0 to 7), on its ``scan_in[1:0]``
                                          and ``scan_out[1:0]``
   16 to 19        2,822             16   the top, a quarter of the spine each, west to east
   ==============  ================  ===  ==============================================

A shift simulation through all 20 chains of the final netlists passed with no
mismatch (``make scan-shift-top``, runs 16 and 19), as did the bank's two
chains (``make scan-shift-bank``, runs 15 and 19). Only shift has been simulated. No capture
mode is constrained or signed off, and the repository holds no test patterns.
After shift the engine's state is undefined, and ``rst_n`` must be asserted
before functional operation.

Supply pins and bump plan
=========================

The design has one voltage domain with the nets ``VDD`` and ``VSS``, which
also supply the SRAM macros. A bank has M1 and M2 rails, M5 straps in pairs
every 5.4 um and M6 straps every 4.32 um. The M6 straps are the bank's supply
pins. The top adds M5 and M6 straps every 5.4 um, M7 straps 0.544 um wide, one
in the middle of each 6.144 um band period with the nets alternating, and an M8
and M9 mesh of 1.6 um straps at 24.576 um per net. The top reaches the banks'
M6 pins from its M7 straps. Its own supply pins are the ends of its M9 straps,
1.6 um wide, on the north and south edges (run 13). The M9 straps run north to
south.

The mesh is fed at the chip's bump positions. The bumps of each rail stand on
a square grid of 49.152 um, two mesh periods, with the two rails offset by half
a pitch in both directions. Each bump lands on the nearest M9 strap of its net
and feeds it over a 16 um pad, which sign-off takes as five points 4 um apart.

.. table:: Bump feed points, every 49.152 um in x and y

   =======  ===========  =====================  =====================
   rail     bumps        M9 straps fed, x (um)  bump centres, y (um)
   =======  ===========  =====================  =====================
   ``VDD``  64 (8 by 8)  18.432 to 362.496      34.386 to 378.450
   ``VSS``  56 (8 by 7)  30.720 to 374.784      58.962 to 353.874
   =======  ===========  =====================  =====================

``make bump-sources`` writes these points into the top's sign-off
configuration from the floorplan's M9 straps, and the IR-drop figures below
hold only for them. If the chip's bump map differs, the points must be written
again (the script reads ``BUMP_PITCH`` and ``BUMP_PAD``) and the drop analysed
again. ``make rail-feeds`` found no row rail more than 5.4 um from a supply
via at either level's floorplan (run 16).

IR-drop shares
==============

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add.

.. table:: Static IR drop

   ===============  =======================  =====  ===  ==================================
   level            path                     share  run  measured
   ===============  =======================  =====  ===  ==================================
   ``mf_bank``      M6 supply pins to cells  1.0%   27   0.30%
   ``charcoal_mf``  bumps to the bank pins   2.0%   27   1.36%
   ===============  =======================  =====  ===  ==================================

Both figures are estimates. Each SRAM macro is counted at 3 mW, a figure that
is not taken from a characterized power view, and the standard-cell power comes
from the activity of the workload run. Sign-off gave the bank 13.2 mW on the
workload at TT, 10.7 mW of it in the two macros (run 12, 13.18 mW in runs 13
and 14), the bank rebuilt in run 19 13.3 mW, and the bank of runs 21 to 27, with
its 1,093 clock gates, 15.9 mW (16.3 mW in the speed-bin revision, run 27).

M7 reservation and network-on-chip bands
========================================

Partitions route on M1 to M6 and the top on M1 to M7, where M7 is vertical.
One third of the M7 tracks over the whole outline is kept free for the chip's
network-on-chip links. The top blocks 64 bands over the full die height, each
32 tracks (2.016 um) wide and one every 96 tracks (6.144 um), on the M7 pitch of
0.064 um with the first track at 0.016 um. Band j therefore spans x = 6.144 j to
6.144 j + 2.016 um, over banks and channels alike. The top's M7 straps and
signal wires lie between the bands.

The floorplan check counted 2,048 of the 6,144 M7 tracks in bands and found no
signal wire on M7 inside a band on the routed top (``make floorplan-levels``,
run 16). The chip's links must keep to the band tracks. M8 and M9 carry the
top's supply mesh.

Partition pin orders
====================

Every bank pin sits on the bank's south edge on M5, spread evenly over the M5
tracks that no supply strap blocks, with four empty slots between groups. The
mirror of the southern banks keeps this west-to-east order.

.. table:: ``mf_bank`` pin order, west to east

   ===============  ==================================================================
   group            pins
   ===============  ==================================================================
   scan in          ``scan_en``, ``scan_in[0]``, ``scan_in[1]``
   configuration    ``cfg_cache_enable``, ``cfg_flush``, ``cnt_select[2:0]``,
                    ``cfg_idle``, ``cnt_value[31:0]``
   requests         ``req_valid``, ``req_bucket[8:0]``, ``req_tag[15:0]``,
                    ``req_base[15:0]``, ``req_lanes[7:0]``, ``req_credit``
   clock and reset  ``clk``, ``rst_n``
   responses        ``rsp_valid``, ``rsp_match[3:0]``, ``rsp_position[63:0]``
   scan out         ``scan_out[0]``, ``scan_out[1]``
   ===============  ==================================================================

Buses run from bit 0 upward. The top's pins are 0.024 um wide and 0.084 um
deep, on the 0.048 um track grid.

.. list-table:: ``charcoal_mf`` pin order
   :header-rows: 1

   * - edge
     - layer
     - order
     - span
   * - west
     - M4
     - north to south: ``in_data[0]`` to ``in_data[47]``, ``in_valid``,
       ``in_ready``, ``in_data[48]`` to ``in_data[127]``
     - the spine's height, 1 um inside its edges
   * - east
     - M4
     - north to south: lanes 0 to 3, then ``out_data[544]`` to
       ``out_data[559]``, ``out_valid``, ``out_ready``, ``out_reply``, then
       lanes 4 to 7. Lane l gives candidates 0 to 3 in turn, each as its 16
       bits from ``out_data[64l+16c]`` upward followed by its valid bit
       ``out_data[512+4l+c]``.
     - the whole edge, 2 um from the corners
   * - south
     - M5
     - west to east: the ``scan_in`` and ``scan_out`` pairs of chains 0 to 7,
       16 and 17, then ``rst_n``, ``test_mode``, ``clk``, ``scan_clk``,
       ``scan_en``, then chains 18, 19 and 8 to 15
     - the centre channel of the southern banks, 1 um inside it

Building each revision
======================

Both revisions build from the checkout with the installed tools, with
``FLOW_HOME`` pointing at OpenROAD-flow-scripts. ``NUM_CORES`` sets the
threads. Detailed routing runs to convergence, and a route held to a few passes
by ``DETAILED_ROUTE_END_ITERATION`` is recorded in the route stamps, so it never
stands in for a full one.

The base revision runs at 1219.5 ps (0.82 GHz).

.. table:: Base revision

   ===========================  ===================================================
   target                       result
   ===========================  ===================================================
   ``make final-bank``          the bank from RTL to GDS and final netlist, with its
                                threshold-swap ECO on the routed database
                                (``make eco-bank``)
   ``make bank-views-routed``   the routed bank's abstract and Liberty at slow,
                                typical and fast, for the top
   ``make final-top``           the top to GDS on those views, with its swap ECO
                                (``make eco-top``) and the bank's GDS merged in
   ``make signoff``             the three targets above, the sign-off run of each
                                level and the project's checks, ending with
                                ``N passed, N failed``
   ===========================  ===================================================

The stages can also be built one at a time (``synth-bank``, ``place-bank``,
``cts-bank``, ``grt-bank``, ``route-bank``, and ``synth-top`` to ``route-top``
likewise). ``make signoff NUM_CORES=14`` from a clean checkout and an empty
build folder took 5 h 55 min 47 s in run 35 on the present design: the bank
1 h 56 min to GDS (52 min of clock tree, 31 min of detailed routing), the
top 1 h 55 min from its floorplan to GDS (29 min of clock tree, 54 min of
detailed routing), the speed-bin revision of both levels 43 min for its
rounds and streams, and the sign-off runs, own checks and views the rest.
Release 1.0's run (run 27) took 5 h 0 min 21 s.

The speed-bin revision runs at 1176.5 ps (0.85 GHz). It is a set of ECO
rounds on the frozen routed databases of the base revision, with no change of
logic, outline or pins, and its rounds never write into the base revision's
results. Round 1 swaps threshold flavours only, SLVT
included, and moves no cell. Rounds 2 and 3 size and buffer on the routed nets
and route the changed nets again. The bank goes first, and the top's rounds
read the views of the bank's last round.

.. table:: Speed-bin revision

   ================================  ==============================================
   target                            result
   ================================  ==============================================
   ``make speedbin-bank``            the bank's rounds, up to ``SPEEDBIN_BANK_ROUNDS``
                                     (2 by default, 3 at most)
   ``make speedbin-bank-final``      the last round through the finishing stages
                                     and the stream
   ``make speedbin-bank-views``      the revised bank's Liberty at the ECO period,
                                     with the frozen LEF
   ``make speedbin-top``             the top's rounds on those views, up to
                                     ``SPEEDBIN_TOP_ROUNDS``
   ``make speedbin-top-final``       the top's last round to GDS
   ``make speedbin-vt-share``        the SLVT share of both levels against 32%
   ``make speedbin-flat-timing``     flat timing of both levels at 1176.5 ps
   ``make speedbin-port-skew``       clock arrival on both sides of every bank port
   ================================  ==============================================

Each level of the revision has its own sign-off configuration with the same
limits. It proves the revised database against the base revision's
synthesized netlist, keeps logic, ports, pins, pin order and outline against
the frozen database, and requires a period of 1.1765 ns with fewer than 5% of
the instances touched.

``make views`` writes, per level and revision, GDS, LEF, Liberty at SS, TT and
FF, the final Verilog netlist, SPEF for each corner and the SDC of each mode
into ``build/views/<level>/<revision>/``; in run 27 it wrote all of them for
both levels and both revisions in 9 min 54 s.

Known misses
============

The present design is signed off at both levels in both revisions (run 35).
Its bank, with 56 writeback entries, one drain read, a spill captured ahead
of the head's decision and the hit row read at lookup into a row register,
reads after its ECO setup +6.8 ps at 1219.5 ps, hold +4.2 ps at FF, no pin
over the slew limit, and clock slew 55.9 ps at TT once the ECO has swapped
one writeback clock-gate copy to SLVT (60.3 ps before, so the margin is
thin). At the speed-bin period it reads -36.2 ps over 127 endpoints, and
round 1 meets it with 152 threshold swaps (0.41% of the instances). The
top's tree stage balances the port registers on the placement estimate,
and on the routed top the output data registers are clocked up to 72.3 ps
after the mean at SS before the ECO; the top's ECO ends with swaps of
clock-path cells to SLVT (14 in run 35), after which the top reads port
skew 45.2 ps at SS against 61.0 ps, setup +20.7 ps at SS and hold +4.8 ps
at FF (+8.2 ps before the swaps). At the speed-bin period the top reads -9.9 ps over 4 endpoints, and round 1 meets it with 7 threshold swaps (0.01% of the instances). Its thinnest margins: flat setup at 1176.5 ps +2.7 ps at SS, flat hold +4.1 ps at FF, the top's hold +4.8 ps at FF and the bank's +4.2 ps, the top's setup +5.0 ps at 1176.5 ps after its round 1, and the bank's setup +6.8 ps at 1219.5 ps (run 35).
The bank fills 64.7% of its locked outline once placed (53% in the plan),
and it loses 54.9 ps of setup from its global route to the routed database
before its ECO. The top's hold repair after the tree needs 9,940 buffers
on the bank's views, beyond the resizer's default cap of 20% of the
instances, which stands at 25%. At 56 entries a held cycle stays possible:
the bank cycle model holds in 3 of 100,000 runs, about one peak stream in
4,000, and the 12-cycle limit leaves room for one held cycle per bank.

Release 1.0 has no open sign-off item: run 27 gave SIGNOFF PASS for both
levels in both revisions, and every own check passed. The items that earlier
runs left open are closed there: the top's clock slew at TT (133.3 ps in run
23, 39.0 ps in run 27), the top's port skew at SS (71.0 ps in run 26, 55.9 ps
against 61.0 ps in run 27, under the revision's 58.8 ps as well) and flat
hold at FF (-0.1 ps in run 23, +5.9 ps in run 27).

Margins that stand thin in the release, from run 27:

.. table:: Thinnest margins of release 1.0

   ===============  ==============================  ==================================
   level            item                            figure
   ===============  ==============================  ==================================
   ``charcoal_mf``  hold at SS, sign-off            +3.0 ps
   both             flat hold at SS, functional     +3.4 ps
   ``charcoal_mf``  port skew at SS                 55.9 ps against 61.0 ps (58.8 ps
                                                    in the speed-bin revision)
   ``charcoal_mf``  setup at 1176.5 ps after ECO    +6.5 ps on input paths of
                                                    ``u_input_stage``
   ``mf_bank``      setup at 1176.5 ps after ECO    +6.9 ps into the low SRAM macro
   ===============  ==============================  ==================================

The bank's routed setup is 46.5 ps below its global-route estimate, against
a target of about 20 ps. Run 28 traced the difference to the estimate's layer
capacitance: over every signal net of 10 um or more the extracted wire
capacitance is 10.7% above the estimate, M2 most of all (0.211 fF/um fitted
against 0.111 used), and vias carry none once length is fitted. Timed with the
fitted values, the bank's global routes read +1.5 ps against +17.6 ps routed.
The fit is not applied in release 1.0, since it changes the placement inputs
of both levels after the netlist freeze. The base revision carries 63 ps of
repair margin, so the speed-bin rounds needed 3 threshold swaps at each level.

Other weaknesses stand in the repository.

* The hash takes a key's bank bits almost only from its three low bytes (the
  fourth byte enters them through a carry alone), so the fourth byte moves a
  key among one or two banks at most. The rates are met, but keys that differ
  only there crowd into one bank. ``model/bank_spread.py`` measures the spread
  on the reference model at seed 0: uniform keys fill the eight banks within
  1% of the mean; of 2,000 drawn keys, 1,495 stay in one bank and 505 reach
  two when only the fourth byte changes, while the third byte alone reaches
  all eight. The workload's 1,702 distinct keys lie between 0.893 and 1.147
  times the mean per bank; its 8,000 accesses lie between 0.658 and 1.438
  times, the difference coming from keys that the workload repeats.
* The kit's ``fakeram_256x128`` has no layout. The GDS of both levels holds it
  as an empty cell, and sign-off treats it as a black box, so the layout
  checks of runs 15 and 16 do not include the macros.
* The sign-off configuration plans 34,000 cells for the top, below its 40,870
  at synthesis (run 16).
* The specification gives no limit on the skew between the levels. At SS the
  banks' port registers are clocked 14.6 to 27.0 ps before the mean of the
  top's port registers (run 16).
* The bench catches 29 of 30 mutants and 18 of 20 in control logic at the
  top, and 30 of 30 and 18 of 20 at the bank (runs 23 and 27). No survivor
  changes an output port in a run that the bench can reach, and
  *Charcoal-MF Specification*, section Verification, gives the reasons.

*Charcoal-MF Design Review* lists its findings, R1 to R13 and S1 to S4, with
the answer that the specification or the interface gives to each and the bench
test, model run or flow run that goes with it.

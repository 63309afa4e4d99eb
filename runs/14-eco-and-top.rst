Swap ECO for hold and slew, and the top on the routed bank
==========================================================

Run 13 left the bank open on hold (-7.5 ps at FF on 5 endpoints) and slew
(29 pins at SS), and the top without a converged route. This round widened
the bank's ECO stage to hold and slew, still by threshold-voltage swaps that
move no cell, gave the top the same ECO stage, and rebuilt the top from
synthesis on views of the routed bank. The RTL is that of 12637f6 throughout.
The bank ran on eight threads, the top on eleven.

Bank ECO: hold and slew by swaps
--------------------------------

The 5 hold misses were scan and data links into ``u_cache`` entry rows,
whose gated clock arrives about 48 ps after the launching register's. Each
path already ran through two RVT hold buffers from the tree stage, and the
launching registers were LVT scan cells. In a scratch session on the routed
bank, swapping ``update_tag[9]`` to its RVT twin took its path from -7.5 ps
to +0.6 ps at FF; the slow-corner setup slack through the register stayed at
581 ps.

The ECO session (``flow/mf_bank/eco.tcl``) now runs three passes:

1. setup, ``repair_timing -sequence vt_swap`` as before: RVT cells to their
   LVT twins;
2. hold: for each path under the flow's 6 ps margin at FF, the LVT cells of
   its data path to their RVT twins, the launching register first. A swap
   stays only where the endpoint gains, the slow-corner setup slack through
   the cell stays at 20 ps or more, and the block's worst setup slack stays
   at or above zero. Paths from an input port and cells with a path to an
   output port are left alone;
3. slew: the driver of each net over the Liberty limit at SS to its LVT
   twin, kept where the count of pins over the limit drops and neither hold
   through the driver nor the worst setup slack gets worse than the margin.

Two faults met on the way are handled in the script: path objects from
``find_timing_paths`` crash the timer (signal 11 in ``PathExpanded::expand``)
once a cell on them is swapped, so only names are kept between swaps; and a
swapped register's clock pin loads its leaf of the tree, which moved another
path's setup slack to -0.6 ps in the first trial, hence the check of the
block's worst setup slack after each swap.

.. code-block:: text

   [INFO FLW-0920] ECO before: setup WNS -101.5 ps, TNS -33220.3 ps at slow, hold WNS -7.5 ps, TNS -15.2 ps at fast
   [INFO FLW-0920] ECO swapped: setup WNS 0.0 ps, TNS 0.0 ps at slow, hold WNS -7.5 ps, TNS -15.2 ps at fast
   [INFO FLW-0929] ECO hold: 32 swaps kept.
   [INFO FLW-0920] ECO hold swapped: setup WNS 0.0 ps, TNS 0.0 ps at slow, hold WNS -1.2 ps, TNS -2.3 ps at fast
   [INFO FLW-0932] ECO slew: 7 swaps kept, 29 pins over the slew limit at slow before, 14 after.
   [INFO FLW-0921] ECO: 252 swaps made, no cell moved, 27798 nets keep their wires.

Of the 252 swaps, 213 are the setup swaps of run 13 (179 of them buffers),
32 are scan registers from LVT to RVT, and 7 are drivers from RVT to LVT.
The three sessions and the stream took 8 minutes.

The remaining hold miss is the scan link from ``u_insert.rsp_position_q[33]``
into ``u_cache.g_entry[3].entry_row[9]``: its launching register also drives
the output ``rsp_position[33]``, and the two hold buffers on the link are RVT
already. The remaining slew misses are mostly on ``net8046``, a BUFx6f
placement buffer with 28 loads spread over about 100 um of the bank's
height; an LVT driver took its worst pin from 416 to 394 ps.

The bank's views changed with the ECO, although no port path was touched:
a swapped register that also captures from an input port has new setup and
hold times there (one arc moved from -106.1 to -97.2 ps at SS), and clock
arrivals moved by up to 0.1 ps. The top was therefore rebuilt on the new
views from synthesis, which the views' hash in the top's synthesis stamp
does by itself.

Bank sign-off
~~~~~~~~~~~~~

``signoff run signoff/mf_bank.toml -j 4 --record --out build/signoff/mf_bank``
on the bank after the ECO:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 504 s
           fail slew/func/SS: 14 pins over; worst _29888_/A1 0.3937 ns (at most 0.32), place8045/A 0.3922 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 504 s
           fail hold/func/FF: -0.001196 ns (at least 0), u_insert.rsp_position_q[33]$_DFF_P_/QN to u_cache.g_entry[3].entry_row[9]$_DFF_P_/SI; 1 of 13080 endpoints miss, by 0.001196 ns in all
   SIGNOFF OPEN mf_bank (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup at SS is +0.03 ps, power 13.18 mW. Scan shift through both chains of
the final netlist passes, and the SLVT share is 0% (RVT 61.7%).

Top rebuild
-----------

A first rebuild of the top on the views of the bank before its ECO was
stopped at the start of detailed routing, once the ECO had changed the views.
Its global route had no overflow; setup after repair was +1.97 ps at SS and
hold +6.0 ps at FF, with 3,110 hold buffers from the tree stage and 1,538 more
from the repair at global route.

The second rebuild, on the views of the bank after its ECO
(``make bank-views-routed``, then ``make final-top NUM_CORES=11``), reached
detailed routing in 28 minutes. The router left 22,433 violations after its
first pass and 4,408 after its second, against 24,054 and 5,021 in run 13.
The machine was then restarted during the third pass, which ended every run
and emptied the build folder, so this round has no routed top, no top ECO
and no top sign-off. Run 15 rebuilt both levels from an empty build folder.

Routed ECO with new cells (scratch, not in the flow)
----------------------------------------------------

The remaining slew misses need a stronger or a second driver, which a swap
cannot give. Upsizing the BUFx6f on ``net8046`` to BUFx10 took its worst pin
only from 394 to 363 ps in a scratch session, since the net's delay is mostly
wire. A scratch ECO on a copy of the routed bank therefore split the net with
a second buffer near its far loads, upsized two drivers (AND4x1 and AO21x1 to
x2), legalised, destroyed the wires of the 14 changed nets and routed again
incrementally (``global_route -start_incremental`` and ``-end_incremental``,
then ``detailed_route`` on four threads). Unlike the hold-buffer trial of run
13, which blew up to 1.7 million markers, its first pass ended with 444
violations, after about 50 minutes and at 13 GB. It was cut off by the same
restart in its second pass. A pass of the router over the whole bank costs
that much whatever the size of the change, so this ECO is not yet in the flow,
and the bank's hold and slew misses stay open.

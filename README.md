# Charcoal-MF

Charcoal-MF is the eight-bank hash match finder of a data-center LZ compression
engine. Every cycle it accepts 11 bytes with a 16-bit base position, hashes the
eight 4-byte keys at eight consecutive positions, and returns for each position
up to four earlier positions whose key fell into the same bucket with the same
16-bit tag. Each bank keeps 512 buckets of four ways in two `fakeram_256x128`
macros, with a hot-bucket cache and a writeback queue in flops. The design is
built in ASAP7 with OpenROAD-flow-scripts in two levels: the top `charcoal_mf`
and the bank partition `mf_bank`, hardened once and placed eight times.

![The routed top: eight banks in two rows around the spine, with the outputs in the east strip](doc/images/charcoal_mf_routed.png)

The design is not signed off. The bank is routed to convergence and rebuilds
from an empty build folder to the same layout: its whole sign-off run passes
routing, the layout deck, LVS, setup and IR drop, and stays open on hold
(-1.2 ps at FF on 1 endpoint) and slew (14 pins), in runs 14 and 15. The top
shown here is still the layout of run 11, held to the router's first pass; it
has not been routed on the converged bank, and its rebuild from synthesis on
the routed bank's views had not reached detailed routing when this was
written (see Status and `signoff/pending`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| peak rate, conflict-free beats | at least 8.0 positions per cycle | 8.000 | bench `test=peak`, commit 12637f6 |
| workload rate | at least 4.0 positions per cycle | 4.643 | bench `test=workload`, commit 12637f6 |
| latency, key to candidates | at most 12 cycles | 11 | bench `test=peak`, commit 12637f6 |
| line and branch coverage | at least 90% | 100% and 100% at both levels | run 12 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 | run 05 |
| bank setup at SS, 1219.5 ps | WNS at least 0 | +0.03 ps at sign-off, after the ECO's 252 swaps; -101.5 ps on the converged route before them | runs 14 and 15 |
| bank hold at FF | no violation | -1.2 ps, 1 endpoint (-7.5 ps on 5 before the ECO's hold swaps) | runs 14 and 15 |
| top setup at SS, 1219.5 ps | WNS at least 0 | -7.3 ps at global route; -13.3 ps (4 endpoints) on the first-pass route | run 11 |
| top setup at SS, 1176.5 ps (ECO period) | WNS at least 0 after the ECO | -56.3 ps, 359 endpoints, first-pass route | run 11 |
| top hold at FF | no violation | -4.7 ps, 7 endpoints | run 11 |
| flat timing, both levels | no violation | setup -120.7 ps (SS), hold -55.2 ps (FF), func mode | run 12 |
| bank partition utilization | 53% | 53.1% placed with scan | run 10 |
| plain top channels | at most 12 um | 10.5 um (11.4 um east strip) | run 11, top floorplan check |
| M7 kept for the network-on-chip | one third of the tracks, no signal in a band | 2,048 of 6,144 tracks; no signal wire on M7 in a band | run 12 |
| SLVT share of cells | at most 20% in the base revision, 32% after the ECO | 0% at both levels | run 12 |
| bank cells | about 24,000 | 25,073 at synthesis | run 10 |
| top cells of its own | about 17,000 | 40,878 at synthesis | run 11 |
| static IR drop in a bank | at most 1.0% | 0.29% | run 13 |
| bank power, workload at TT | | 13.2 mW (10.7 mW in the two SRAMs) | run 13 |
| routing and layout decks | no violation | bank: none (router, deck and LVS pass); top: 19,983 router and 4,173 deck markers on its first-pass route | runs 12 and 13 |
| static IR drop at the top | at most 2.0% | 1.13% on VDD, 3.25% on VSS fed at the bump positions, on the layout of run 11 | run 13 |
| scan shift through every chain | every bit through | 2 bank chains and 20 top chains, no mismatch | run 12 |
| sign-off | SIGNOFF PASS at both levels | bank SIGNOFF OPEN (25 checks pass; hold and slew pending); top SIGNOFF FAIL on the layout of run 11 | runs 12 and 15 |

The bench figures come from `signoff run signoff/charcoal_mf.toml --only bench`.
Each run is listed in `runs/runs.rst` with its record. The placed pictures of
both levels and the routed bank are in `doc/images`.

## RTL freeze

The RTL is frozen at commit 12637f6. From there on an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage check with
the bench and the mutants.

## Tools

The project needs these tools on PATH, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`:

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts, OpenROAD (with `sta`) and Yosys (with `read_slang`)
- Verilator 5 and Icarus Verilog
- rumur, for the protocol models (`apt-get install rumur`)
- Python 3

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the bank through global placement with its checks, the bank views, and the early sign-off runs of both levels |
| `make signoff` | both levels from the RTL to GDS, the routed bank views, the whole sign-off run of each level and the own checks below; it prints `N passed, N failed` |
| `make model` | the two Murphi protocol models, outside CI |
| `make final-bank`, `make final-top` | one level to its GDS and final netlist; the top reads the bank views in `build/charcoal_mf/bank_views` (`make bank-views-routed`) |
| `make four-state` | the four-state Icarus simulation from power-up, in which no control output may be unknown after reset |
| `make vt-share VT_ODB=...` | the share of cells by threshold flavour, failing above the SLVT bound |
| `make scan-shift-bank`, `make scan-shift-top` | a shift simulation through every scan chain of the final netlists |
| `make flat-timing`, `make port-skew` | both levels flat in `sta` with each bank copy on its own parasitics, both modes, SS and FF; the clock arrival at the registers on both sides of every bank port |
| `make floorplan-levels` | the bank's utilization, the top's channels and M7 bands, and no signal wire on M7 inside a band |
| `make rail-feeds` | every row's rails meet the supply straps at least every 10.8 um, at both levels' floorplans |
| `make bump-sources` | writes the bump feed points of the top's IR-drop analysis into `signoff/charcoal_mf.toml` from the floorplan's M9 straps |

Detailed routing runs to convergence. `DETAILED_ROUTE_END_ITERATION=N` on the
command line holds it to N passes for a quick look, and the route stamps record
it, so that such a route never stands in for a full one. The timing ECO of
each level (`make eco-bank`, part of `make final-bank`, and `make eco-top`)
swaps cells for their twins of another threshold voltage on the routed
database, which moves no cell and keeps every wire: RVT to LVT for setup and
for slew, LVT to RVT on short paths for hold.

`build/` holds every result. It may be a link to a cache folder, and a stage is
redone when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macro and of the kit cells that the wrappers instantiate |
| `tb/`, `tests/` | the self-checking testbench, its vectors and the four-state simulation |
| `model/` | Python reference model, cycle models and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

Closed: specification, interface and design review, the two protocol models,
the reference model, the RTL of both levels (frozen), the testbench with eleven
runs, coverage and the mutant check, constraints of both levels and both modes,
scan chains of both levels stitched a clock leaf at a time, clock trees of both
levels, the bank routed to convergence with its ECO and GDS, rebuilt from an
empty build folder to the same layout, the routed bank views, and the own checks (four-state simulation, SLVT share, scan shift
of all chains, flat timing, port skew, floorplans and the M7 bands, rail feeds).

Open:

- Bank (runs 14 and 15): hold misses by 1.2 ps at FF on 1 endpoint, a scan
  link whose launching register also drives an output, and 14 pins exceed the
  320 ps slew limit at SS (worst 394 ps), most of them on one placement
  buffer's net. The ECO makes threshold-voltage swaps only; the rest needs a
  stronger or a second driver and an incremental route (a scratch trial is in
  run 14). Setup passes by 0.03 ps.
- Top: the layout in the picture above and the top's rows in
  `signoff/pending` are still those of run 11, on the views of the bank after
  its clock tree and held to the router's first pass. The top has no GDS,
  sign-off run or own checks on the converged bank. Its rebuild of run 14 was
  cut off in the router's third pass by a machine restart. On the current
  machine the bank alone took 4 h 41 min from an empty folder to GDS (run 15),
  and a rebuild of the top on views of the globally routed bank was withdrawn,
  since their output arcs differ by up to 34 ps at FF from the routed bank's.
  The top's rebuild from synthesis on the routed bank's views was started
  at the end of run 15 and had not reached detailed routing when this was
  written.
- Top IR drop fed at the bump positions: 1.13% on VDD and 3.25% on VSS on the
  layout of run 11, against 2%. The worst points sat on two unfed rails that the
  new floorplan feeds (`make rail-feeds`); the drop on the new floorplan is not
  measured yet.
- `make signoff` has not been run end to end, and its wall time is not known.
  On the current machine the bank took 4 h 41 min from an empty build folder
  to GDS on 14 threads, 3 h 18 min of it in detailed routing, with other runs
  on up to six more threads beside it for part of the time (run 15); in run
  13, on the earlier machine, it took 2 h 45 min from floorplan to GDS on 8.
- The hash takes a key's bank bits almost only from its three low bytes, so the
  fourth byte moves a key among one or two banks at most. The rates are met, but
  the banks spread less evenly than a stronger mix would give.
- The sign-off tool's planned cell counts (48,000 for the bank and 34,000 for
  the top) are twice the specification's estimates of 24,000 and 17,000.

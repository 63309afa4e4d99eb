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

The design is not signed off. Run 19 rebuilt the bank from an empty build
folder with a layer RC fitted to its extraction and with repair margins for
the speed bin: its setup, hold and slew now pass at sign-off, and it stays
open on the clock slew at the writeback entries' leaves. The top was rebuilt
on that bank's views in the same `make signoff` run. Each miss is listed in
`signoff/pending`, and the Status section below says what is closed and what
is open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| peak rate, conflict-free beats | at least 8.0 positions per cycle | 8.000 | bench `test=peak`, commit 12637f6 |
| workload rate | at least 4.0 positions per cycle | 4.643 | bench `test=workload`, commit 12637f6 |
| latency, key to candidates | at most 12 cycles | 11 | bench `test=peak`, commit 12637f6 |
| line and branch coverage | at least 90% | 100% and 100% at both levels | run 12 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 | run 05 |
| bank setup at SS, 1219.5 ps | WNS at least 0 | +28.1 ps at sign-off; +27.9 ps routed before the ECO, +62.9 ps at global route | run 19, commit af97c66 |
| bank setup at SS, 1176.5 ps (ECO period) | WNS at least 0 after the ECO | -15.1 ps, 35 endpoints, routed base revision before any speed-bin round | run 19 |
| bank hold | no violation | +1.3 ps at sign-off, after 11 hold swaps | run 19 |
| bank clock slew at TT | at most 60 ps | 107.0 ps on 9 of 6,379 clock pins (writeback entries' leaves) | run 19 |
| bank detailed route | at most 1 h on 14 threads | 2 h 4 min on 14 threads, 8 passes | run 19 |
| top setup at SS, 1219.5 ps | WNS at least 0 | -10.8 ps at sign-off, 13 endpoints from out_ready; +0.1 ps at global route | run 16 |
| top setup at SS, 1176.5 ps (ECO period) | WNS at least 0 after the ECO | -42.9 ps, 695 endpoints, at global route (run 16); +7.3 ps at global route with the repair margins, on run 15's bank views (run 17, scratch) | runs 16 and 17 |
| top hold | no violation | -7.3 ps at SS on 1 port path; none at FF | run 16 |
| flat timing, both levels | no violation | setup -0.6 ps (SS, inside the banks), hold -6.7 ps (FF, 79 endpoints into bank 6), func mode | run 16 |
| bank partition utilization | 53% | 53.1% placed with scan | run 10 |
| plain top channels | at most 12 um | 10.5 um (11.4 um east strip) | run 16, top floorplan check |
| M7 kept for the network-on-chip | one third of the tracks, no signal in a band | 2,048 of 6,144 tracks; no signal wire on M7 in a band | run 16 |
| SLVT share of cells | at most 20% in the base revision, 32% after the ECO | bank 0% (run 19); top 0% (run 16) | runs 16 and 19 |
| bank cells | about 24,000 | 25,073 at synthesis | run 10 |
| top cells of its own | about 17,000 (corrected to about 41,000 by unit in the specification) | 40,870 at synthesis | runs 16 and 17 |
| static IR drop in a bank | at most 1.0% | 0.30% | run 19 |
| bank power, workload at TT | | 13.3 mW | run 19 |
| routing and layout decks | no violation | none at either level (router, deck and LVS pass) | runs 15 and 16 |
| static IR drop at the top | at most 2.0% | 1.13% on VDD, 0.97% on VSS, fed at the bump positions | run 16 |
| clock slew and port skew at the top | at most 60 ps at TT, 5% of the period | 55.9 ps; 48.9 ps at SS | run 16 |
| scan shift through every chain | every bit through | 2 bank chains and 20 top chains, no mismatch | runs 15 and 16 |
| sign-off | SIGNOFF PASS at both levels | bank SIGNOFF OPEN (25 checks pass; hold and slew pending); top SIGNOFF OPEN (slack, slew and the bank's verdict pending) | runs 15 and 16 |

The bench figures come from `signoff run signoff/charcoal_mf.toml --only bench`.
Each run is listed in `runs/runs.rst` with its record. The placed and routed
pictures of both levels are in `doc/images`.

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
| `make signoff` | both levels from the RTL to GDS, the routed bank views, the whole sign-off run of each level and the own checks below, side by side where their inputs allow; it prints a line per step with its wall time, writes `build/signoff-logs/steps.tsv` and ends with `N passed, N failed` |
| `make model` | the two Murphi protocol models, outside CI |
| `make final-bank`, `make final-top` | one level to its GDS and final netlist; the top reads the bank views in `build/charcoal_mf/bank_views` (`make bank-views-routed`) |
| `make four-state` | the four-state Icarus simulation from power-up, in which no control output may be unknown after reset |
| `make vt-share VT_ODB=...` | the share of cells by threshold flavour, failing above the SLVT bound |
| `make scan-shift-bank`, `make scan-shift-top` | a shift simulation through every scan chain of the final netlists |
| `make flat-timing`, `make port-skew` | both levels flat in `sta` with each bank copy on its own parasitics, both modes, SS and FF; the clock arrival at the registers on both sides of every bank port |
| `make flat-timing-grt` | the same flat timing with the top's estimated global-route wires, before its detailed route |
| `make correlation-bank` | the routed bank's worst paths against its global route, net by net |
| `make route-markers-bank MARKER_PASS=N` | the bank router's markers after pass N by rule, layer and region, and as a map |
| `make speedbin-bank-final`, `make speedbin-top-final` | the speed-bin ECO revision at 1176.5 ps: its rounds in `eco/` on the routed databases, each proved equivalent, and its GDS, in folders of its own |
| `make views` | the hand-off views of both levels and both revisions in `build/views/LEVEL/base` and `build/views/LEVEL/eco`: GDS, LEF, final netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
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

CI (`.ci/run`, which calls `make ci`) took 29 min 9 s on two threads at
commit af97c66 with an empty home folder.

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
| `doc/` | specification, interface, design review and the integration notes for a chip integrator |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

Closed: specification, interface and design review, the two protocol models,
the reference model, the RTL of both levels (frozen), the testbench with eleven
runs, coverage and the mutant check, constraints of both levels and both modes,
scan chains of both levels stitched a clock leaf at a time, clock trees of both
levels, both levels routed to convergence with their ECO and GDS (runs 15 and
16), the routed bank views, a whole sign-off run of each level, and the own
checks (four-state simulation, SLVT share, scan shift of all chains, flat
timing, port skew, floorplans and the M7 bands, rail feeds) on both final
layouts of runs 15 and 16.

Run 17 (in progress):

- The bank's routed setup lost 101.5 ps against its global-route estimate in
  run 15. A fit of its extraction showed the platform's layer RC low for M4
  (33 against 20.3 ohm/um) and the route's vias at 2.3 times the global
  router's. The fitted layer RC is now the estimate of both levels, and both
  are repaired with 63 ps of setup margin for the speed bin and with slew and
  load 20% inside their limits (specification, section Repair margins).
- The bank was rebuilt with these and a placement density of 0.50. At global
  route it reads +62.9 ps at 1219.5 ps and +19.9 ps at 1176.5 ps, but hold
  -27.9 ps at FF on scan links between writeback entries, whose gated clock
  leaves span up to 40 um. Its detailed route was not faster: 23,083
  violations after the first pass against 20,323, at the same processor
  time per pass, and it was stopped in its sixth pass. The bank's wiring is set by the column between its macros;
  a lower density, a more cautious global route and a wider M5 strap pitch
  were each tried and none relieves it (run 17). The target of a one-hour
  bank route is not met.
- The top's port wires were fixed in its floorplan: port buffers sit at their
  pins, and the east strip and the south centre channel have no M3, so the
  long port wires run on M5 and M7. Built to global route on run 15's bank
  views, the top reads setup +33.1 ps at 1219.5 ps, +7.3 ps at 1176.5 ps, hold
  +3.3 ps at FF and no slew or load violation at SS on its estimated wires.
  It has not been routed or signed off on the new bank.
- `make flat-timing-grt` times both levels flat before the top's detailed
  route. On the scratch top and run 15's bank it found only the bank's own
  misses; the top-to-bank hold paths of run 16 pass.

Open:

- Both levels: the sign-off figures in `signoff/pending` are those of runs 15
  and 16. The rebuilt bank and the top on its views have not been signed off.
- Bank route time: the route of run 17 was stopped in its sixth pass with 21
  violations left, after 4 h 13 min on 11 threads (3 h 17 min on 14 in run
  15), against the target of 1 h. Run 17 has no routed bank. `make signoff` therefore cannot finish
  in 6 hours: its steps now run side by side where their inputs allow, and a
  stubbed run of that schedule takes about 6 h 20 min with a one-hour bank
  route and about 8 h 40 min with the route as it is.
- The speed-bin ECO has not been run on frozen databases, since there is no
  netlist freeze yet.
- The hash takes a key's bank bits almost only from its three low bytes, so the
  fourth byte moves a key among one or two banks at most. The rates are met, but
  the banks spread less evenly than a stronger mix would give.
- The sign-off configuration plans 34,000 cells for the top, below its 40,870
  (specification, section Sizes).

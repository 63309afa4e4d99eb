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

Release `v1.0` (commit e053aff) is signed off at both levels in both
revisions: run 27, one `make signoff` from a clean checkout, gave SIGNOFF PASS
for the bank `mf_bank` and the top `charcoal_mf` at 0.82 GHz (1219.5 ps) and,
after two ECO rounds on the frozen routed databases, for their speed-bin
revisions `mf_bank_eco` and `charcoal_mf_eco` at 0.85 GHz (1176.5 ps).

The present main is signed off at both levels in both revisions. Its
bank's writeback queue has 56 entries (32 in release 1.0), so that a bank
offered one operation per cycle keeps the peak rate and the latency on
random streams. Run 35, one `make signoff` from a clean checkout at commit
e833d45, gave SIGNOFF PASS for `mf_bank` and `charcoal_mf` at 1219.5 ps and,
after the speed-bin rounds on their routed databases, for `mf_bank_eco` and
`charcoal_mf_eco` at 1176.5 ps, and every own check passed. The run took
5 h 55 min 47 s on 14 threads, within the 6 h target by 4 min. Figures below
that name run 27 are those of release 1.0. Known misses and weaknesses are in
the Status section below and in *Charcoal-MF Integration*, section Known
misses.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| peak rate, conflict-free beats | at least 8.0 positions per cycle in every stream | 8.000, the lowest of the peak run's 16 streams; no stream below 8.0 in the 3,200 streams of seeds 1 to 200 | bench `test=peak` and `scripts/peak_sweep.sh`, run 30, commit 7e2ac0d |
| workload rate | at least 4.0 positions per cycle | 4.643 | bench `test=workload`, commit 12637f6 |
| latency, key to candidates | at most 12 cycles in every stream | 11, the largest of the peak run's 16 streams and of seeds 1 to 200 | bench `test=peak` and `scripts/peak_sweep.sh`, run 30, commit 7e2ac0d |
| line and branch coverage | at least 90% | 100% and 100% at both levels | run 12 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 of 30, 18 of 20 in control logic; bank 30 of 30, 18 of 20 | runs 23 and 27 |
| bank setup at SS, 1219.5 ps | WNS at least 0 | release 1.0: +17.6 ps at sign-off and on the routed database, +64.1 ps at global route (run 27, commit e053aff); present main: +6.8 ps at sign-off and routed after the ECO; +18.4 ps at global route in run 32, whose global route run 35 repeats | run 35, commit e833d45 |
| bank setup at SS, 1176.5 ps (ECO period) | WNS at least 0 after the ECO | release 1.0: -25.4 ps, TNS -387.2 ps, 24 endpoints on the frozen database; +6.9 ps after 3 threshold swaps in round 1 (0.01% of 30,038 instances) (run 27, commit e053aff); present main: -36.2 ps, TNS -1,460.9 ps, 127 endpoints on the routed bank; +5.4 ps after 152 threshold swaps in round 1 (0.41% of 36,767 instances) | run 35, commit e833d45 |
| bank hold | no violation | release 1.0: +6.0 ps at sign-off, after 14 hold swaps (run 27); present main: +4.2 ps at FF at sign-off, after 13 hold swaps | run 35 |
| bank clock slew at TT | at most 60 ps | release 1.0: 43.8 ps (107.0 ps in run 19) (run 27); present main: 55.9 ps at sign-off after one clock gate's SLVT swap in the ECO (60.3 ps before it) | run 35 |
| bank slew at SS | at most 320 ps | no pin over in the present main (run 35, worst 272.7 ps) and in release 1.0 (run 27) | runs 27 and 35 |
| bank detailed route | at most 1 h on 14 threads | 30 min 57 s on 14 threads (run 35); 18 min 58 s in release 1.0 (run 27); 2 h 4 min in run 19 | run 35 |
| top setup at SS, 1219.5 ps | WNS at least 0 | release 1.0: +20.9 ps at sign-off, +19.8 ps on the routed database (run 27, commit e053aff); present main: +20.7 ps at sign-off and on the routed database after the ECO | run 35, commit e833d45 |
| top setup at SS, 1176.5 ps (ECO period) | WNS at least 0 after the ECO | release 1.0: -4.9 ps, TNS -7.7 ps, 2 endpoints on the frozen database; +6.5 ps after 3 threshold swaps in round 1 (0.01% of 58,766 instances) (run 27, commit e053aff); present main: -9.9 ps, TNS -29.6 ps, 4 endpoints on the routed top; +5.0 ps after 7 threshold swaps in round 1 (0.01% of 59,010 instances) | run 35, commit e833d45 |
| top hold | no violation | release 1.0: +3.0 ps at SS and +8.2 ps at FF at sign-off (run 27); present main: +22.3 ps at SS and +4.8 ps at FF at sign-off | run 35 |
| top slew at SS | at most 320 ps | no pin over in release 1.0 (run 27) and in the present main (run 35, worst 252.8 ps); 19 pins, 454.5 ps in run 19 | runs 27 and 35 |
| flat timing, both levels | no violation | release 1.0: func: setup +19.0 ps and hold +3.4 ps at SS, hold +5.9 ps at FF; shift: hold +31.9 ps at SS, +9.0 ps at FF; at 1176.5 ps setup +7.5 ps, hold +3.4 ps at SS and +5.9 ps at FF (run 27); present main: func: setup +6.7 ps and hold +21.4 ps at SS, hold +4.1 ps at FF; shift: hold +35.9 ps at SS, +4.1 ps at FF; at 1176.5 ps setup +2.7 ps, hold +21.4 ps at SS and +4.1 ps at FF | run 35 |
| bank partition utilization | 53% | missed: 64.7% placed with scan (9,092 um²), in the locked outline (65.0% in run 29; 53.1% with 32 writeback entries, run 10); CI's floorplan check reports it as a listed miss and fails above 66% | run 30 |
| plain top channels | at most 12 um | 10.5 um (11.4 um east strip) | run 16, top floorplan check |
| M7 kept for the network-on-chip | one third of the tracks, no signal in a band | 2,048 of 6,144 tracks; no signal wire on M7 in a band | run 16 |
| SLVT share of cells | at most 20% in the base revision, 32% after the ECO | release 1.0: 0% at both levels in the base revision, 0.01% at both levels after the ECO (run 27); present main: bank one SLVT clock gate, top 14 SLVT clock cells (0.02%) in the base revision; after the speed-bin rounds bank 0.42%, top 0.04% | runs 27 and 35 |
| bank cells | about 24,000 | 30,507 at synthesis with 56 writeback entries and the row register (30,173 without it, run 29; 25,073 with 32 entries, run 10) | run 30 |
| top cells of its own | about 17,000 (corrected to about 41,000 by unit in the specification) | 40,870 at synthesis | runs 16 and 17 |
| static IR drop in a bank | at most 1.0% | 0.30% (release 1.0, run 27, and present main, run 35) | runs 27 and 35 |
| bank power, workload at TT | | release 1.0: 15.9 mW (16.3 mW in the speed-bin revision) (run 27); present main: 18.2 mW | runs 27 and 35 |
| top power, workload at TT | | release 1.0: 139.3 mW (run 27); present main: 157.8 mW, of which 146.0 mW in the eight banks (161.9 mW in the speed-bin revision) | run 35 |
| routing and layout decks | no violation | none at either level; deck and LVS pass at both levels (release 1.0, run 27; present main, run 35) | runs 27 and 35 |
| static IR drop at the top | at most 2.0% | release 1.0: 1.36% (run 27); present main: 1.56%, fed at the bump positions | run 35 |
| clock slew and port skew at the top | at most 60 ps at TT, 5% of the period | release 1.0: clock slew 39.0 ps at TT; port skew 55.9 ps at SS against 61.0 ps (58.8 ps in the revision) (run 27, commit e053aff); present main: clock slew 53.4 ps at TT; port skew 45.2 ps at SS, 45.8 ps at TT and 47.1 ps at FF, 0 of 854 port registers over, after 14 clock-path swaps in the top's ECO; in the speed-bin revision 47.1 ps at FF against 58.8 ps | run 35, commit e833d45 |
| scan shift through every chain | every bit through | 2 bank chains and 20 top chains, no mismatch (release 1.0, run 27; present main, run 35) | runs 27 and 35 |
| `make signoff` from a clean checkout | at most 6 h | present main: 5 h 55 min 47 s on 14 threads, CI beside it on one thread for its second hour (run 35, commit e833d45); release 1.0: 5 h 0 min 21 s on 14 threads (run 27) | runs 27 and 35 |
| sign-off | SIGNOFF PASS at both levels, both revisions | present main: `mf_bank`, `charcoal_mf`, `mf_bank_eco` and `charcoal_mf_eco` SIGNOFF PASS in one `make signoff` from a clean checkout, recorded (run 35, commit e833d45); release 1.0: the same (run 27, commit e053aff) | runs 27 and 35 |

The bench figures come from `signoff run signoff/charcoal_mf.toml --only bench`.
Each run is listed in `runs/runs.rst` with its record. The placed and routed
pictures of both levels are in `doc/images`. The bank's placed picture is that
of run 30, and the routed pictures of both levels those of run 35, written by
`flow/mf_bank/routed_image.py` (`make final-bank` and `make final-top`); the
bank's placed picture is written by `flow/mf_bank/layout_image.py`
(`make place-bank`), and the top's placed picture is an earlier run's.

## RTL freeze

The RTL is frozen at commit 12637f6. From there on an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage check with
the bench and the mutants.

## Netlist freeze and release

Release `v1.0` is tagged on commit e053aff, the commit of run 27, whose one
`make signoff` from a clean checkout gave SIGNOFF PASS at both levels in both
revisions; its speed-bin rounds on that run's routed databases are recorded in
`runs/speed-bin-rounds.rst`. The netlist frozen there changed once, for the
bank's writeback queue (56 entries), with the outlines, partition pins and
macro placement kept. Both levels are laid out again from that change, and
the speed-bin rounds run again on the new routed databases, in run 35 (one
`make signoff` from a clean checkout at commit e833d45), whose rounds are
recorded in `runs/speed-bin-rounds.rst`. The ECO
scripts in `eco/` and the flow's ECO stages find their changes on whatever
routed database they are given, so none is tied to release 1.0's databases;
each round is recorded with the run that made it.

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
| `scripts/peak_sweep.sh FIRST LAST [JOBS]` | the bench's peak run (16 streams) for seeds FIRST to LAST in Verilator; fails on any stream below 8.0 positions per cycle or above 12 cycles |
| `model/bank_hold_rate.sh [WB_DEPTH] [RUNS] [JOBS]` | the bank's RTL on random runs of 1,000 operations at one per cycle: the runs with a held cycle; fails on a run that hangs |
| `make final-bank`, `make final-top` | one level to its GDS and final netlist; the top reads the bank views in `build/charcoal_mf/bank_views` (`make bank-views-routed`) |
| `make four-state` | the four-state Icarus simulation from power-up, in which no control output may be unknown after reset |
| `make vt-share VT_ODB=...` | the share of cells by threshold flavour, failing above the SLVT bound |
| `make scan-shift-bank`, `make scan-shift-top` | a shift simulation through every scan chain of the final netlists |
| `make flat-timing`, `make port-skew` | both levels flat in `sta` with each bank copy on its own parasitics, both modes, SS and FF; the clock arrival at the registers on both sides of every bank port |
| `make flat-timing-grt` | the same flat timing with the top's estimated global-route wires, before its detailed route |
| `make correlation-bank` | the routed bank's worst paths against its global route, net by net |
| `make capacitance-fit-bank` | the bank's estimated against extracted wire capacitance over every signal net, a fit of the layer capacitance, and the global route timed with it |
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
commit af97c66 with an empty home folder, and 50 min 2 s on one thread at
commit e053aff (5 passed, 0 failed), from a fresh clone with an empty home
folder, beside the closing run of run 27 on the other 14 threads, and
25 min 40 s on four threads at commit 4eb274c (5 passed, 0 failed), and
59 min 30 s on one thread at commit e483e60 (5 passed, 0 failed), from a
fresh clone with an empty home folder, beside run 35 on the other 14
threads.

`build/` holds every result. It may be a link to a cache folder, and a stage is
redone when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macro and of the kit cells that the wrappers instantiate |
| `tb/`, `tests/` | the self-checking testbench, its vectors, the four-state simulation, and `tb/pending`, the list of open sign-off items (a row each, with its figure) |
| `model/` | Python reference model, cycle models and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, design review and the integration notes for a chip integrator |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

Closed in release `v1.0` (e053aff): specification, interface and design
review, the two protocol models, the reference model, the RTL of both levels,
the testbench, coverage and the mutant check, constraints of both levels and
both modes, scan chains and clock trees of both levels, the routed bank views,
the hand-off views, the integration notes, the own checks, and sign-off of
both levels in both revisions (run 27, 5 h 0 min 21 s on 14 threads from a
clean checkout; record in `runs/`).

Since then the bank's writeback queue has 56 entries, one drain read, and a
spill captured ahead of the head's decision (run 29), and the row of a cache
or writeback hit is read at lookup into a row register, with the macros'
write data and the drain candidate free of the compares (run 30). The bench
passes every run, and its peak run passes on all 16 streams and on every
stream of seeds 1 to 200 (`scripts/peak_sweep.sh`, run 30); the bank's RTL
held in none of 60,000 random runs (`model/bank_hold_rate.sh`, run 30; none
of 150,000 before the row register, run 29). Run 35, one `make signoff`
from a clean checkout at commit e833d45, laid out both levels from it, the top's ECO
with its port-skew swaps included, and gave SIGNOFF PASS at both levels in
both revisions, with every own check passing, in 5 h 55 min 47 s.

Open:

- `make signoff` from a clean checkout takes 5 h 55 min 47 s against its
  6 h target (run 35; 5 h 0 min 21 s in release 1.0): each level takes
  about 1 h 55 min to GDS, the bank's clock tree 52 min of it, and the step
  plan starts the top's flow after the bank's sign-off and the speed-bin
  steps after the top's sign-off, on the threads that those leave free.
- The top's port skew rests on an ECO: the tree stage balances the port
  registers on the placement estimate, and on the present bank the routed
  top clocks the output data registers up to 72.3 ps after the mean at SS
  before the ECO (run 35). The top's ECO stage swaps 14 clock-path cells to
  SLVT and reads 45.2 ps at SS in sign-off (run 35); the tree stage's
  balancing is not changed. The swaps cost 3.4 ps of hold at FF (+4.8 ps at
  sign-off).
- The ECO's first session (`flow/mf_bank/eco.tcl`, shared by both levels)
  sources the SDC before it reads the extraction, so its port budgets count
  from a register chosen on unloaded wires: on the top it reads -15.3 ps of
  setup where sign-off reads +20.7 ps (run 35), and its figures on port
  paths are off by that much. The port-skew sessions read the extraction
  first.
- The bank's clock-slew margin is thin: one writeback clock-gate copy (8
  registers over 20 um) reads 60.3 ps at TT before the ECO's SLVT swap and
  55.9 ps after it (run 35). The swap is an ECO remedy; the tree's copies
  are not sized for it.
- A held cycle stays possible at 56 entries: the bank cycle model holds in 3
  of 100,000 runs, about one stream of eight banks in 4,000, and the latency
  limit leaves room for one held cycle per bank.
- The bank's utilization is 64.7% of its locked outline once placed with
  scan (run 30; 65.0% in run 29), against the requirements' 53%. The die area is the
  specification's limit, so the outline cannot grow; the floorplan check in CI
  reports the figure as a listed miss and fails when it rises above 66% or
  meets the target again.
- The bank loses 54.9 ps of setup from global route to the routed database
  before its ECO (runs 32 and 35; 46.5 ps in release 1.0, run 27; target
  about 20 ps). Run 28 traced release 1.0's loss to the estimate's layer
  capacitance over the whole bank (extraction 10.7% above it on nets of 10 um
  or more, M2 read at 0.111 fF/um against 0.211 fitted), not to vias; timed
  with the fitted values, release 1.0's global routes read +1.5 ps against
  +17.6 ps routed. The fit is not applied.
- The top's hold repair at 20 ps of margin adds 9,940 buffers on the
  present bank's views (run 35; about 9,650 in release 1.0), up to 17 on one
  input wire, and lengthens its tree stage and detailed route; the
  resizer's cap on it stands at 25% of the instances (commit 2d003ee).
- The hash takes a key's bank bits almost only from its three low bytes, so the
  fourth byte moves a key among one or two banks at most. The rates are met;
  `model/bank_spread.py` measures the spread (*Charcoal-MF Integration*,
  section Known misses).
- The sign-off configuration plans 34,000 cells for the top, below its 40,870
  (*Charcoal-MF Specification*, section Sizes).

include = "signoff/mf_bank.limits.toml"
design = "designs/mf_bank.json"

# the speed-bin revision, which is the frozen routed bank after its ECO rounds,
# proved against the base revision's synthesized netlist
# A single round's database is checked with -D eco_odb=build/mf_bank/eco/round1.odb
# and --only equiv,frozen, since only the finished database has a GDS.
[vars]
eco_odb = "build/mf_bank/eco/results/asap7/mf_bank/eco/6_final.odb"
frozen_odb = "build/mf_bank/results/asap7/mf_bank/base/6_final.odb"

[files]
synth = "build/mf_bank/results/asap7/mf_bank/base/1_2_yosys.v"
odb = "$eco_odb"
gds = "build/mf_bank/eco/results/asap7/mf_bank/eco/6_final.gds"

[frozen]
start = "$frozen_odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/mf_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "1176.5" }

[[mode]]
name = "shift"
sdc = ["constraints/mf_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it, so the RTL ties scan_out low"

# partition ports: half the period on each side of the boundary
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# the core clock of the speed bin
[[goal]]
figure = "period_clk_ns"
max = 1.1765

# Cells added, resized or moved since the frozen bank stay under 5% of its
# standard-cell and macro instances, fill and taps aside. placed_cells counts
# the standard cells of the final layout, so the frozen count is that less the
# added cells, plus the removed ones and the two SRAMs. The bound of 4.99999
# stands for "under 5%": below 500,000 instances no count of whole cells lies
# between the two.
[[goal]]
figure = "touched_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed + 2)"
max = 4.99999

# the workload at the revision's period, which the bench takes from the
# first period_ns on its command line
[power]
workload = "test=workload +period_ns=1.1765"

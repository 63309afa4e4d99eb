include = "signoff/charcoal_mf.limits.toml"
design = "designs/charcoal_mf.json"
patience = 4

# the speed-bin revision, which is the frozen routed top after its ECO rounds
# on the bank's ECO views, proved against the base revision's synthesized netlist
# A single round's database is checked with -D eco_odb=build/charcoal_mf/eco/round1.odb
# and --only equiv,frozen, since only the finished database has a GDS.
[vars]
eco_odb = "build/charcoal_mf/eco/results/asap7/charcoal_mf/eco/6_final.odb"
frozen_odb = "build/charcoal_mf/results/asap7/charcoal_mf/base/6_final.odb"

[files]
synth = "build/charcoal_mf/results/asap7/charcoal_mf/base/1_2_yosys.v"
odb = "$eco_odb"
gds = "build/charcoal_mf/eco/results/asap7/charcoal_mf/eco/6_final.gds"

[frozen]
start = "$frozen_odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/charcoal_mf_func.sdc"]
vars = { CLK_PERIOD_PS = "1176.5" }

[[mode]]
name = "shift"
sdc = ["constraints/charcoal_mf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "mf_bank"
lef = "build/mf_bank/eco/bank_views/mf_bank.lef"
gds = "build/mf_bank/eco/results/asap7/mf_bank/eco/6_final.gds"
lib = { slow = "build/mf_bank/eco/bank_views/mf_bank_slow.lib", typical = "build/mf_bank/eco/bank_views/mf_bank_typical.lib", fast = "build/mf_bank/eco/bank_views/mf_bank_fast.lib" }
report = "build/signoff/mf_bank_eco/report.json"

[[allow]]
what = "unread_input"
names = ["in_data[107]", "in_data[111]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]"]
reason = "bits that neither input beat format defines are ignored (Charcoal-MF Interface, section Input beats)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it, so the RTL ties the top's scan_out bits low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the reset pin is asynchronous to clk and enters through the two-flop synchronizer u_reset_sync"

# the core clock of the speed bin
[[goal]]
figure = "period_clk_ns"
max = 1.1765

# Cells added, resized or moved since the frozen top stay under 5% of its
# standard-cell and macro instances, fill and taps aside. placed_cells counts
# the standard cells of the final layout, so the frozen count is that less the
# added cells, plus the removed ones and the eight banks. The bound of 4.99999
# stands for "under 5%": below 500,000 instances no count of whole cells lies
# between the two.
[[goal]]
figure = "touched_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed + 8)"
max = 4.99999

# bump feed points, those of the base revision, whose outline and grid the ECO keeps
[power]
# the workload at the revision's period, which the bench takes from the
# first period_ns on its command line
workload = "test=workload +period_ns=1.1765"
# VDD: 64 bumps, 320 points
sources.VDD = [
  ["M9", 18.432, 26.386],
  ["M9", 18.432, 30.386],
  ["M9", 18.432, 34.386],
  ["M9", 18.432, 38.386],
  ["M9", 18.432, 42.386],
  ["M9", 67.584, 26.386],
  ["M9", 67.584, 30.386],
  ["M9", 67.584, 34.386],
  ["M9", 67.584, 38.386],
  ["M9", 67.584, 42.386],
  ["M9", 116.736, 26.386],
  ["M9", 116.736, 30.386],
  ["M9", 116.736, 34.386],
  ["M9", 116.736, 38.386],
  ["M9", 116.736, 42.386],
  ["M9", 165.888, 26.386],
  ["M9", 165.888, 30.386],
  ["M9", 165.888, 34.386],
  ["M9", 165.888, 38.386],
  ["M9", 165.888, 42.386],
  ["M9", 215.040, 26.386],
  ["M9", 215.040, 30.386],
  ["M9", 215.040, 34.386],
  ["M9", 215.040, 38.386],
  ["M9", 215.040, 42.386],
  ["M9", 264.192, 26.386],
  ["M9", 264.192, 30.386],
  ["M9", 264.192, 34.386],
  ["M9", 264.192, 38.386],
  ["M9", 264.192, 42.386],
  ["M9", 313.344, 26.386],
  ["M9", 313.344, 30.386],
  ["M9", 313.344, 34.386],
  ["M9", 313.344, 38.386],
  ["M9", 313.344, 42.386],
  ["M9", 362.496, 26.386],
  ["M9", 362.496, 30.386],
  ["M9", 362.496, 34.386],
  ["M9", 362.496, 38.386],
  ["M9", 362.496, 42.386],
  ["M9", 18.432, 75.538],
  ["M9", 18.432, 79.538],
  ["M9", 18.432, 83.538],
  ["M9", 18.432, 87.538],
  ["M9", 18.432, 91.538],
  ["M9", 67.584, 75.538],
  ["M9", 67.584, 79.538],
  ["M9", 67.584, 83.538],
  ["M9", 67.584, 87.538],
  ["M9", 67.584, 91.538],
  ["M9", 116.736, 75.538],
  ["M9", 116.736, 79.538],
  ["M9", 116.736, 83.538],
  ["M9", 116.736, 87.538],
  ["M9", 116.736, 91.538],
  ["M9", 165.888, 75.538],
  ["M9", 165.888, 79.538],
  ["M9", 165.888, 83.538],
  ["M9", 165.888, 87.538],
  ["M9", 165.888, 91.538],
  ["M9", 215.040, 75.538],
  ["M9", 215.040, 79.538],
  ["M9", 215.040, 83.538],
  ["M9", 215.040, 87.538],
  ["M9", 215.040, 91.538],
  ["M9", 264.192, 75.538],
  ["M9", 264.192, 79.538],
  ["M9", 264.192, 83.538],
  ["M9", 264.192, 87.538],
  ["M9", 264.192, 91.538],
  ["M9", 313.344, 75.538],
  ["M9", 313.344, 79.538],
  ["M9", 313.344, 83.538],
  ["M9", 313.344, 87.538],
  ["M9", 313.344, 91.538],
  ["M9", 362.496, 75.538],
  ["M9", 362.496, 79.538],
  ["M9", 362.496, 83.538],
  ["M9", 362.496, 87.538],
  ["M9", 362.496, 91.538],
  ["M9", 18.432, 124.690],
  ["M9", 18.432, 128.690],
  ["M9", 18.432, 132.690],
  ["M9", 18.432, 136.690],
  ["M9", 18.432, 140.690],
  ["M9", 67.584, 124.690],
  ["M9", 67.584, 128.690],
  ["M9", 67.584, 132.690],
  ["M9", 67.584, 136.690],
  ["M9", 67.584, 140.690],
  ["M9", 116.736, 124.690],
  ["M9", 116.736, 128.690],
  ["M9", 116.736, 132.690],
  ["M9", 116.736, 136.690],
  ["M9", 116.736, 140.690],
  ["M9", 165.888, 124.690],
  ["M9", 165.888, 128.690],
  ["M9", 165.888, 132.690],
  ["M9", 165.888, 136.690],
  ["M9", 165.888, 140.690],
  ["M9", 215.040, 124.690],
  ["M9", 215.040, 128.690],
  ["M9", 215.040, 132.690],
  ["M9", 215.040, 136.690],
  ["M9", 215.040, 140.690],
  ["M9", 264.192, 124.690],
  ["M9", 264.192, 128.690],
  ["M9", 264.192, 132.690],
  ["M9", 264.192, 136.690],
  ["M9", 264.192, 140.690],
  ["M9", 313.344, 124.690],
  ["M9", 313.344, 128.690],
  ["M9", 313.344, 132.690],
  ["M9", 313.344, 136.690],
  ["M9", 313.344, 140.690],
  ["M9", 362.496, 124.690],
  ["M9", 362.496, 128.690],
  ["M9", 362.496, 132.690],
  ["M9", 362.496, 136.690],
  ["M9", 362.496, 140.690],
  ["M9", 18.432, 173.842],
  ["M9", 18.432, 177.842],
  ["M9", 18.432, 181.842],
  ["M9", 18.432, 185.842],
  ["M9", 18.432, 189.842],
  ["M9", 67.584, 173.842],
  ["M9", 67.584, 177.842],
  ["M9", 67.584, 181.842],
  ["M9", 67.584, 185.842],
  ["M9", 67.584, 189.842],
  ["M9", 116.736, 173.842],
  ["M9", 116.736, 177.842],
  ["M9", 116.736, 181.842],
  ["M9", 116.736, 185.842],
  ["M9", 116.736, 189.842],
  ["M9", 165.888, 173.842],
  ["M9", 165.888, 177.842],
  ["M9", 165.888, 181.842],
  ["M9", 165.888, 185.842],
  ["M9", 165.888, 189.842],
  ["M9", 215.040, 173.842],
  ["M9", 215.040, 177.842],
  ["M9", 215.040, 181.842],
  ["M9", 215.040, 185.842],
  ["M9", 215.040, 189.842],
  ["M9", 264.192, 173.842],
  ["M9", 264.192, 177.842],
  ["M9", 264.192, 181.842],
  ["M9", 264.192, 185.842],
  ["M9", 264.192, 189.842],
  ["M9", 313.344, 173.842],
  ["M9", 313.344, 177.842],
  ["M9", 313.344, 181.842],
  ["M9", 313.344, 185.842],
  ["M9", 313.344, 189.842],
  ["M9", 362.496, 173.842],
  ["M9", 362.496, 177.842],
  ["M9", 362.496, 181.842],
  ["M9", 362.496, 185.842],
  ["M9", 362.496, 189.842],
  ["M9", 18.432, 222.994],
  ["M9", 18.432, 226.994],
  ["M9", 18.432, 230.994],
  ["M9", 18.432, 234.994],
  ["M9", 18.432, 238.994],
  ["M9", 67.584, 222.994],
  ["M9", 67.584, 226.994],
  ["M9", 67.584, 230.994],
  ["M9", 67.584, 234.994],
  ["M9", 67.584, 238.994],
  ["M9", 116.736, 222.994],
  ["M9", 116.736, 226.994],
  ["M9", 116.736, 230.994],
  ["M9", 116.736, 234.994],
  ["M9", 116.736, 238.994],
  ["M9", 165.888, 222.994],
  ["M9", 165.888, 226.994],
  ["M9", 165.888, 230.994],
  ["M9", 165.888, 234.994],
  ["M9", 165.888, 238.994],
  ["M9", 215.040, 222.994],
  ["M9", 215.040, 226.994],
  ["M9", 215.040, 230.994],
  ["M9", 215.040, 234.994],
  ["M9", 215.040, 238.994],
  ["M9", 264.192, 222.994],
  ["M9", 264.192, 226.994],
  ["M9", 264.192, 230.994],
  ["M9", 264.192, 234.994],
  ["M9", 264.192, 238.994],
  ["M9", 313.344, 222.994],
  ["M9", 313.344, 226.994],
  ["M9", 313.344, 230.994],
  ["M9", 313.344, 234.994],
  ["M9", 313.344, 238.994],
  ["M9", 362.496, 222.994],
  ["M9", 362.496, 226.994],
  ["M9", 362.496, 230.994],
  ["M9", 362.496, 234.994],
  ["M9", 362.496, 238.994],
  ["M9", 18.432, 272.146],
  ["M9", 18.432, 276.146],
  ["M9", 18.432, 280.146],
  ["M9", 18.432, 284.146],
  ["M9", 18.432, 288.146],
  ["M9", 67.584, 272.146],
  ["M9", 67.584, 276.146],
  ["M9", 67.584, 280.146],
  ["M9", 67.584, 284.146],
  ["M9", 67.584, 288.146],
  ["M9", 116.736, 272.146],
  ["M9", 116.736, 276.146],
  ["M9", 116.736, 280.146],
  ["M9", 116.736, 284.146],
  ["M9", 116.736, 288.146],
  ["M9", 165.888, 272.146],
  ["M9", 165.888, 276.146],
  ["M9", 165.888, 280.146],
  ["M9", 165.888, 284.146],
  ["M9", 165.888, 288.146],
  ["M9", 215.040, 272.146],
  ["M9", 215.040, 276.146],
  ["M9", 215.040, 280.146],
  ["M9", 215.040, 284.146],
  ["M9", 215.040, 288.146],
  ["M9", 264.192, 272.146],
  ["M9", 264.192, 276.146],
  ["M9", 264.192, 280.146],
  ["M9", 264.192, 284.146],
  ["M9", 264.192, 288.146],
  ["M9", 313.344, 272.146],
  ["M9", 313.344, 276.146],
  ["M9", 313.344, 280.146],
  ["M9", 313.344, 284.146],
  ["M9", 313.344, 288.146],
  ["M9", 362.496, 272.146],
  ["M9", 362.496, 276.146],
  ["M9", 362.496, 280.146],
  ["M9", 362.496, 284.146],
  ["M9", 362.496, 288.146],
  ["M9", 18.432, 321.298],
  ["M9", 18.432, 325.298],
  ["M9", 18.432, 329.298],
  ["M9", 18.432, 333.298],
  ["M9", 18.432, 337.298],
  ["M9", 67.584, 321.298],
  ["M9", 67.584, 325.298],
  ["M9", 67.584, 329.298],
  ["M9", 67.584, 333.298],
  ["M9", 67.584, 337.298],
  ["M9", 116.736, 321.298],
  ["M9", 116.736, 325.298],
  ["M9", 116.736, 329.298],
  ["M9", 116.736, 333.298],
  ["M9", 116.736, 337.298],
  ["M9", 165.888, 321.298],
  ["M9", 165.888, 325.298],
  ["M9", 165.888, 329.298],
  ["M9", 165.888, 333.298],
  ["M9", 165.888, 337.298],
  ["M9", 215.040, 321.298],
  ["M9", 215.040, 325.298],
  ["M9", 215.040, 329.298],
  ["M9", 215.040, 333.298],
  ["M9", 215.040, 337.298],
  ["M9", 264.192, 321.298],
  ["M9", 264.192, 325.298],
  ["M9", 264.192, 329.298],
  ["M9", 264.192, 333.298],
  ["M9", 264.192, 337.298],
  ["M9", 313.344, 321.298],
  ["M9", 313.344, 325.298],
  ["M9", 313.344, 329.298],
  ["M9", 313.344, 333.298],
  ["M9", 313.344, 337.298],
  ["M9", 362.496, 321.298],
  ["M9", 362.496, 325.298],
  ["M9", 362.496, 329.298],
  ["M9", 362.496, 333.298],
  ["M9", 362.496, 337.298],
  ["M9", 18.432, 370.450],
  ["M9", 18.432, 374.450],
  ["M9", 18.432, 378.450],
  ["M9", 18.432, 382.450],
  ["M9", 18.432, 386.450],
  ["M9", 67.584, 370.450],
  ["M9", 67.584, 374.450],
  ["M9", 67.584, 378.450],
  ["M9", 67.584, 382.450],
  ["M9", 67.584, 386.450],
  ["M9", 116.736, 370.450],
  ["M9", 116.736, 374.450],
  ["M9", 116.736, 378.450],
  ["M9", 116.736, 382.450],
  ["M9", 116.736, 386.450],
  ["M9", 165.888, 370.450],
  ["M9", 165.888, 374.450],
  ["M9", 165.888, 378.450],
  ["M9", 165.888, 382.450],
  ["M9", 165.888, 386.450],
  ["M9", 215.040, 370.450],
  ["M9", 215.040, 374.450],
  ["M9", 215.040, 378.450],
  ["M9", 215.040, 382.450],
  ["M9", 215.040, 386.450],
  ["M9", 264.192, 370.450],
  ["M9", 264.192, 374.450],
  ["M9", 264.192, 378.450],
  ["M9", 264.192, 382.450],
  ["M9", 264.192, 386.450],
  ["M9", 313.344, 370.450],
  ["M9", 313.344, 374.450],
  ["M9", 313.344, 378.450],
  ["M9", 313.344, 382.450],
  ["M9", 313.344, 386.450],
  ["M9", 362.496, 370.450],
  ["M9", 362.496, 374.450],
  ["M9", 362.496, 378.450],
  ["M9", 362.496, 382.450],
  ["M9", 362.496, 386.450],
]
# VSS: 56 bumps, 280 points
sources.VSS = [
  ["M9", 30.720, 50.962],
  ["M9", 30.720, 54.962],
  ["M9", 30.720, 58.962],
  ["M9", 30.720, 62.962],
  ["M9", 30.720, 66.962],
  ["M9", 79.872, 50.962],
  ["M9", 79.872, 54.962],
  ["M9", 79.872, 58.962],
  ["M9", 79.872, 62.962],
  ["M9", 79.872, 66.962],
  ["M9", 129.024, 50.962],
  ["M9", 129.024, 54.962],
  ["M9", 129.024, 58.962],
  ["M9", 129.024, 62.962],
  ["M9", 129.024, 66.962],
  ["M9", 178.176, 50.962],
  ["M9", 178.176, 54.962],
  ["M9", 178.176, 58.962],
  ["M9", 178.176, 62.962],
  ["M9", 178.176, 66.962],
  ["M9", 227.328, 50.962],
  ["M9", 227.328, 54.962],
  ["M9", 227.328, 58.962],
  ["M9", 227.328, 62.962],
  ["M9", 227.328, 66.962],
  ["M9", 276.480, 50.962],
  ["M9", 276.480, 54.962],
  ["M9", 276.480, 58.962],
  ["M9", 276.480, 62.962],
  ["M9", 276.480, 66.962],
  ["M9", 325.632, 50.962],
  ["M9", 325.632, 54.962],
  ["M9", 325.632, 58.962],
  ["M9", 325.632, 62.962],
  ["M9", 325.632, 66.962],
  ["M9", 374.784, 50.962],
  ["M9", 374.784, 54.962],
  ["M9", 374.784, 58.962],
  ["M9", 374.784, 62.962],
  ["M9", 374.784, 66.962],
  ["M9", 30.720, 100.114],
  ["M9", 30.720, 104.114],
  ["M9", 30.720, 108.114],
  ["M9", 30.720, 112.114],
  ["M9", 30.720, 116.114],
  ["M9", 79.872, 100.114],
  ["M9", 79.872, 104.114],
  ["M9", 79.872, 108.114],
  ["M9", 79.872, 112.114],
  ["M9", 79.872, 116.114],
  ["M9", 129.024, 100.114],
  ["M9", 129.024, 104.114],
  ["M9", 129.024, 108.114],
  ["M9", 129.024, 112.114],
  ["M9", 129.024, 116.114],
  ["M9", 178.176, 100.114],
  ["M9", 178.176, 104.114],
  ["M9", 178.176, 108.114],
  ["M9", 178.176, 112.114],
  ["M9", 178.176, 116.114],
  ["M9", 227.328, 100.114],
  ["M9", 227.328, 104.114],
  ["M9", 227.328, 108.114],
  ["M9", 227.328, 112.114],
  ["M9", 227.328, 116.114],
  ["M9", 276.480, 100.114],
  ["M9", 276.480, 104.114],
  ["M9", 276.480, 108.114],
  ["M9", 276.480, 112.114],
  ["M9", 276.480, 116.114],
  ["M9", 325.632, 100.114],
  ["M9", 325.632, 104.114],
  ["M9", 325.632, 108.114],
  ["M9", 325.632, 112.114],
  ["M9", 325.632, 116.114],
  ["M9", 374.784, 100.114],
  ["M9", 374.784, 104.114],
  ["M9", 374.784, 108.114],
  ["M9", 374.784, 112.114],
  ["M9", 374.784, 116.114],
  ["M9", 30.720, 149.266],
  ["M9", 30.720, 153.266],
  ["M9", 30.720, 157.266],
  ["M9", 30.720, 161.266],
  ["M9", 30.720, 165.266],
  ["M9", 79.872, 149.266],
  ["M9", 79.872, 153.266],
  ["M9", 79.872, 157.266],
  ["M9", 79.872, 161.266],
  ["M9", 79.872, 165.266],
  ["M9", 129.024, 149.266],
  ["M9", 129.024, 153.266],
  ["M9", 129.024, 157.266],
  ["M9", 129.024, 161.266],
  ["M9", 129.024, 165.266],
  ["M9", 178.176, 149.266],
  ["M9", 178.176, 153.266],
  ["M9", 178.176, 157.266],
  ["M9", 178.176, 161.266],
  ["M9", 178.176, 165.266],
  ["M9", 227.328, 149.266],
  ["M9", 227.328, 153.266],
  ["M9", 227.328, 157.266],
  ["M9", 227.328, 161.266],
  ["M9", 227.328, 165.266],
  ["M9", 276.480, 149.266],
  ["M9", 276.480, 153.266],
  ["M9", 276.480, 157.266],
  ["M9", 276.480, 161.266],
  ["M9", 276.480, 165.266],
  ["M9", 325.632, 149.266],
  ["M9", 325.632, 153.266],
  ["M9", 325.632, 157.266],
  ["M9", 325.632, 161.266],
  ["M9", 325.632, 165.266],
  ["M9", 374.784, 149.266],
  ["M9", 374.784, 153.266],
  ["M9", 374.784, 157.266],
  ["M9", 374.784, 161.266],
  ["M9", 374.784, 165.266],
  ["M9", 30.720, 198.418],
  ["M9", 30.720, 202.418],
  ["M9", 30.720, 206.418],
  ["M9", 30.720, 210.418],
  ["M9", 30.720, 214.418],
  ["M9", 79.872, 198.418],
  ["M9", 79.872, 202.418],
  ["M9", 79.872, 206.418],
  ["M9", 79.872, 210.418],
  ["M9", 79.872, 214.418],
  ["M9", 129.024, 198.418],
  ["M9", 129.024, 202.418],
  ["M9", 129.024, 206.418],
  ["M9", 129.024, 210.418],
  ["M9", 129.024, 214.418],
  ["M9", 178.176, 198.418],
  ["M9", 178.176, 202.418],
  ["M9", 178.176, 206.418],
  ["M9", 178.176, 210.418],
  ["M9", 178.176, 214.418],
  ["M9", 227.328, 198.418],
  ["M9", 227.328, 202.418],
  ["M9", 227.328, 206.418],
  ["M9", 227.328, 210.418],
  ["M9", 227.328, 214.418],
  ["M9", 276.480, 198.418],
  ["M9", 276.480, 202.418],
  ["M9", 276.480, 206.418],
  ["M9", 276.480, 210.418],
  ["M9", 276.480, 214.418],
  ["M9", 325.632, 198.418],
  ["M9", 325.632, 202.418],
  ["M9", 325.632, 206.418],
  ["M9", 325.632, 210.418],
  ["M9", 325.632, 214.418],
  ["M9", 374.784, 198.418],
  ["M9", 374.784, 202.418],
  ["M9", 374.784, 206.418],
  ["M9", 374.784, 210.418],
  ["M9", 374.784, 214.418],
  ["M9", 30.720, 247.570],
  ["M9", 30.720, 251.570],
  ["M9", 30.720, 255.570],
  ["M9", 30.720, 259.570],
  ["M9", 30.720, 263.570],
  ["M9", 79.872, 247.570],
  ["M9", 79.872, 251.570],
  ["M9", 79.872, 255.570],
  ["M9", 79.872, 259.570],
  ["M9", 79.872, 263.570],
  ["M9", 129.024, 247.570],
  ["M9", 129.024, 251.570],
  ["M9", 129.024, 255.570],
  ["M9", 129.024, 259.570],
  ["M9", 129.024, 263.570],
  ["M9", 178.176, 247.570],
  ["M9", 178.176, 251.570],
  ["M9", 178.176, 255.570],
  ["M9", 178.176, 259.570],
  ["M9", 178.176, 263.570],
  ["M9", 227.328, 247.570],
  ["M9", 227.328, 251.570],
  ["M9", 227.328, 255.570],
  ["M9", 227.328, 259.570],
  ["M9", 227.328, 263.570],
  ["M9", 276.480, 247.570],
  ["M9", 276.480, 251.570],
  ["M9", 276.480, 255.570],
  ["M9", 276.480, 259.570],
  ["M9", 276.480, 263.570],
  ["M9", 325.632, 247.570],
  ["M9", 325.632, 251.570],
  ["M9", 325.632, 255.570],
  ["M9", 325.632, 259.570],
  ["M9", 325.632, 263.570],
  ["M9", 374.784, 247.570],
  ["M9", 374.784, 251.570],
  ["M9", 374.784, 255.570],
  ["M9", 374.784, 259.570],
  ["M9", 374.784, 263.570],
  ["M9", 30.720, 296.722],
  ["M9", 30.720, 300.722],
  ["M9", 30.720, 304.722],
  ["M9", 30.720, 308.722],
  ["M9", 30.720, 312.722],
  ["M9", 79.872, 296.722],
  ["M9", 79.872, 300.722],
  ["M9", 79.872, 304.722],
  ["M9", 79.872, 308.722],
  ["M9", 79.872, 312.722],
  ["M9", 129.024, 296.722],
  ["M9", 129.024, 300.722],
  ["M9", 129.024, 304.722],
  ["M9", 129.024, 308.722],
  ["M9", 129.024, 312.722],
  ["M9", 178.176, 296.722],
  ["M9", 178.176, 300.722],
  ["M9", 178.176, 304.722],
  ["M9", 178.176, 308.722],
  ["M9", 178.176, 312.722],
  ["M9", 227.328, 296.722],
  ["M9", 227.328, 300.722],
  ["M9", 227.328, 304.722],
  ["M9", 227.328, 308.722],
  ["M9", 227.328, 312.722],
  ["M9", 276.480, 296.722],
  ["M9", 276.480, 300.722],
  ["M9", 276.480, 304.722],
  ["M9", 276.480, 308.722],
  ["M9", 276.480, 312.722],
  ["M9", 325.632, 296.722],
  ["M9", 325.632, 300.722],
  ["M9", 325.632, 304.722],
  ["M9", 325.632, 308.722],
  ["M9", 325.632, 312.722],
  ["M9", 374.784, 296.722],
  ["M9", 374.784, 300.722],
  ["M9", 374.784, 304.722],
  ["M9", 374.784, 308.722],
  ["M9", 374.784, 312.722],
  ["M9", 30.720, 345.874],
  ["M9", 30.720, 349.874],
  ["M9", 30.720, 353.874],
  ["M9", 30.720, 357.874],
  ["M9", 30.720, 361.874],
  ["M9", 79.872, 345.874],
  ["M9", 79.872, 349.874],
  ["M9", 79.872, 353.874],
  ["M9", 79.872, 357.874],
  ["M9", 79.872, 361.874],
  ["M9", 129.024, 345.874],
  ["M9", 129.024, 349.874],
  ["M9", 129.024, 353.874],
  ["M9", 129.024, 357.874],
  ["M9", 129.024, 361.874],
  ["M9", 178.176, 345.874],
  ["M9", 178.176, 349.874],
  ["M9", 178.176, 353.874],
  ["M9", 178.176, 357.874],
  ["M9", 178.176, 361.874],
  ["M9", 227.328, 345.874],
  ["M9", 227.328, 349.874],
  ["M9", 227.328, 353.874],
  ["M9", 227.328, 357.874],
  ["M9", 227.328, 361.874],
  ["M9", 276.480, 345.874],
  ["M9", 276.480, 349.874],
  ["M9", 276.480, 353.874],
  ["M9", 276.480, 357.874],
  ["M9", 276.480, 361.874],
  ["M9", 325.632, 345.874],
  ["M9", 325.632, 349.874],
  ["M9", 325.632, 353.874],
  ["M9", 325.632, 357.874],
  ["M9", 325.632, 361.874],
  ["M9", 374.784, 345.874],
  ["M9", 374.784, 349.874],
  ["M9", 374.784, 353.874],
  ["M9", 374.784, 357.874],
  ["M9", 374.784, 361.874],
]

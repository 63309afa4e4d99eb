include = "signoff/charcoal_mf.limits.toml"
design = "designs/charcoal_mf.json"
patience = 4

[files]
synth = "build/charcoal_mf/results/asap7/charcoal_mf/base/1_2_yosys.v"
odb = "build/charcoal_mf/results/asap7/charcoal_mf/base/6_final.odb"
gds = "build/charcoal_mf/results/asap7/charcoal_mf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/charcoal_mf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/charcoal_mf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "mf_bank"
lef = "build/charcoal_mf/bank_views/mf_bank.lef"
gds = "build/mf_bank/results/asap7/mf_bank/base/6_final.gds"
lib = { slow = "build/charcoal_mf/bank_views/mf_bank_slow.lib", typical = "build/charcoal_mf/bank_views/mf_bank_typical.lib", fast = "build/charcoal_mf/bank_views/mf_bank_fast.lib" }
report = "build/signoff/mf_bank/report.json"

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

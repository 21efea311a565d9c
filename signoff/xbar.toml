# Top level xbar, sign-off configuration
include = "signoff/xbar.limits.toml"
design = "designs/xbar.json"
patience = 3

[files]
synth = "build/xbar/synth.v"
def = "build/xbar/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "vault_pair"
lef = "build/vault_pair/vault_pair.lef"
lib = { slow = "build/vault_pair/vault_pair_SS.lib", typical = "build/vault_pair/vault_pair_TT.lib", fast = "build/vault_pair/vault_pair_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after synthesis"

# Drivers and loads of every port; the budgets are the locked ones
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift: every held pin gets half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

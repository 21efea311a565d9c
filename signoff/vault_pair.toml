# Partition vault_pair, sign-off configuration
include = "signoff/vault_pair.limits.toml"
design = "designs/vault_pair.json"
patience = 2

[files]
synth = "build/vault_pair/synth.v"
def = "build/vault_pair/6_final.def"
gds = "build/vault_pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vault_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vault_pair_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports: half the core period in functional mode, half the shift period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3545]
output_ns = [0.0, 0.3545]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port budgets of the partition, shares of its clocks that the top leaves it
[[timing.port]]
name = "spine_*"
input_ns = [0.0, 0.4608]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "crst_n"
input_ns = [0.0, 0.5317]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "queue_*"
output_ns = [0.0, 0.5317]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "vault*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rrst_n"
input_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after synthesis"

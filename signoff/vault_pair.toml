# Partition vault_pair, sign-off configuration
include = "signoff/vault_pair.limits.toml"
design = "designs/vault_pair.json"
patience = 2

# In shift the three clock pins carry one test clock, as SCLK (cclk), SCLK_VAULT (vclk) and
# SCLK_RING (rclk), so that each can hold its own window of the top's arrival
related_clocks = [["SCLK", "SCLK_VAULT", "SCLK_RING"]]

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

# The vault and ring pins' share of the test clock, bound as SCLK is
[[timing.clock]]
name = "SCLK_*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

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

# Scan shift: the vault reset comes from the top's port, which the test controller changes on
# SCLK's falling edge, and the other ports meet the top's registers. The shift constraints add
# the window of the capturing pin to each input's minimum delay and that of the reference
# register's pin to each output's (at most 160 ps), since the window moves the partition's pins
# and not the top's registers.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.16, 5.0]

# Port budgets of the partition, shares of its clocks that the top leaves it
[[timing.port]]
name = "spine_data*"
input_ns = [0.0, 0.4608]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "spine_head*"
input_ns = [0.0, 0.4608]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "spine_tail*"
input_ns = [0.0, 0.4608]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "spine_full*"
input_ns = [0.0, 0.4608]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "spine_error*"
input_ns = [0.0, 0.4608]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "spine_dest*"
input_ns = [0.0, 0.4254]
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

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; they are transparent only in shift"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_port0.u_read.freed_gray", "u_port0.u_write.visible_gray", "u_port1.u_read.freed_gray", "u_port1.u_write.visible_gray"]
reason = "Gray-coded pointers of the vault queues, stepping by one, bounded at the core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_port0.u_read.u_handshake.ready", "u_port0.u_read.u_handshake.run", "u_port0.u_write.u_handshake.ready", "u_port0.u_write.u_handshake.run", "u_port1.u_read.u_handshake.ready", "u_port1.u_read.u_handshake.run", "u_port1.u_write.u_handshake.ready", "u_port1.u_write.u_handshake.run"]
reason = "the queues' reset handshake flags, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.counter_req", "u_port0.u_delivered_counter.ack", "u_port0.u_error_counter.ack", "u_port1.u_delivered_counter.ack", "u_port1.u_error_counter.ack"]
reason = "four-phase request and acknowledge of the ring's counter reads"

[[crossing]]
scheme = "reset"
from = ["vrst_n"]
to = ["u_vault_reset_sync.stage1_n"]
reason = "the raw vault reset pin into its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port0.u_delivered_counter.data", "u_port0.u_error_counter.data", "u_port1.u_delivered_counter.data", "u_port1.u_error_counter.data"]
to = ["u_ring_node.held"]
reason = "counter snapshots, held until the acknowledge has been synchronized into the ring's clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.counter_write"]
to = ["u_port0.u_delivered_counter.count", "u_port0.u_error_counter.count", "u_port1.u_delivered_counter.count", "u_port1.u_error_counter.count"]
reason = "the clear flag of a ring write, held with the request and used once the request is synchronized"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_*"]
to = ["scan_out"]
reason = "the scan outputs carry the last flop of each chain and are read only in shift, where every flop runs on SCLK"

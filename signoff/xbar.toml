# Top level xbar, sign-off configuration
include = "signoff/xbar.limits.toml"
design = "designs/xbar.json"
patience = 3

[files]
synth = "build/xbar/synth.v"
def = "build/xbar/6_final.def"
gds = "build/xbar/6_final.gds"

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
gds = "build/vault_pair/6_final.gds"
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

# Scan shift: the test controller changes every input on SCLK's falling edge, half the shift
# period after the rising edge, and holds it through the shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]

# Scan outputs: half the core period in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3545]
output_ns = [0.0, 0.3545]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; they are transparent only in shift"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link*.u_receive.visible_gray", "u_link*.u_read.freed_gray"]
reason = "Gray-coded pointers of the input buffers, stepping by one, bounded at the core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.u_link_handshake.ready", "u_link*.u_link_handshake.run", "u_link*.u_core_handshake.ready", "u_link*.u_core_handshake.run"]
reason = "the input buffers' reset handshake flags, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.counter_req", "u_link*.u_receive.u_packet_counter.ack", "u_link*.u_receive.u_error_counter.ack"]
reason = "four-phase request and acknowledge of the ring's counter reads"

[[crossing]]
scheme = "other"
from = ["vrst*_n"]
to = ["u_pair*.vrst_n"]
reason = "each raw vault reset also enters its partition, which synchronizes it on its own vault clock; the partition's own sign-off checks that synchronizer"

[[crossing]]
scheme = "reset"
from = ["crst_n", "rrst_n", "lrst*_n", "vrst*_n"]
reason = "raw reset pins into their synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_link*.u_receive.u_packet_counter.data", "u_link*.u_receive.u_error_counter.data"]
to = ["u_ring_node.held"]
reason = "counter snapshots, held until the acknowledge has been synchronized into the ring's clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.counter_write"]
to = ["u_link*.u_receive.u_packet_counter.count", "u_link*.u_receive.u_error_counter.count"]
reason = "the clear flag of a ring write, held with the request and used once the request is synchronized"

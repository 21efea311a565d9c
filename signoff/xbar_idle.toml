# Top level xbar, power with no packet moving
include = "signoff/xbar.toml"
name = "xbar_idle"

# Take the activity from the workload run between the resets' release and the first packet
[power]
workload = "test=workload,seed=1"
from_ns = 86.8
to_ns = 136.8

# Count each partition with its own power over the same window (run vault_pair_idle), since its
# default is the partition's workload run
macro_mw.vault_pair = 12.904

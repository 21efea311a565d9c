# Top level xbar, power with no packet moving over the ring run's counter reads
include = "signoff/xbar.toml"
name = "xbar_idle_ring"

# Take the activity from the ring run after its first drain, while the ring reads the counters
[power]
workload = "test=ring,seed=12"
from_ns = 1100
to_ns = 15900

# Count each partition with its own power over the same window (run vault_pair_idle_ring), since
# its default is the partition's workload run
macro_mw.vault_pair = 12.906

# Partition vault_pair, power with no packet moving over the ring run's counter reads
include = "signoff/vault_pair.toml"
name = "vault_pair_idle_ring"

# Take the activity from the ring run after its first drain, while the ring reads the counters
[power]
workload = "test=ring,seed=12"
from_ns = 1100
to_ns = 15900

# Partition vault_pair, power with no packet moving
include = "signoff/vault_pair.toml"
name = "vault_pair_idle"

# Take the activity from the workload run between the resets' release and the first packet
[power]
workload = "test=workload,seed=1"
from_ns = 86.8
to_ns = 136.8

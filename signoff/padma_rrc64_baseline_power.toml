# The 64-link chip with sign-off's power window on the workload's sustained
# stretch, for the power baseline (make power-baseline); the level's own
# configuration keeps the whole workload, so no figure of the level changes
include = "signoff/padma_rrc64.toml"

[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

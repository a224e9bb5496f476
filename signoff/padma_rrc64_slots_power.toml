# Release 2.1 with sign-off's power window on the workload's sustained stretch, for the
# power baseline (make power-baseline); the level's own configuration keeps the
# whole workload, so no release figure changes
include = "signoff/padma_rrc64_slots.toml"

[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

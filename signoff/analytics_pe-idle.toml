# ===========================================================================
# analytics_pe-idle.toml : partition power in the bench's idle window
# ===========================================================================

include = "signoff/analytics_pe.toml"

[power]
from_ns = "idle_start_ns"
to_ns   = "idle_end_ns"

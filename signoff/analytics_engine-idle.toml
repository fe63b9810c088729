# ===========================================================================
# analytics_engine-idle.toml : engine power in the bench's idle window
# ===========================================================================

include = "signoff/analytics_engine.toml"

[power]
from_ns = "idle_start_ns"
to_ns   = "idle_end_ns"

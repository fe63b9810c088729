# ===========================================================================
# analytics_engine-load.toml : engine power in the bench's load window
# ===========================================================================

include = "signoff/analytics_engine.toml"

[power]
from_ns = "load_start_ns"
to_ns   = "load_end_ns"

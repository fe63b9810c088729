# ===========================================================================
# analytics_pe-load.toml : partition power in the bench's load window
# ===========================================================================

include = "signoff/analytics_pe.toml"

[power]
from_ns = "load_start_ns"
to_ns   = "load_end_ns"

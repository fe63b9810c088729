# ===========================================================================
# analytics_pe.toml : sign-off configuration of the processing element
# ===========================================================================

include = "signoff/analytics_pe.limits.toml"
design  = "designs/analytics_pe.json"

[files]
synth = "build/analytics_pe/synth/netlist.v"
def   = "build/analytics_pe/final.def"
gds   = "build/analytics_pe/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/analytics_pe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/analytics_pe.shift.sdc"]

# The partition's own port budgets, derived from the top's floorplan in the
# specification (Interfaces and budgets)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# In the rest of the engine, which the bench runs around the partition
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"

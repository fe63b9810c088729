# ===========================================================================
# analytics_engine.toml : sign-off configuration of the engine top
# ===========================================================================

include = "signoff/analytics_engine.limits.toml"
design  = "designs/analytics_engine.json"

# ctrl_clk is clk divided by two outside the engine, in phase with it
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/analytics_engine/synth/netlist.v"
def   = "build/analytics_engine/final.def"
gds   = "build/analytics_engine/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/analytics_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/analytics_engine.shift.sdc"]

# ---------------------------------------------------------------------------
# Memories and the hardened partition
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Inside each partition
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "analytics_pe"
lef  = "build/analytics_pe/abstract/analytics_pe.lef"
gds  = "build/analytics_pe/final.gds"
lib  = { slow = "build/analytics_pe/abstract/analytics_pe.ss.lib", typical = "build/analytics_pe/abstract/analytics_pe.tt.lib", fast = "build/analytics_pe/abstract/analytics_pe.ff.lib" }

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

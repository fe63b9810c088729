# ===========================================================================
# analytics_engine.toml : sign-off configuration of the engine top
# ===========================================================================

include = "signoff/analytics_engine.limits.toml"
design  = "designs/analytics_engine.json"

# ctrl_clk is clk divided by two outside the engine, in phase with it
related_clocks = [["clk", "ctrl_clk"]]

# The top runs with four partitions beside it; give its tools more time
patience = 2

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

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_arid[5]",
  "m_axi_arid[4]",
  "m_axi_arlen[7]",
  "m_axi_arlen[6]",
  "m_axi_arlen[5]",
  "m_axi_arlen[4]",
  "m_axi_awid[5]",
  "m_axi_awid[4]",
  "m_axi_awid[3]",
  "m_axi_awid[2]",
  "m_axi_wstrb[0]",
  "m_axi_wstrb[1]",
  "m_axi_wstrb[2]",
  "m_axi_wstrb[3]",
  "m_axi_wstrb[4]",
  "m_axi_wstrb[5]",
  "m_axi_wstrb[6]",
  "m_axi_wstrb[7]",
  "m_axi_wstrb[8]",
  "m_axi_wstrb[9]",
  "m_axi_wstrb[10]",
  "m_axi_wstrb[11]",
  "m_axi_wstrb[12]",
  "m_axi_wstrb[13]",
  "m_axi_wstrb[14]",
  "m_axi_wstrb[15]",
  "m_axi_wstrb[16]",
  "m_axi_wstrb[17]",
  "m_axi_wstrb[18]",
  "m_axi_wstrb[19]",
  "m_axi_wstrb[20]",
  "m_axi_wstrb[21]",
  "m_axi_wstrb[22]",
  "m_axi_wstrb[23]",
  "m_axi_wstrb[24]",
  "m_axi_wstrb[25]",
  "m_axi_wstrb[26]",
  "m_axi_wstrb[27]",
  "m_axi_wstrb[28]",
  "m_axi_wstrb[29]",
  "m_axi_wstrb[30]",
  "m_axi_wstrb[31]"
]
reason = "ID bits above the PE and run numbers are reserved and driven 0, bursts are at most 16 beats, and the lower half of every write beat is written, since each line starts with the record at its lower address"

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_araddr[0]",
  "m_axi_araddr[1]",
  "m_axi_araddr[2]",
  "m_axi_araddr[3]",
  "m_axi_araddr[4]",
  "m_axi_araddr[5]",
  "m_axi_awaddr[0]",
  "m_axi_awaddr[1]",
  "m_axi_awaddr[2]",
  "m_axi_awaddr[3]",
  "m_axi_awaddr[4]",
  "m_axi_awaddr[5]"
]
reason = "every read burst and every write starts on a 64-byte line, so the byte-offset bits of both addresses are 0"

[[allow]]
what   = "unread_input"
names  = [
  "m_axi_bid[2]",
  "m_axi_bid[3]",
  "m_axi_bid[4]",
  "m_axi_bid[5]",
  "m_axi_bresp[0]",
  "m_axi_rid[4]",
  "m_axi_rid[5]",
  "m_axi_rresp[0]",
  "m_axi_rlast",
  "s_axil_awprot[0]",
  "s_axil_awprot[1]",
  "s_axil_awprot[2]",
  "s_axil_arprot[0]",
  "s_axil_arprot[1]",
  "s_axil_arprot[2]",
  "s_axil_wstrb[0]",
  "s_axil_wstrb[1]",
  "s_axil_wstrb[2]",
  "s_axil_wstrb[3]",
  "s_axil_awaddr[0]",
  "s_axil_awaddr[1]",
  "s_axil_araddr[0]",
  "s_axil_araddr[1]"
]
reason = "IDs above the PE and run numbers are never issued; SLVERR and DECERR differ in bit 1 alone and EXOKAY counts as OKAY; R beats are placed by ID and count, not by RLAST; the control port ignores protection and strobes and takes whole words"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_pe*.scan_in"]
modes  = ["func"]
reason = "the scan inputs carry no functional data: with scan_en held at 0 every scan flop takes its functional input, so the functional SDC drops their setup check, and shift mode times them against the 5 ns clock"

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

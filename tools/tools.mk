# ===========================================================================
# tools.mk : the team's four tools and their command lines
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Each tool's own version line; a new version redoes its stages
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION   = $(shell $(PNR) --version 2>&1 | head -1)
SIM_VERSION   = $(shell $(SIM) --version 2>&1 | head -1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1 | head -1)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The script takes its inputs from the environment (tools/synth.tcl)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------

# A layout stage: $(PNR_RUN) flow/STAGE.tcl. The tool's own options
# beyond OpenROAD's commands are in PNR_OPTIONS, which every stage sources.
PNR_OPTIONS := tools/pnr_options.tcl
PNR_RUN = PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) -exit

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Four-state simulation: $(SIM_RUN) -f FILES.f --top TOP --seed N
SIM_RUN = $(SIM) sim

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(EQUIV_RUN) DESIGN KIND NETLIST FOLDER, KIND synth or layout
EQUIV_RUN   = tools/eqcheck/run.sh
EQUIV_FILES = tools/eqcheck/run.sh tools/eqcheck/$(1).yaml.in tools/eqcheck/drop_ports.py

# Netlist of a layout database, for the check against the RTL
NETLIST_FROM_DB       = $(PNR) -exit tools/eqcheck/netlist_from_db.tcl
NETLIST_FROM_DB_FILES = tools/eqcheck/netlist_from_db.tcl

# ===========================================================================
# netlist_from_db.tcl : Verilog netlist of a layout database
# ===========================================================================

read_db $::env(DB)

# Taps and fillers have no logic; the check compares logic alone
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

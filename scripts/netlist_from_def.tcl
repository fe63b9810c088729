# ===========================================================================
# netlist_from_def.tcl : Verilog netlist of a placed DEF
# ===========================================================================

set_thread_count 4

set tech_dir $::env(TECH_DIR)
source $tech_dir/tech.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach memory $memories {
    read_lef $memory_lef($memory)
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}

read_def $::env(DEF)

# Taps, fillers and decaps have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# ===========================================================================
# global_place.tcl : timing-driven global placement
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# Every tied input gets its own tie cell beside it, not a buffer tree
# behind one shared tie
repair_tie_fanout
mark_cells tie

set place_options [list -timing_driven -density $place_density]
if {$place_routability_driven} {
    lappend place_options -routability_driven
}
# Timing-driven placement keeps the buffers of its own setup repair
global_placement {*}$place_options
mark_cells setup

# Scan inputs stay open until the chains are stitched
check_constraints global_place {*/SI}
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage global_place

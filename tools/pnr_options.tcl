# ===========================================================================
# pnr_options.tcl : the layout tool's options beyond OpenROAD's commands
# ===========================================================================

# Sourced by flow/common.tcl in every layout stage (PNR_OPTIONS, set in
# tools.mk). The flow's scripts use OpenROAD's commands; where laypnr's
# tree builder takes options that OpenROAD's has not, they are given here.

# Clock gates that drive their registers themselves, as leaves of the tree
proc clock_tree_leaf_gates {names} {
    set_cts_config -leaf_gates $names
}

# Options of clock_tree_synthesis beyond OpenROAD's: the limit on skew and,
# where a level's settings give one, the scale of the slew aim at the
# registers (laypnr's -load_ratio: the aim times value / 0.6)
proc clock_tree_tool_options {} {
    set options [list -max_skew $::clock_max_skew]
    if {[info exists ::clock_load_ratio]} {
        lappend options -load_ratio $::clock_load_ratio
    }
    return $options
}

# Options of global_placement beyond OpenROAD's: where a level's settings
# give place_repair_overflow, the placer's timing repair runs only in its
# passes at or under that overflow (laypnr's -keep_resize_below_overflow;
# its passes stand at 0.3 and 0.18)
proc global_place_tool_options {} {
    set options {}
    if {[info exists ::place_repair_overflow]} {
        lappend options -keep_resize_below_overflow $::place_repair_overflow
    }
    return $options
}

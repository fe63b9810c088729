# ===========================================================================
# abstract.tcl : block LEF and one corner's timing view
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output.
set corner ss
if {[info exists ::env(CORNER)]} {
    set corner [string tolower $::env(CORNER)]
}
set stage detail_place
if {[info exists ::env(ABSTRACT_FROM)]} {
    set stage $::env(ABSTRACT_FROM)
}

read_libraries $corner
read_db $build_dir/$stage.odb

# The SDC without its driving cells, which would count into every arc
set handle [open $sdc_file r]
set lines [split [read $handle] \n]
close $handle
set view_sdc $build_dir/abstract/$design.view.sdc
file mkdir [file dirname $view_sdc]
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle
set sdc_file $view_sdc

# Behind the tree the views carry its latency, and a routed stage gives
# its extracted parasitics of this corner
set ::clock_tree_built [expr {$stage in {cts route eco final}}]
read_constraints
set_layer_parasitics
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set spef $build_dir/parasitics/$stage.$corner.spef
if {$stage eq "final"} {
    if {![file exists $spef]} {
        error "no parasitics of the final layout at $spef"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/abstract/$design.$corner.lib

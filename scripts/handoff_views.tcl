# ===========================================================================
# handoff_views.tcl : timing reports and LVS netlist of a final layout
# ===========================================================================

# Environment: DESIGN, TECH_DIR, MODE (func or shift), CORNER (ss or ff),
# REPORT; with NETLIST set it writes the netlist with physical cells instead.

set design   $::env(DESIGN)
set tech_dir $::env(TECH_DIR)
source $tech_dir/tech.tcl
source flow/settings/$design.tcl

read_db build/$design/final.odb

# LVS netlist: every cell, taps and fill included, with supply pins
if {[info exists ::env(NETLIST)]} {
    write_verilog -include_pwr_gnd $::env(NETLIST)
    exit
}

set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    constraints/$design.$mode.sdc
set spef   build/$design/parasitics/final.$corner.spef
foreach input [list $sdc $spef] {
    if {![file exists $input]} {
        error "handoff: missing $input"
    }
}

# Libraries of one corner; the memories have a typical view only, and the
# partition its own view of each corner
foreach lib $cell_libs($corner) {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty $memory_lib($master)
}
foreach master $block_masters {
    read_liberty build/$master/abstract/$master.$corner.lib
}

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst paths of each clock group: setup at SS, hold at SS and FF
set handle [open $::env(REPORT) w]
puts $handle "$design, mode $mode, corner $corner, final layout with extracted parasitics"
if {$corner eq "ss"} {
    puts $handle [format "setup WNS %.1f ps, TNS %.1f ps" \
                      [expr {[sta::worst_slack_cmd max] * 1e12}] \
                      [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}
puts $handle [format "hold WNS %.1f ps, TNS %.1f ps" \
                  [expr {[sta::worst_slack_cmd min] * 1e12}] \
                  [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Worst slack of the paths between two clocks (ps, the SDC's unit), for the
# skew that the chip may leave between their pins
set clocks [all_clocks]
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -from $launch -to $capture -path_delay $delay \
                           -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                lappend slacks none
            } else {
                lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
            }
        }
        puts $handle [format "crossing %s to %s: setup %s ps, hold %s ps" \
                          [get_name $launch] [get_name $capture] {*}$slacks]
    }
}
close $handle
if {$corner eq "ss"} {
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 >> $::env(REPORT)
}
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} \
    -digits 1 >> $::env(REPORT)

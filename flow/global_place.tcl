# ===========================================================================
# global_place.tcl : timing-driven global placement
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# Every tied input first gets a tie cell of its own, which placement puts
# beside it; once placed, pins near one another share one (below)
repair_tie_fanout
mark_cells tie

set place_options [list -timing_driven -density $place_density {*}[global_place_tool_options]]
if {$place_routability_driven} {
    lappend place_options -routability_driven
}
# Timing-driven placement keeps the buffers of its own setup repair
global_placement {*}$place_options
mark_cells setup

# Constant pins of cells near one another share a tie: the ties of each
# value are taken out and their pins grouped by location, halved across the longer
# side until a group holds at most tie_fanout pins within a half
# perimeter of tie_span um, with one tie at the group's centre. A tie
# drives no timing path, so the group's size is bound only by the
# fanout and the reach of its wire.
proc split_ties {entries fanout span} {
    set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $entries] <= $fanout && [microns [expr {$width + $height}]] <= $span} {
        return [list $entries]
    }
    set entries [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set half [expr {[llength $entries] / 2}]
    return [concat [split_ties [lrange $entries 0 [expr {$half - 1}]] $fanout $span] \
                   [split_ties [lrange $entries $half end] $fanout $span]]
}

set block [ord::get_db_block]
foreach {tie_master tie_pin} $tie_cells {
    set master [[ord::get_db] findMaster $tie_master]
    set entries {}
    set removed 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst isFixed]} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        # A macro's constant pin keeps a tie of its own: the limit repair
        # gives each one its own tie again
        set on_macro 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set on_macro 1
                }
            }
        }
        if {$on_macro} {
            continue
        }
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lassign [$iterm getAvgXY] found x y
                    lappend entries [list $x $y $iterm]
                    $iterm disconnect
                }
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {![llength $entries]} {
        continue
    }
    set index 0
    foreach group [split_ties $entries $tie_fanout $tie_span] {
        set name shared_tie_${tie_pin}_$index
        set net [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set tie [odb::dbInst_create $block $master $name]
        [$tie findITerm $tie_pin] connect $net
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr index
    }
    puts "ties: $removed $tie_master for [llength $entries] pins, now $index shared"
}
connect_supplies
mark_cells tie

# Scan inputs stay open until the chains are stitched
check_constraints global_place {*/SI}
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage global_place

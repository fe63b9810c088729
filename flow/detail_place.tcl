# ===========================================================================
# detail_place.tcl : electrical repair, legal placement, placed timing
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Case analysis holds the scan enable in this mode, and the port buffers
# and repair leave a held port alone, so it is released until the SDC is
# read again.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]

# Buffers that placement's repair put right at a port would stand in for
# its port buffer, which buffer_ports then leaves out, and a later repair
# may take them away and leave the port on logic: they go first.
set block [ord::get_db_block]
set placement_buffers [dict create]
set handle [open $build_dir/cells/global_place.txt r]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "setup"} {
        dict set placement_buffers [lindex $line 1] 1
    }
}
close $handle
set at_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $placement_buffers [$inst getName]]
            && [regexp {^BUFx} [[$inst getMaster] getName]]} {
            lappend at_ports [$inst getName]
        }
    }
}
set at_ports [lsort -unique $at_ports]
if {[llength $at_ports]} {
    remove_buffers {*}$at_ports
}
puts "port buffers: [llength $at_ports] buffers of placement's repair taken off the ports"

buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer
mark_cells port

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# Every scan flop and clock gate takes the scan enable, so it gets a tree
# of its own: the pins are split in halves across the longer side until a
# group is small enough for one buffer at its centre, and the buffers are
# grouped the same way, level by level, up to the port buffer. Left to the
# general repair, the net was buffered only to its limits and broke them
# again on the routed wires.
set block [ord::get_db_block]
set tree_master [[ord::get_db] findMaster $scan_enable_buffer]
set port_net [[$block findBTerm $scan_enable_port] getNet]
set root ""
foreach iterm [$port_net getITerms] {
    set root [[[$iterm getInst] findITerm Y] getNet]
}
if {[llength [$port_net getITerms]] != 1 || $root eq "NULL"} {
    error "$scan_enable_port is not behind one port buffer"
}

# Buffers and inverter pairs that placement's repair put on the net are
# taken out first
set sinks {}
set nets [list [list $root 0]]
set removed 0
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master -> kind]} {
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            odb::dbInst_destroy $inst
            incr removed
        } elseif {$inverted} {
            error "$scan_enable_port reaches [$inst getName] inverted"
        } elseif {$net ne $root} {
            lappend sinks $iterm
        }
    }
    if {$net ne $root} {
        odb::dbNet_destroy $net
    }
}
foreach iterm $sinks {
    $iterm connect $root
}
puts "scan enable: $removed buffers taken out, [llength [$root getITerms]] pins on $scan_enable_port"

for {set level 0} {1} {incr level} {
    set entries {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend entries [list $x $y $iterm]
        }
    }
    if {[llength $entries] <= $scan_enable_fanout} {
        break
    }
    set index 0
    foreach group [split_by_location $entries $scan_enable_fanout] {
        buffer_group $root $group $tree_master scan_enable_${level}_$index
        incr index
    }
    puts "scan enable: level $level, $index buffers"
}
mark_cells scan_enable

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
mark_cells limit
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/detail_place.placement.rpt

check_macros
connect_supplies
check_supplies
check_constraints detail_place

# ---------------------------------------------------------------------------
# Placed timing at SS, ideal clocks
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/detail_place.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/detail_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_place.electrical.rpt
report_design_area
report_cell_usage > $reports/detail_place.cells.rpt

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts [format "placed timing: WNS %.1f ps, TNS %.1f ps" $worst $total]
if {$worst < $placed_slack_floor} {
    puts [format "placed timing: %.1f ps past the period, more than the %.0f ps allowed" \
              [expr {-$worst}] [expr {-$placed_slack_floor}]]
}

save_stage detail_place

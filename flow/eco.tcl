# ===========================================================================
# eco.tcl : last timing and limit repair on extracted wires
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

read_clocked_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $build_dir/parasitics

extract_corners $build_dir/parasitics/route
report_stage eco_before

# Hold keeps a margin, since flat timing of the engine reads a block's
# hold a few ps worse than the block alone
proc misses {} {
    return [expr {[misses_setup $::eco_setup_margin]
                  || [sta::worst_slack -min] < $::eco_hold_margin
                  || [electrical_violations] > 0}]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

proc placements {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $found
}

for {set round 1} {$round <= $eco_rounds && [misses]} {incr round} {
    set before [placements]

    # Only new and resized cells may move: the rest are locked around the
    # legalization and set free again after it.
    global_route -start_incremental
    repair_limits
    mark_cells limit
    repair_setup $eco_setup_margin
    mark_cells setup
    if {[sta::worst_slack -min] < $eco_hold_margin} {
        repair_hold $eco_hold_margin $eco_setup_margin
    }
    mark_cells hold

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets of every new, resized or moved cell are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
    puts "eco round $round: [dict size $touched] nets routed again"

    set drc_markers [route_details $reports/eco.drc.rpt]
    if {$drc_markers > 0} {
        write_db $build_dir/eco.failed.odb
        error "eco round $round: $drc_markers router markers left, see $reports/eco.drc.rpt"
    }

    # Saved ahead of extraction, which drops the router's patches
    connect_supplies
    check_supplies
    save_stage eco
    extract_corners $build_dir/parasitics/eco
    report_stage eco_round_$round
}
set rounds [expr {$round - 1}]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_constraints eco
set antenna_violations [check_antennas -report_file $reports/eco.antenna.rpt]
if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations, see $reports/eco.antenna.rpt"
}
if {[misses]} {
    puts "eco: misses remain after $eco_rounds rounds, see $reports/eco_round_*.setup.rpt"
}

# A routed database that needs nothing is passed on as it stands
if {$rounds == 0} {
    file copy -force $build_dir/route.odb $build_dir/eco.odb
    file copy -force $build_dir/route.def $build_dir/eco.def
    write_cell_record eco
}
puts "eco: $rounds rounds"
report_stage eco

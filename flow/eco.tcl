# ===========================================================================
# eco.tcl : last timing and limit repair on extracted wires
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_nets.tcl

read_clocked_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $build_dir/parasitics

extract_corners $build_dir/parasitics/route
report_stage eco_before

# Wires of the given nets are taken up and routed again; a stage that
# changed nets is saved and extracted afresh
proc route_again {nets label} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/eco.congestion.rpt
    puts "$label: [llength $nets] nets routed again"

    set drc_markers [route_details $::reports/eco.drc.rpt]
    if {$drc_markers > 0} {
        write_db $::build_dir/eco.failed.odb
        error "$label: $drc_markers router markers left, see $::reports/eco.drc.rpt"
    }

    # Saved ahead of extraction, which drops the router's patches
    connect_supplies
    check_supplies
    save_stage eco
    extract_corners $::build_dir/parasitics/eco
}
set changed 0

# ---------------------------------------------------------------------------
# Port registers near the registers' mean
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, and sign-off
# holds each register on a port path within 5% of the period of it. The
# tree balances on estimated wires: at the top, the branch of the few free
# registers, a chain of single buffers over long wires, came out 23 and
# 41 ps late once routed (run recovery-4). Where the settings give
# port_skew_aim (ps), a port register further than that from the mean at
# SS moves to the net of the tree builder's buffers (clkbuf_*) in its own
# branch, below the same gate, whose arrival is nearest the mean. The
# delay and feed buffers before the partitions and memories are left out.
# A leaf buffer left without loads is taken out.
proc port_registers {} {
    set registers [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            dict set registers [get_full_name [$pin instance]] $pin
        }
    }
    set found [dict create]
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
                        [get_fanin -to [all_outputs] -startpoints_only]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [$pin instance]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return [dict values $found]
}

proc port_register_moves {} {
    set means [dict create]
    foreach clock [all_clocks] {
        dict set means [get_full_name $clock] [mean_register_arrival [get_full_name $clock]]
    }
    set moves {}
    set registers [port_registers]
    set worst 0.0
    foreach pin $registers {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "port register [get_full_name $pin] has [llength $clocks] clocks"
        }
        set mean [dict get $means [get_full_name $clocks]]
        set error [expr {[get_property $pin arrival_max_rise] - $mean}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= $::port_skew_aim} {
            continue
        }
        set iterm [$::block findITerm [get_full_name $pin]]
        set candidates {}
        foreach candidate [tree_nets_below [[tree_root_net [$iterm getNet]] getName]] {
            if {[string match clkbuf_* [[[lindex $candidate 1] getInst] getName]]} {
                lappend candidates $candidate
            }
        }
        # A register behind a clock gate that drives it as a leaf has no
        # buffered net to move to, and stays
        if {![llength $candidates]} {
            puts [format "port registers: %s %+.1f ps from the mean, no buffered net of its tree, kept" \
                      [get_full_name $pin] $error]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lassign [nearest_tree_net $candidates $mean $x $y $::port_skew_distance_weight] net arrival
        puts [format "port registers: %s %+.1f ps from the mean, %s at %+.1f ps" \
                  [get_full_name $pin] $error [$net getName] [expr {$arrival - $mean}]]
        if {$net ne [$iterm getNet]} {
            lappend moves [list $iterm $net]
        }
    }
    puts [format "port registers: %d, furthest %.1f ps from the mean, %d to move" \
              [llength $registers] $worst [llength $moves]]
    return $moves
}

if {[info exists port_skew_aim]} {
    for {set pass 1} {$pass <= $port_skew_passes} {incr pass} {
        set moves [port_register_moves]
        if {![llength $moves]} {
            break
        }
        global_route -start_incremental
        set touched [dict create]
        foreach move $moves {
            lassign $move iterm net
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            dict set touched [$net getName] $net
            if {[llength [$old_net getITerms]] > 1} {
                dict set touched [$old_net getName] $old_net
                continue
            }
            set buffer [[driver_of $old_net] getInst]
            set input [[$buffer findITerm A] getNet]
            dict set touched [$input getName] $input
            puts "port registers: [$buffer getName] left without loads, taken out"
            # An earlier move of this pass may have named the net as touched
            dict unset touched [$old_net getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
        }
        route_again [dict values $touched] "port registers, pass $pass"
        set changed 1
        report_stage eco_port_$pass
    }
    port_register_moves
}

# ---------------------------------------------------------------------------
# Registers on a slow clock edge
# ---------------------------------------------------------------------------

# Sign-off holds every register's clock pin within 60 ps of slew at TT.
# A port register moved to a trunk net can sit far from the buffer that
# drives it: u_reset_regs.pe_rst_n[3], 74 um from a trunk buffer of the
# top, read 114 ps (run release-15). Where the settings give
# clock_pin_slew_aim (ps, at SS), a register over it gets a buffer of its
# own (clock_pin_buffer) beside it. The buffer taps the net of a tree
# builder's buffer (clkbuf_*) in the register's tree whose arrival, with
# clock_pin_buffer_delay (ps) added, is nearest the registers' mean, with
# clock_pin_distance_weight (ps per um) on the distance, since a long wire
# to the buffer delays the edge more than the driver's arrival shows. Only
# the new buffers move in the legalization.
proc slow_clock_pins {} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set slew [get_property $pin slew_max_rise]
        if {$slew > $::clock_pin_slew_aim} {
            puts [format "slow clock pins: %s %.1f ps" [get_full_name $pin] $slew]
            lappend found $pin
        }
    }
    return $found
}

if {[info exists clock_pin_slew_aim]} {
    set slow [slow_clock_pins]
    if {[llength $slow]} {
        global_route -start_incremental
        set master [[ord::get_db] findMaster $clock_pin_buffer]
        set before [$block getInsts]
        set touched [dict create]
        set index 0
        foreach pin $slow {
            set clock [get_full_name [get_property $pin clocks]]
            set mean [mean_register_arrival $clock]
            set iterm [$block findITerm [get_full_name $pin]]
            set old_net [$iterm getNet]
            set candidates {}
            foreach candidate [tree_nets_below [[tree_root_net $old_net] getName]] {
                if {[string match clkbuf_* [[[lindex $candidate 1] getInst] getName]]} {
                    lappend candidates $candidate
                }
            }
            lassign [$iterm getAvgXY] found x y
            lassign [nearest_tree_net $candidates [expr {$mean - $clock_pin_buffer_delay}] $x $y \
                         $clock_pin_distance_weight] net arrival
            set buffer [buffer_group $net [list [list $x $y $iterm]] $master clkslew_$index]
            set output [[$buffer findITerm Y] getNet]
            $output setSigType CLOCK
            puts [format "slow clock pins: %s behind %s on %s at %+.1f ps" [get_full_name $pin] \
                      [$buffer getName] [$net getName] [expr {$arrival - $mean}]]
            foreach changed_net [list $old_net $net $output] {
                dict set touched [$changed_net getName] $changed_net
            }
            incr index
        }
        mark_cells tree

        set locked {}
        foreach inst $before {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        route_again [dict values $touched] "slow clock pins"
        set changed 1
        report_stage eco_slew
        slow_clock_pins
    }
}

# Worst hold slack, with the inputs that the ECO holds earlier
# (eco_port_hold_margin) taken that much earlier
proc worst_hold {} {
    if {![info exists ::eco_port_hold_margin]} {
        return [sta::worst_slack -min]
    }
    set tightened [tighten_port_hold -1]
    set slack [sta::worst_slack -min]
    restore_port_hold $tightened
    return $slack
}

# Hold keeps a margin, since flat timing of the engine reads a block's
# hold a few ps worse than the block alone
proc misses {} {
    return [expr {[misses_setup $::eco_setup_margin]
                  || [worst_hold] < $::eco_hold_margin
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

# A level may hold chosen inputs earlier in the ECO's hold repair alone
# (port_hold_inputs), where sign-off reads their hold worse than the flow
if {[info exists eco_port_hold_margin]} {
    set port_hold_margin $eco_port_hold_margin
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
    if {[worst_hold] < $eco_hold_margin} {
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
    route_again [dict values $touched] "eco round $round"
    set changed 1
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
if {!$changed} {
    file copy -force $build_dir/route.odb $build_dir/eco.odb
    file copy -force $build_dir/route.def $build_dir/eco.def
    write_cell_record eco
}
puts "eco: $rounds rounds"
report_stage eco

# ===========================================================================
# corners.tcl : corners and shared steps of the stages behind the tree
# ===========================================================================

# Setup is judged at SS, hold at SS and FF, clock slew at TT. Each corner
# gets its own libraries; the memories' typical view serves all three.
proc read_corner_libraries {} {
    define_corners {*}$::timing_corners
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach master $::macro_masters {
        read_lef $::memory_lef($master)
    }
    foreach master $::block_masters {
        read_lef [block_view $master lef]
    }

    foreach corner $::timing_corners {
        foreach lib $::cell_libs($corner) {
            read_liberty -corner $corner $lib
        }
        foreach master $::macro_masters {
            read_liberty -corner $corner $::memory_lib($master)
        }
        foreach master $::block_masters {
            read_liberty -corner $corner [block_view $master $corner.lib]
        }
    }
    set_dont_use $::dont_use_cells
}

# A stage behind the tree: propagated clocks, and port budgets from the
# mean arrival at the registers
proc read_clocked_stage {stage} {
    read_corner_libraries
    read_db $::build_dir/$stage.odb
    set_layer_parasitics
    set_wire_rc -clock -layer $::clock_wire_layer
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    start_cell_record
}

# Hold repair may use the kit's delay cells, which placement and setup
# repair leave alone: one of them stands for two or three buffers. Ends
# that meet the margin get no padding.
#
# Where the settings give port_hold_margin (ps) and port_hold_inputs (a
# list of clock and port pattern pairs), the repair also holds those inputs
# that much earlier than their constraints: their minimum input delays
# move back against the same reference pin, and come back to zero after.
proc repair_hold {hold_margin setup_margin} {
    set tightened [tighten_port_hold -1]
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
    set_dont_use [get_lib_cells $::hold_cells]
    restore_port_hold $tightened
}

# Setup repair to a margin, run only where it is missed.
#
# Where the settings give port_setup_margin (ps) and port_setup_inputs (a
# list of clock, port pattern and budget triples), the inputs' maximum
# input delays stand that much above their budgets while the repair runs,
# against the same reference, and come back to their budgets after.
proc repair_setup {setup_margin} {
    set tightened [tighten_port_setup]
    if {[sta::worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    restore_port_setup $tightened
}

# Misses setup by the margin, with the inputs of port_setup_inputs held
# late as in repair_setup
proc misses_setup {setup_margin} {
    set tightened [tighten_port_setup]
    set missed [expr {[sta::worst_slack -max] < $setup_margin}]
    restore_port_setup $tightened
    return $missed
}

# Sets the maximum input delay of the inputs of port_setup_inputs to their
# budgets plus the margin; returns the references, ports and budgets.
proc tighten_port_setup {} {
    if {![info exists ::port_setup_margin] || ![info exists ::port_setup_inputs]} {
        return {}
    }
    set tightened {}
    foreach {clock pattern budget} $::port_setup_inputs {
        set ports [get_ports -filter "direction == input" $pattern]
        if {![llength $ports]} {
            error "port_setup_inputs: no input matches $pattern"
        }
        set reference [at_mean_arrival $clock]
        set delay [expr {$budget + $::port_setup_margin}]
        set_input_delay -max $delay {*}$reference -add_delay $ports
        lappend tightened $reference $ports $budget
        puts "setup repair: [llength $ports] inputs of $clock held $delay ps from their reference"
    }
    return $tightened
}

proc restore_port_setup {tightened} {
    foreach {reference ports budget} $tightened {
        set_input_delay -max $budget {*}$reference -add_delay $ports
    }
}

# Sets the minimum input delay of the listed inputs to their constraint's
# (port_hold_base, 0 unless the settings give it) plus sign times the
# margin; returns the references and ports that it set.
proc tighten_port_hold {sign} {
    if {![info exists ::port_hold_margin] || ![info exists ::port_hold_inputs]} {
        return {}
    }
    set tightened {}
    foreach {clock pattern} $::port_hold_inputs {
        set ports [get_ports -filter "direction == input" $pattern]
        if {![llength $ports]} {
            error "port_hold_inputs: no input matches $pattern"
        }
        set reference [at_mean_arrival $clock]
        set_input_delay -min [expr {[port_hold_base] + $sign * $::port_hold_margin}] {*}$reference \
            -add_delay $ports
        lappend tightened $reference $ports
        puts "hold repair: [llength $ports] inputs of $clock held [expr {$sign * $::port_hold_margin}] ps from their constraint"
    }
    return $tightened
}

proc port_hold_base {} {
    return [expr {[info exists ::port_hold_base] ? $::port_hold_base : 0}]
}

# Gives the inputs of tighten_port_hold their constraint's delay again
proc restore_port_hold {tightened} {
    foreach {reference ports} $tightened {
        set_input_delay -min [port_hold_base] {*}$reference -add_delay $ports
    }
}

# Slew, capacitance and fanout limits broken. The SDC holds the scan
# enable at 0 by case analysis, which hides its tree's slews; sign-off
# reads them in both modes, so they are counted with the enable free.
proc electrical_violations {} {
    release_scan_enable
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                     + [sta::max_fanout_violation_count]}]
    hold_scan_enable
    return $count
}

proc release_scan_enable {} {
    if {[info exists ::scan_enable_port]} {
        unset_case_analysis [get_ports $::scan_enable_port]
    }
}

proc hold_scan_enable {} {
    if {[info exists ::scan_enable_port]} {
        set_case_analysis 0 [get_ports $::scan_enable_port]
    }
}

# The next larger cell of a buffer's or an inverter's family, same Vt
proc larger_cell {cell} {
    if {![regexp {^(BUF|INV)x\d+f?_(ASAP7_75t_\w+)$} $cell -> kind kit]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$cell] 0] area]
    set best ""
    foreach candidate [get_lib_cells */${kind}x*_$kit] {
        set name [get_name $candidate]
        if {[get_property $candidate dont_use] || ![regexp "^${kind}x\\d+f?_$kit\$" $name]} {
            continue
        }
        set candidate_area [get_property $candidate area]
        if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
            set best $name
            set best_area $candidate_area
        }
    }
    return $best
}

# Slew, load and fanout repair on routed wires, on the nets that break a
# limit only. The general repair also buffers nets that break nothing: at
# the top it put 16,785 cells in for 7 slews (run top-route-8). The driver
# of each breaking net is sized up first, and a net that still breaks has
# its loads split in two halves, each behind a buffer at its centre.
proc breaking_nets {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set nets [dict create]
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}

proc repair_limits {} {
    if {[electrical_violations] == 0} {
        return
    }
    release_scan_enable
    set block [ord::get_db_block]
    foreach net_name [breaking_nets] {
        set net [get_nets $net_name]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_full_name [$driver instance]]
            set larger [larger_cell [get_property [get_cells $inst] ref_name]]
            if {$larger ne ""} {
                replace_cell [get_cells $inst] [lindex [get_lib_cells */$larger] 0]
                puts "limits: $inst sized up to $larger"
            }
        }
    }

    set master [[ord::get_db] findMaster $::limit_buffer]
    foreach net_name [breaking_nets] {
        set net [$block findNet $net_name]
        set entries {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend entries [list $x $y $iterm]
            }
        }
        if {[llength $entries] < 2} {
            puts "limits: $net_name breaks a limit with one load"
            continue
        }
        set index 0
        # A net split in an earlier round already has buffers of its name
        set stem limit_[$net getId]
        set round 0
        while {[$block findInst ${stem}_0] ne "NULL"} {
            set stem limit_[$net getId]_[incr round]
        }
        foreach group [split_by_location $entries [expr {([llength $entries] + 1) / 2}]] {
            buffer_group $net $group $master ${stem}_$index
            incr index
        }
        puts "limits: loads of $net_name split behind $index buffers"
    }
    set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                    + [sta::max_fanout_violation_count]}]
    puts "limits: $left breaks left"
    hold_scan_enable
}

# Extracted parasitics of one corner each; ASAP7 has one set of rules
proc extract_corners {spef_stem} {
    extract_parasitics -ext_model_file $::rcx_rules
    foreach corner $::timing_corners {
        write_spef $spef_stem.$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef_stem.$corner.spef
    }
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# A call of the router ends when its count of markers stops falling; a
# further call goes on from the wires it left and often closes the route.
# Returns the markers left after the last call.
proc route_details {report} {
    lassign [split $::signal_layers -] bottom top
    for {set call 1} {1} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top \
            -verbose 1
        set markers [drt::detailed_route_num_drvs]
        puts "detailed route: $markers markers after call $call"
        if {$markers == 0 || $call >= $::detail_route_calls} {
            return $markers
        }
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc report_stage {stage} {
    set reports $::build_dir/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew capacitance} \
        -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
        > $reports/$stage.electrical.rpt
    report_clock_skew -digits 1 > $reports/$stage.skew.rpt
    report_clock_latency -digits 1 > $reports/$stage.latency.rpt

    set slew_violations [sta::max_slew_violation_count]
    set cap_violations [sta::max_capacitance_violation_count]
    set fanout_violations [sta::max_fanout_violation_count]
    puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage \
              [sta::worst_slack -max] [sta::total_negative_slack -max] \
              [sta::worst_slack -min] [sta::total_negative_slack -min]]
    foreach corner $::timing_corners {
        puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $corner \
                  [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    puts "$stage: slew $slew_violations, capacitance $cap_violations, fanout $fanout_violations violations"
    report_design_area
}

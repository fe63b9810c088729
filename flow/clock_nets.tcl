# ===========================================================================
# clock_nets.tcl : clock tree nets, their drivers and arrivals
# ===========================================================================

# Mean late arrival at the register clock pins of a clock, at SS; pins
# that no clock edge reaches (a gate held by case analysis) are left out.
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A gate's output and the nets of tree buffers below it, through buffers
# only, so that a sink moved among them keeps exactly its own gate's enable
proc tree_nets_below {net_name} {
    set first [$::block findNet $net_name]
    set found {}
    if {[driver_of $first] ne ""} {
        lappend found [list $first [driver_of $first]]
    }
    set queue [list $first]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found [list $output [$inst findITerm Y]]
                lappend queue $output
            }
        }
    }
    return $found
}

# Tree net whose driver switches nearest the given time; nearer nets are
# preferred, at the given weight in ps per um (macro_distance_weight unless
# given)
proc nearest_tree_net {candidates time x y {weight ""}} {
    if {$weight eq ""} {
        set weight $::macro_distance_weight
    }
    set best ""
    set best_cost ""
    foreach candidate $candidates {
        lassign $candidate net driver
        set arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set cost [expr {abs($arrival - $time) + $weight * $distance}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $net $arrival]
            set best_cost $cost
        }
    }
    return $best
}

# First net above a clock net that no buffer drives: the clock port's net
# or the output of a gate
proc tree_root_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

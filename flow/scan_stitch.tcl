# ===========================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$inst findITerm A]
        }
        if {$clock_input eq "NULL"} {
            error "clock of [[$iterm getInst] getName] passes [[$inst getMaster] getName]"
        }
        set net [$clock_input getNet]
    }
    error "clock of [[$iterm getInst] getName] is over 64 cells deep"
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_of $clock [list $x $y $inst]
}

foreach clock [dict keys $flops_of] {
    if {![dict exists $scan_chains $clock]} {
        error "[llength [dict get $flops_of $clock]] scan flops on $clock, which has no chains"
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# The flops of one clock are cut into columns of equal count from west to
# east. Each chain runs north through the west half of its column and back
# south through the east half, so both of its ends lie near the south edge.
proc order_column {column} {
    set column [lsort -integer -index 0 $column]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -increasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    return [concat $north $south]
}

set inverter_master [$db findMaster $scan_inverter]
set buffer_master   [$db findMaster $scan_buffer]
set tie_nets {}
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain  clock  scan_in  scan_out  length"
puts $chain_file "#   position  instance  flip"
puts $chain_file "# flip is 1 where the flop holds the inverse of the bit shifted in"

foreach {clock bits} $scan_chains {
    if {![dict exists $flops_of $clock]} {
        error "no scan flops on $clock"
    }
    set flops [lsort -integer -index 0 [dict get $flops_of $clock]]
    set count [llength $flops]
    set chains [llength $bits]
    set first 0
    for {set index 0} {$index < $chains} {incr index} {
        set bit [lindex $bits $index]
        set last [expr {($index + 1) * $count / $chains - 1}]
        set chain [order_column [lrange $flops $first $last]]
        set first [expr {$last + 1}]

        # Every scan flop shifts SI to QN inverted.
        set net [port_net scan_in\[$bit\]]
        set position 0
        puts $chain_file "chain $bit $clock scan_in\[$bit\] scan_out\[$bit\] [llength $chain]"
        foreach entry $chain {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan_qn]
                [$inst findITerm QN] connect $net
            }
            puts $chain_file "  $position [$inst getName] [expr {$position % 2}]"
            incr position
        }

        # An odd chain ends on an inverter, an even one on a buffer, so that
        # scan_out repeats scan_in after as many cycles as the chain is long.
        set scan_out [$block findBTerm scan_out\[$bit\]]
        lappend tie_nets [$scan_out getNet]
        $scan_out disconnect
        set out_net [odb::dbNet_create $block scan_out_chain_$bit]
        $scan_out connect $out_net
        if {[llength $chain] % 2} {
            set driver [odb::dbInst_create $block $inverter_master scan_out_inverter_$bit]
        } else {
            set driver [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
        }
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $out_net
        lassign [lindex $chain end] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        puts "scan: chain $bit on $clock, [llength $chain] flops"
    }
}
close $chain_file
mark_cells scan

# The ties that held scan_out low go with their last load.
foreach net [lsort -unique $tie_nets] {
    remove_dead_drivers $net
}

connect_supplies
check_supplies
save_stage scan_stitch

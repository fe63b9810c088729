# ===========================================================================
# clock_tree_report.tcl : clock tree above the clock gates
# ===========================================================================

set design $::env(REPORT_DESIGN)
set input  $::env(REPORT_INPUT)

if {![file exists $input]} {
    error "no such database: $input"
}
read_db $input
set block [ord::get_db_block]

# Sinks by kind
proc sink_kind {master_name} {
    if {[string match ICG* $master_name]} {
        return gate
    }
    if {[string match *DFF* $master_name] || [string match SDF* $master_name]} {
        return flop
    }
    if {[string match fake* $master_name]} {
        return memory
    }
    if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        return buffer
    }
    return block
}

# Walk one net of the tree. Buffers above the gates are counted by master,
# and a buffer whose subtree reaches no gate, memory or block is counted
# as serving ungated flops alone, since it would stop only with them.
proc walk {net level} {
    set reach [dict create gate 0 flop 0 memory 0 block 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set kind [sink_kind $master_name]
        if {$kind ne "buffer"} {
            dict incr reach $kind
            dict incr ::sinks_at "$kind $level"
            if {$kind eq "flop"} {
                lappend ::ungated [$inst getName]
            }
            continue
        }
        dict incr ::buffers $master_name
        dict incr ::buffer_levels $level
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set below [walk [$out getNet] [expr {$level + 1}]]
                foreach key {gate flop memory block} {
                    dict incr reach $key [dict get $below $key]
                }
                if {[dict get $below gate] + [dict get $below memory] + [dict get $below block] == 0} {
                    incr ::flop_only_buffers
                }
            }
        }
    }
    return $reach
}

# Each clock port
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "CLOCK" && ![string match *clk [$port getName]]} {
        continue
    }
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
        continue
    }
    set clock [$port getName]
    set ::buffers [dict create]
    set ::buffer_levels [dict create]
    set ::sinks_at [dict create]
    set ::ungated {}
    set ::flop_only_buffers 0
    set reach [walk [$port getNet] 0]

    set total 0
    dict for {master count} $::buffers {
        incr total $count
    }
    puts "CLOCK $design $clock: $total buffers above the gates, $::flop_only_buffers of them serving ungated flops alone"
    puts [format "  %-28s %s" "sinks above the gates" $reach]
    dict for {master count} $::buffers {
        puts [format "  %-28s %6d" $master $count]
    }
    set levels {}
    foreach level [lsort -integer [dict keys $::buffer_levels]] {
        lappend levels "$level:[dict get $::buffer_levels $level]"
    }
    puts [format "  %-28s %s" "buffers by level" [join $levels " "]]
    set sinks {}
    foreach key [lsort -dictionary [dict keys $::sinks_at]] {
        lappend sinks "[join $key @]:[dict get $::sinks_at $key]"
    }
    puts [format "  %-28s %s" "sinks by kind and level" [join $sinks " "]]

    # Ungated flops by module, register names and bit indices left out
    set modules [dict create]
    foreach name $::ungated {
        regsub -all {\\?\[[0-9]+\\?\]} $name {} name
        set path [split $name .]
        set module [expr {[llength $path] > 1 ? [join [lrange $path 0 end-1] .] : "(top)"}]
        dict incr modules $module
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $modules]
    foreach {module count} [lrange $ranked 0 23] {
        puts [format "  ungated %-40s %6d" $module $count]
    }
}

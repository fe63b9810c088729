# ===========================================================================
# check_gating.tcl : share of flops behind clock gates
# ===========================================================================

# The specification's target, at each level
set gated_target 0.90

set design $::env(CHECK_DESIGN)
set input  $::env(CHECK_INPUT)
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set build    [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]

set_thread_count 4

proc verdict {word message} {
    puts "GATING $word $::design ($::input): $message"
    if {$word ne "PASS"} {
        exit 1
    }
    exit 0
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {![file exists $input]} {
    verdict FAIL "no such file"
}

# Technology and macros as the layout reads them. The stages' own reader
# is not used, because its set_dont_use needs a linked design in OpenROAD.
source $tech_dir/tech.tcl
source flow/settings/$design.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $memory_lef($master)
}
foreach master $block_masters {
    foreach kind {lef ss.lib} {
        if {![file exists $build/$master/abstract/$master.$kind]} {
            verdict FAIL "no $kind view of block $master in $build/$master/abstract"
        }
    }
    read_lef $build/$master/abstract/$master.lef
}
foreach lib $cell_libs(ss) {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty $memory_lib($master)
}
foreach master $block_masters {
    read_liberty $build/$master/abstract/$master.ss.lib
}

if {[string match *.def $input]} {
    read_def $input
} else {
    read_verilog $input
    link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : $design}]
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock paths
# ---------------------------------------------------------------------------

proc clock_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Single input of a buffer or inverter, else empty
proc only_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# Walks from a clock pin to its port: {port gates}, or {"" reason}
proc clock_source {iterm} {
    set gates 0
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" "an open clock pin"]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gates]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" "an undriven clock net"]
        }
        if {[is_clock_gate $driver]} {
            incr gates
            set iterm [clock_term $driver]
        } else {
            set iterm [only_input $driver]
        }
        if {$iterm eq ""} {
            return [list "" "a clock through [[$driver getMaster] getName]"]
        }
    }
    return [list "" "a clock path over 256 cells"]
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

# Flops are the timer's edge-triggered registers that are neither macros
# nor clock gates.
set flop_masters {}
foreach cell [all_registers -cells -edge_triggered] {
    dict set flop_masters [get_property $cell ref_name] 1
}

set flops 0
set gated 0
set by_port [dict create]
set faults [dict create]
set ungated_units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $flop_masters [$master getName]] || [$master isBlock] || [is_clock_gate $inst]} {
        continue
    }
    incr flops
    set clock [clock_term $inst]
    if {$clock eq ""} {
        dict incr faults "no clock pin on [$master getName]"
        continue
    }
    lassign [clock_source $clock] port gates
    if {$port eq ""} {
        dict incr faults $gates
        continue
    }
    if {![dict exists $by_port $port]} {
        dict set by_port $port {0 0}
    }
    lassign [dict get $by_port $port] port_flops port_gated
    set behind [expr {$gates > 0}]
    dict set by_port $port [list [expr {$port_flops + 1}] [expr {$port_gated + $behind}]]
    incr gated $behind
    if {!$behind} {
        dict incr ungated_units [lindex [split [$inst getName] .] 0]
    }
}

if {$flops == 0} {
    verdict FAIL "no flops found"
}

set ports {}
foreach port [lsort [dict keys $by_port]] {
    lassign [dict get $by_port $port] port_flops port_gated
    lappend ports "$port $port_gated/$port_flops"
}
set unreached {}
dict for {reason count} $faults {
    lappend unreached "$count with $reason"
}
set share [expr {double($gated) / $flops}]
set message [format "%d of %d flops behind clock gates = %.1f%% (target at least %.0f%%; %s)" \
    $gated $flops [expr {100 * $share}] [expr {100 * $gated_target}] [join $ports ", "]]
set largest {}
foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ungated_units] 0 5] {
    lappend largest "$unit $count"
}
if {[llength $largest]} {
    append message "; most ungated in [join $largest ", "]"
}
if {[llength $unreached]} {
    append message "; not traced to a clock port: [join $unreached ", "]"
}
verdict [expr {$share >= $gated_target ? "PASS" : "FAIL"}] $message

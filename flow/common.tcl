# ===========================================================================
# common.tcl : shared set-up and checks of the layout stages
# ===========================================================================

set design      $::env(DESIGN)
set build_dir   $::env(BUILD_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

set_thread_count $::env(THREADS)

# Kit views from the technology set-up
set tech_dir $::env(TECH_DIR)
if {![file exists $tech_dir/tech.tcl]} {
    error "no technology set-up at $tech_dir (tech.tcl missing)"
}
source $tech_dir/tech.tcl

source $flow_dir/settings/$design.tcl

# Options of the layout tool beyond OpenROAD's commands, kept with the tool
if {![info exists ::env(PNR_OPTIONS)] || ![file exists $::env(PNR_OPTIONS)]} {
    error "no layout tool options: PNR_OPTIONS names no file"
}
source $::env(PNR_OPTIONS)

if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
} else {
    set sdc_file $project_dir/constraints/$design.func.sdc
}

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------

# Hardened blocks come as the abstract written from their placed layout,
# in the build folder beside this level's.
proc block_view {master kind} {
    set view [file dirname $::build_dir]/$master/abstract/$master.$kind
    if {![file exists $view]} {
        error "no $kind view of block $master at $view"
    }
    return $view
}

proc read_libraries {{corner ss}} {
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

    foreach lib $::cell_libs($corner) {
        read_liberty $lib
    }
    foreach master $::macro_masters {
        read_liberty $::memory_lib($master)
    }
    foreach master $::block_masters {
        read_liberty [block_view $master $corner.lib]
    }
    set_dont_use $::dont_use_cells
}

proc read_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints
    set_layer_parasitics
    start_cell_record
}

proc set_layer_parasitics {} {
    source $::rc_script
    foreach {layer resistance} $::upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

proc save_stage {stage} {
    write_cell_record $stage
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# ---------------------------------------------------------------------------
# Buffering by location
# ---------------------------------------------------------------------------

# Pins as {x y iterm}, cut in halves across the longer side of their box
# until no group holds more than fanout
proc split_by_location {entries fanout} {
    set count [llength $entries]
    if {$count <= $fanout} {
        return [list $entries]
    }
    set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set entries [lsort -integer -index $axis $entries]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set first [expr {$count * ($groups / 2) / $groups}]
    return [concat [split_by_location [lrange $entries 0 [expr {$first - 1}]] $fanout] \
                   [split_by_location [lrange $entries $first end] $fanout]]
}

# One buffer at the centre of a group of pins, which it takes from net
proc buffer_group {net group master name} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ---------------------------------------------------------------------------
# Cells that each stage inserts and removes
# ---------------------------------------------------------------------------

# Every cell that a stage inserts is given its cause (tap, tie, fill, port,
# scan, scan_enable, tree, limit, setup, hold) by the mark that follows the
# step that inserted it. A cell that no mark names stops the stage.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc start_cell_record {} {
    set ::cells_at_start [cell_masters]
    set ::cells_known $::cells_at_start
    set ::cells_inserted {}
}

proc mark_cells {cause} {
    set count 0
    dict for {name master} [cell_masters] {
        if {![dict exists $::cells_known $name]} {
            dict set ::cells_known $name $master
            lappend ::cells_inserted $cause $name $master
            incr count
        }
    }
    puts "cells: $count inserted for $cause"
}

proc write_cell_record {stage} {
    if {![info exists ::cells_at_start]} {
        error "$stage: no cell record was started"
    }
    set now [cell_masters]
    set unnamed 0
    dict for {name master} $now {
        if {![dict exists $::cells_known $name]} {
            puts "cells: $name ($master) inserted without a cause"
            incr unnamed
        }
    }
    if {$unnamed > 0} {
        error "$stage: $unnamed cells inserted without a cause"
    }
    file mkdir $::build_dir/cells
    set handle [open $::build_dir/cells/$stage.txt w]
    puts $handle "# cells $::design $stage"
    foreach {cause name master} $::cells_inserted {
        if {[dict exists $now $name]} {
            puts $handle "$cause $name $master"
        }
    }
    set removed 0
    dict for {name master} $::cells_at_start {
        if {![dict exists $now $name]} {
            puts $handle "removed $name $master"
            incr removed
        }
    }
    close $handle
    puts "cells: [expr {[llength $::cells_inserted] / 3}] inserted and $removed removed in $stage"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# A query in the SDC that finds nothing stops the flow: the timer would
# only warn and drop the constraint.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options} {
        foreach pattern $patterns {
            set found [uplevel 1 [list sdc_loose_$command {*}$options -quiet $pattern]]
            if {[llength $found] == 0} {
                error "SDC: '$command $args' finds nothing for $pattern"
            }
        }
    }
    set found [uplevel 1 [list sdc_loose_$command {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $options} {
        error "SDC: '$command $args' matches nothing"
    }
    return $found
}

proc read_constraints {} {
    if {![file exists $::sdc_file]} {
        error "no constraints at $::sdc_file"
    }
    foreach command $::sdc_queries {
        rename $command sdc_loose_$command
        interp alias {} $command {} strict_query $command
    }
    set failed [catch {read_sdc $::sdc_file} message]
    foreach command $::sdc_queries {
        interp alias {} $command {}
        rename sdc_loose_$command $command
    }
    if {$failed} {
        error $message
    }
}

# Every endpoint timed and every register clocked. Pins that match one of
# the open patterns (scan inputs before the stitch) are let through.
proc check_constraints {stage {open_patterns {}}} {
    set report $::build_dir/reports/$stage.check_setup.rpt
    file mkdir [file dirname $report]
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set handle [open $report r]
    set lines [split [read $handle] \n]
    close $handle

    set faults {}
    set allowed 0
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[string match "Warning:*" $line]} {
            set heading $line
            continue
        }
        # Messages of the timer itself, not findings of the check
        if {[regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} {
            puts "constraints: [string range $line 0 199]"
            continue
        }
        if {![string is space [string index $line 0]]} {
            lappend faults "unread line: $line"
            continue
        }
        set pin [string trim $line]
        set open 0
        foreach pattern $open_patterns {
            if {[string match $pattern $pin]} {
                set open 1
            }
        }
        if {$open} {
            incr allowed
        } else {
            lappend faults "$heading $pin"
        }
    }
    if {$allowed} {
        puts "constraints: $allowed open scan pins let through before the stitch"
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "[llength $faults] unconstrained endpoints or unclocked registers, see $report"
    }
    puts "constraints: every endpoint constrained, every register clocked"
}

# ---------------------------------------------------------------------------
# Macros and supplies
# ---------------------------------------------------------------------------

proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc microns {value} {
    return [expr {double($value) / [dbu]}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

proc all_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Every macro placed and fixed, inside the core, on the manufacturing grid,
# and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [all_macros] {
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        set box [$inst getBBox]
        set llx [$box xMin]
        set lly [$box yMin]
        set urx [$box xMax]
        set ury [$box yMax]
        if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$grid > 0 && ($llx % $grid || $lly % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name ollx olly ourx oury
            if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $llx $lly $urx $ury]
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] macro faults"
    }
    puts "macros: [llength $boxes] placed, fixed, inside the core and clear of each other"
}

# A net that drives nothing goes, with the ties, buffers and inverters
# behind it that drive nothing else.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set input "NULL"
        if {$driver ne ""} {
            if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
                return
            }
            set input_term [$driver findITerm A]
            if {$input_term ne "NULL"} {
                set input [$input_term getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Every supply pin of every instance on a supply net of its kind.
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "[llength $faults] supply pins unconnected"
    }
    puts "supplies: every supply pin connected"
}

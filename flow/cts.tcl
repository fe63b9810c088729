# ===========================================================================
# cts.tcl : clock tree, memory clocks and timing repair
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_nets.tcl

read_corner_libraries
read_db $build_dir/detail_place.odb
set_layer_parasitics
read_constraints
start_cell_record

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, which the tree would pay
# for in buffers; it is routed on the upper layers, and M5 has 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Memories off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the memories on a macro tree of their own and
# clock them well before or after the registers. Where a memory shares its
# clock net with registers, its clock pin is taken off and hung on the
# register tree once it stands. A clock gate that drives memories alone
# keeps them, and the gate itself is moved up the register tree later.
proc is_memory_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$inst getMaster] getName] in $::macro_masters
                  && [[$iterm getMTerm] getName] in $::macro_clock_pins}]
}

set memory_clocks {}
set memory_gates [dict create]
foreach inst [all_macros] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach pin_name $macro_clock_pins {
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin_name has no clock"
        }
        set alone 1
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            } elseif {![is_memory_clock $iterm]} {
                set alone 0
            }
        }
        if {$alone && $gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
            dict lappend memory_gates [$gate getName] "[$inst getName]/$pin_name"
        } else {
            lappend memory_clocks [list $inst $pin_name [$net getName]]
        }
    }
}
foreach entry $memory_clocks {
    lassign $entry inst pin_name
    [$inst findITerm $pin_name] disconnect
}
puts "cts: [llength $memory_clocks] memory clock pins taken off the tree,\
      [dict size $memory_gates] gates of memories alone kept"

# Where the settings give block_clock_lead, the partitions' clock pins are
# taken off the tree too. Balanced against them, the tree would clock the
# top's registers as late as the partitions' own trees clock theirs, and
# spend that time in levels of buffers above every register; the pins are
# fed by a short tree of their own once the registers' tree stands.
set block_clocks {}
if {[info exists block_clock_lead]} {
    foreach inst [all_macros] {
        if {[[$inst getMaster] getName] ni $block_masters} {
            continue
        }
        set pin [$inst findITerm $block_clock_pin]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$block_clock_pin has no clock"
        }
        lappend block_clocks [list $inst [$net getName]]
        $pin disconnect
    }
    puts "cts: [llength $block_clocks] partition clock pins taken off the tree"
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# A clock gate of a few registers that lie close together drives them
# itself, as a leaf of the tree. Left to the tree builder, each such gate
# got one or two buffers of its own behind it, most of them of the root
# buffer's size, to drive a handful of registers a few microns away.
proc register_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

set leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= $clock_leaf_gate_fanout && [register_span $net] <= $clock_leaf_gate_span} {
        lappend leaf_gates $inst
    }
}
if {[llength $leaf_gates]} {
    clock_tree_leaf_gates [lmap inst $leaf_gates {$inst getName}]
}
puts "cts: [llength $leaf_gates] clock gates drive their registers as leaves of the tree"

proc build_clock_tree {} {
    clock_tree_synthesis {*}[clock_tree_tool_options] \
        -root_buf             [expr {[info exists ::clock_root_buffers] ? $::clock_root_buffers : $::clock_root_buffer}] \
        -buf_list             $::clock_buffers \
        -tree_buf             $::clock_tree_buffers \
        -sink_clustering_buffer $::clock_leaf_buffers \
        -sink_clustering_size $::clock_cluster_size \
        -sink_clustering_max_diameter $::clock_cluster_diameter \
        -apply_ndr            $::clock_ndr
}
build_clock_tree

# Each leaf gate takes the smallest size whose edge at its registers is
# within the aim at SS, and the tree is built again around the sized gates.
proc gate_slew {inst} {
    return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/GCLK] slew_max_rise]
}
if {[llength $leaf_gates]} {
    estimate_parasitics -placement
    # The sizes are kept from the general repairs, not from this one
    unset_dont_use $clock_leaf_gate_sizes
    set sized [dict create]
    foreach inst $leaf_gates {
        set size [lsearch -exact $clock_leaf_gate_sizes [[$inst getMaster] getName]]
        if {$size < 0} {
            error "clock gate [$inst getName] is a [[$inst getMaster] getName], not one of $clock_leaf_gate_sizes"
        }
        while {[gate_slew $inst] > $clock_leaf_gate_slew && $size < [llength $clock_leaf_gate_sizes] - 1} {
            incr size
            replace_cell [get_cells [$inst getName]] [lindex $clock_leaf_gate_sizes $size]
            estimate_parasitics -placement
        }
        dict incr sized [[$inst getMaster] getName]
    }
    set_dont_use $dont_use_cells
    puts "cts: leaf gates by size: $sized"
    detailed_placement
    build_clock_tree
    estimate_parasitics -placement
    set worst 0.0
    foreach inst $leaf_gates {
        set worst [expr {max($worst, [gate_slew $inst])}]
    }
    puts [format "cts: slowest edge of a leaf gate %.1f ps at SS, aim %.1f ps" $worst $clock_leaf_gate_slew]
}

# A clock of few registers may be left without a tree; every clock port
# must reach its sinks through a buffer.
foreach clock_port [dict keys $scan_chains] {
    set net [[$block findBTerm $clock_port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV)} [$master getName]]} {
                incr direct
            }
        }
    }
    if {$direct > 1} {
        insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
            -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
        puts "cts: $clock_port had no tree, root buffer inserted"
    }
}

estimate_parasitics -placement

# A buffer of the given cell in front of one load pin, placed at it
proc buffer_in_front {iterm cell name} {
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [pin_name $iterm]] \
                    -location [list [microns $x] [microns $y]] \
                    -buffer_name $name -net_name ${name}_net]
    return [[$::block findInst [get_full_name $buffer]] findITerm A]
}

# ---------------------------------------------------------------------------
# Partition clock feed
# ---------------------------------------------------------------------------

# The partitions' clock pins hang on a tree of their own from the net that
# fed them: a buffer of block_feed_buffer drives each group of pins, the
# groups halved by place until one holds block_feed_fanout pins at most,
# each buffer at the centre of its pins and block_feed_drop um below them,
# so that the feed's wires cross the band under the pins instead of running
# along it. Each pin then stands block_clock_lead ps ahead of the top's
# register mean at SS: where one comes later, the registers' tree gets
# delay buffers at its root; a pin that comes earlier by more than
# block_lead_tolerance gets delay buffers in front of it.
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc feed_group {iterms name} {
    set xs 0.0
    set ys 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [llength $iterms]
    set buffer [insert_buffer -buffer_cell $::block_feed_buffer \
                    -load_pins [lmap iterm $iterms {pin_name $iterm}] \
                    -location [list [expr {$xs / $count}] [expr {$ys / $count - $::block_feed_drop}]] \
                    -buffer_name $name -net_name ${name}_net]
    if {$count > $::block_feed_fanout} {
        set sorted [lsort -command {apply {{a b} {
            expr {[lindex [iterm_xy $a] 0] < [lindex [iterm_xy $b] 0] ? -1 : 1}
        }}} $iterms]
        set half [expr {($count + 1) / 2}]
        feed_group [lrange $sorted 0 [expr {$half - 1}]] ${name}_0
        feed_group [lrange $sorted $half end] ${name}_1
    }
    return [[$::block findInst [get_full_name $buffer]] findITerm A]
}

if {[llength $block_clocks]} {
    set feed_net [lindex $block_clocks 0 1]
    set pins {}
    foreach entry $block_clocks {
        lassign $entry inst net_name
        if {$net_name ne $feed_net} {
            error "partition clock pins on $net_name and $feed_net: one feed expected"
        }
        set pin [$inst findITerm $block_clock_pin]
        $pin connect [$block findNet $feed_net]
        lappend pins $pin
    }
    set feed_input [feed_group $pins partition_clock_feed]
    detailed_placement

    set added_root 0
    set added_pins 0
    while {1} {
        estimate_parasitics -placement
        set target [expr {[mean_register_arrival [lindex [dict keys $scan_chains] 0]] - $block_clock_lead}]
        set latest 0.0
        set early {}
        foreach pin $pins {
            set arrival [get_property [get_pins [pin_name $pin]] arrival_max_rise]
            set latest [expr {max($latest, $arrival)}]
            if {$arrival < $target - $block_lead_tolerance} {
                lappend early $pin
            }
        }
        puts [format "cts: partition clock pins latest at %.1f ps, aim %.1f ps, %d early" \
                  $latest $target [llength $early]]
        if {$latest > $target + $clock_follow_tolerance && $added_root < $clock_follow_limit} {
            # The registers' side of the feed net, delayed at its root
            set loads {}
            foreach iterm [[$block findNet $feed_net] getITerms] {
                if {[$iterm isInputSignal] && $iterm ne $feed_input} {
                    lappend loads [pin_name $iterm]
                }
            }
            set driver [driver_of [$block findNet $feed_net]]
            if {$driver ne ""} {
                set at [iterm_xy $driver]
            } else {
                set bterm [lindex [[$block findNet $feed_net] getBTerms] 0]
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                set at [list [microns [$box xMin]] [microns [$box yMin]]]
            }
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $at \
                -buffer_name register_clock_delay_$added_root -net_name register_clock_delay_${added_root}_net
            detailed_placement
            incr added_root
            continue
        }
        if {![llength $early] || $added_pins >= $clock_follow_limit * [llength $pins]} {
            break
        }
        foreach pin $early {
            set name [string map {. _ / _ [ _ ] _ \\ {}} [pin_name $pin]]
            buffer_in_front $pin $clock_delay_buffer ${name}_lead_[incr added_pins]
        }
        detailed_placement
    }
    estimate_parasitics -placement
    set register_mean [mean_register_arrival [lindex [dict keys $scan_chains] 0]]
    foreach pin $pins {
        puts [format "cts: %s at %.1f ps, %.1f ps ahead of the registers' mean %.1f ps" \
                  [pin_name $pin] [get_property [get_pins [pin_name $pin]] arrival_max_rise] \
                  [expr {$register_mean - [get_property [get_pins [pin_name $pin]] arrival_max_rise]}] \
                  $register_mean]
    }
    puts "cts: partition clock feed with $added_root delay buffers at the registers' root\
          and $added_pins in front of the pins"
}

# ---------------------------------------------------------------------------
# Clocks that follow another
# ---------------------------------------------------------------------------

# A clock whose registers exchange data with a later tree is delayed at
# its root to that tree's mean arrival, one buffer at a time, so that the
# crossings need no hold repair.
foreach {follower leader} $clock_followers {
    set port [$block findBTerm $follower]
    set added 0
    while {$added < $clock_follow_limit} {
        estimate_parasitics -placement
        set gap [expr {[mean_register_arrival $leader] - [mean_register_arrival $follower]}]
        if {$gap <= $clock_follow_tolerance} {
            break
        }
        insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_delay_buffer \
            -buffer_name ${follower}_delay -net_name ${follower}_delay
        detailed_placement
        incr added
    }
    puts [format "cts: %s follows %s with %d delay buffers, %.1f ps apart" \
              $follower $leader $added $gap]
}

# ---------------------------------------------------------------------------
# Partition clock pins behind the registers
# ---------------------------------------------------------------------------

# The tree takes a partition's clock pin as a plain sink, at about the
# level of the top's root gate. Where the settings give block_clock_lag
# (ps), each partition's clock pin is moved that much later than the tree
# brought it, one delay buffer at a time, so that the paths into the
# partitions get the time that the paths out of them have to spare.
if {[info exists block_clock_lag] && $block_clock_lag > 0} {
    foreach inst [all_macros] {
        if {[[$inst getMaster] getName] ni $block_masters} {
            continue
        }
        set pin [$inst findITerm $block_clock_pin]
        set sta_pin [get_pins [pin_name $pin]]
        estimate_parasitics -placement
        set start [get_property $sta_pin arrival_max_rise]
        set name [string map {. _ / _ [ _ ] _ \\ {}} [$inst getName]]_$block_clock_pin
        set load $pin
        set added 0
        while {$added < $clock_follow_limit} {
            estimate_parasitics -placement
            set lag [expr {[get_property $sta_pin arrival_max_rise] - $start}]
            if {$lag >= $block_clock_lag - $clock_follow_tolerance} {
                break
            }
            set load [buffer_in_front $load $clock_delay_buffer ${name}_lag_$added]
            detailed_placement
            incr added
        }
        puts [format "cts: %s %.1f ps later than the tree brought it, with %d delay buffers" \
                  [pin_name $pin] $lag $added]
    }
}

# ---------------------------------------------------------------------------
# Memory clocks on the register tree
# ---------------------------------------------------------------------------

# Each memory clock pin gets a buffer of its own, fed from the tree net
# that brings it about macro_clock_lead ahead of the registers' mean. The
# buffers load their feeds, so every feed is measured again once all
# stand, and moved up or down the tree.
set register_clock [lindex [dict keys $scan_chains] 0]
set register_arrival [mean_register_arrival $register_clock]
set target [expr {$register_arrival - $macro_clock_lead}]
puts [format "cts: register mean arrival %.1f ps, memories aimed at %.1f ps" \
          $register_arrival $target]

set feeds {}
foreach entry $memory_clocks {
    lassign $entry inst pin_name net_name
    set pin [$inst findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set candidates [tree_nets_below $net_name]
    lassign [nearest_tree_net $candidates [expr {$target - $macro_buffer_delay}] $pin_x $pin_y] \
        net feed_arrival
    $pin connect $net
    set name [string map {. _ / _ [ _ ] _ \\ {}} [$inst getName]]_$pin_name
    set buffer_input [buffer_in_front $pin $macro_clock_buffer ${name}_clock_buffer]
    lappend feeds [list [get_pins [pin_name $pin]] $buffer_input $candidates $pin_x $pin_y $name]
}
detailed_placement

for {set pass 0} {$pass < $macro_clock_passes} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    foreach feed $feeds {
        lassign $feed macro_pin buffer_input candidates pin_x pin_y
        set error [expr {[get_property $macro_pin arrival_max_rise] - $target}]
        if {abs($error) <= $macro_clock_tolerance} {
            continue
        }
        set feed_net [$buffer_input getNet]
        set feed_arrival [get_property [get_pins [pin_name [driver_of $feed_net]]] arrival_max_rise]
        set net [lindex [nearest_tree_net $candidates [expr {$feed_arrival - $error}] \
                             $pin_x $pin_y] 0]
        if {$net ne $feed_net} {
            $buffer_input disconnect
            $buffer_input connect $net
            incr moved
        }
    }
    if {!$moved} {
        break
    }
}
detailed_placement

# A memory that no net of its tree brings late enough gets delay buffers
# in front of its own
foreach feed $feeds {
    lassign $feed macro_pin buffer_input candidates pin_x pin_y name
    for {set added 0} {$added < $clock_follow_limit} {incr added} {
        estimate_parasitics -placement
        if {[get_property $macro_pin arrival_max_rise] >= $target - $macro_clock_tolerance} {
            break
        }
        set buffer_input [buffer_in_front $buffer_input $clock_delay_buffer ${name}_clock_delay]
        detailed_placement
    }
}

proc mean_pin_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# A gate of memories alone takes the register tree's net that brings its
# memories, on average, about macro_clock_lead ahead of the registers. It
# stays below the gate that clocks it now: the tree is searched from the
# first net above the gate that no buffer drives, the clock port's net or
# the output of a root gate.
dict for {gate_name pin_names} $memory_gates {
    set gate_clock [[$block findInst $gate_name] findITerm CLK]
    set candidates [tree_nets_below [[tree_root_net [$gate_clock getNet]] getName]]
    lassign [$gate_clock getAvgXY] found gate_x gate_y
    for {set pass 0} {$pass < $macro_clock_passes} {incr pass} {
        estimate_parasitics -placement
        set error [expr {[mean_pin_arrival $pin_names] - $target}]
        if {abs($error) <= $macro_clock_tolerance} {
            break
        }
        set feed_net [$gate_clock getNet]
        set feed_arrival [get_property [get_pins [pin_name [driver_of $feed_net]]] arrival_max_rise]
        set net [lindex [nearest_tree_net $candidates [expr {$feed_arrival - $error}] \
                             $gate_x $gate_y] 0]
        if {$net eq $feed_net} {
            break
        }
        $gate_clock disconnect
        $gate_clock connect $net
    }
    foreach name $pin_names {
        lappend feeds [list [get_pins $name]]
    }
}

estimate_parasitics -placement
foreach feed $feeds {
    set macro_pin [lindex $feed 0]
    set arrival [get_property $macro_pin arrival_max_rise]
    puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of the registers" \
              [get_full_name $macro_pin] $arrival [expr {$register_arrival - $arrival}]]
}

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------

# The chains were stitched by place, before the tree. Neighbours behind
# different leaves share only the tree above their leaf buffers, and the
# timing derates of the rest tell against hold, which hold repair would pay
# for on nearly every hop; behind different clock gates they share only the
# tree above the gates. Each chain now takes its flops leaf by leaf and its
# leaves gate by gate: the leaves of one gate follow one another, in the
# order in which the chain first reached them, and so do the gates. Chains
# keep their flops and lengths. The stitch's list stays as it is, for the
# placed layout; the new order goes to a list of its own, which holds for
# every stage from here on.
set chain_file $build_dir/scan_chains.txt
set handle [open $chain_file r]
set chains {}
foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\S+) \d+$} $line -> bit clock scan_in scan_out]} {
        lappend chains $bit
        set chain_ports($bit) [list $clock $scan_in $scan_out]
        set chain_flops($bit) {}
    } elseif {[regexp {^\s+\d+ (\S+) [01]$} $line -> name]} {
        lappend chain_flops($bit) $name
    }
}
close $handle
if {![llength $chains]} {
    error "no scan chains in $chain_file"
}

# The clock gate above a leaf net, or none
proc gate_of_leaf {leaf} {
    set net [[ord::get_db_block] findNet $leaf]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The leaves of a chain, gate by gate
proc group_leaves {leaves} {
    set groups [dict create]
    dict for {leaf insts} $leaves {
        dict lappend groups [gate_of_leaf $leaf] $leaf
    }
    set ordered [dict create]
    dict for {gate names} $groups {
        foreach leaf $names {
            dict set ordered $leaf [dict get $leaves $leaf]
        }
    }
    return $ordered
}

set handle [open $build_dir/scan_chains.cts.txt w]
puts $handle "# chain  clock  scan_in  scan_out  length"
puts $handle "#   position  instance  flip"
puts $handle "# flip is 1 where the flop holds the inverse of the bit shifted in"
set stale {}
set leaf_hops 0
foreach bit $chains {
    lassign $chain_ports($bit) clock scan_in scan_out
    set leaves {}
    foreach name $chain_flops($bit) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan flop $name of chain $bit is missing"
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaves $leaf]} {
            dict set leaves $leaf {}
        }
        dict lappend leaves $leaf $inst
    }
    set order [concat {*}[dict values [group_leaves $leaves]]]
    incr leaf_hops [expr {[dict size $leaves] - 1}]

    # The chain starts behind the scan input's port buffer; the file may
    # already hold the order of an earlier run of this stage
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        set loads [lsearch -all -inline -not -exact [$net getITerms] [driver_of $net]]
        set first [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match BUF* [[[$first getInst] getMaster] getName]]} {
            break
        }
        set net [[[$first getInst] findITerm Y] getNet]
    }
    puts $handle "chain $bit $clock $scan_in $scan_out [llength $order]"
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $net} {
            lappend stale [$scan_input getNet]
            $scan_input disconnect
            $scan_input connect $net
        }
        set net [[$inst findITerm QN] getNet]
        puts $handle "  $position [$inst getName] [expr {$position % 2}]"
        incr position
    }

    # The chain ends on the inverter or buffer that the stitch put there
    set end [$block findInst scan_out_inverter_$bit]
    if {$end eq "NULL"} {
        set end [$block findInst scan_out_buffer_$bit]
    }
    if {$end eq "NULL"} {
        error "chain $bit has no end cell"
    }
    set end_input [$end findITerm A]
    if {[$end_input getNet] ne $net} {
        lappend stale [$end_input getNet]
        $end_input disconnect
        $end_input connect $net
    }
}
close $handle
foreach net [lsort -unique $stale] {
    remove_dead_drivers $net
}
puts "cts: scan chains taken leaf by leaf, $leaf_hops hops between leaves"
mark_cells tree

# ---------------------------------------------------------------------------
# Timing repair behind the tree
# ---------------------------------------------------------------------------

# Slew, load and fanout with a margin for the detours of routing, since
# repair on routed wires is held back. Case analysis holds the scan enable,
# whose tree the repair would leave alone, so it is released until the SDC
# is read again.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
mark_cells limit

# Port budgets count from the mean arrival at the registers, which only
# the built tree gives: the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_setup $setup_margin
mark_cells setup
repair_hold $hold_margin $setup_margin
mark_cells hold
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts.placement.rpt

check_macros
connect_supplies
check_supplies
check_constraints cts

estimate_parasitics -placement
report_cts -out_file $build_dir/reports/cts.tree.rpt
report_stage cts

save_stage cts

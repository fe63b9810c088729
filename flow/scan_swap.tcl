# ===========================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findBTerm $scan_enable_port]
if {$scan_en eq "NULL"} {
    error "no $scan_enable_port port"
}
set scan_en_net [$scan_en getNet]

# Scan master for a plain master, by name with its threshold suffix kept
proc scan_master_of {master_name} {
    foreach {plain scan} $::scan_map {
        if {[string match $plain* $master_name]} {
            set suffix [string range $master_name [string length $plain] end]
            set master [$::db findMaster $scan$suffix]
            if {$master eq "NULL"} {
                error "no scan master $scan$suffix for $master_name"
            }
            return $master
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# Every scan flop has only QN. A plain flop with Q keeps its output net on
# an inverter behind the scan flop's QN.
set swapped   0
set inverted  0
set unmatched {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_master [scan_master_of $master_name]
    if {$scan_master eq ""} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend unmatched "[$inst getName] ($master_name)"
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    if {$status ni {NONE UNPLACED}} {
        $flop setOrigin {*}$origin
        $flop setPlacementStatus $status
    }
    foreach pin {CLK D} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_en_net

    if {[dict exists $nets QN]} {
        [$flop findITerm QN] connect [dict get $nets QN]
    } elseif {[dict exists $nets Q]} {
        set inverter_master [$db findMaster $scan_inverter]
        set output [odb::dbNet_create $block ${name}_qn]
        set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inverter]
        [$flop findITerm QN] connect $output
        [$inverter findITerm A] connect $output
        [$inverter findITerm Y] connect [dict get $nets Q]
        incr inverted
    }
    incr swapped
}

if {[llength $unmatched]} {
    puts [join [lrange $unmatched 0 19] \n]
    error "[llength $unmatched] flops have no scan twin"
}
puts "scan swap: $swapped flops replaced, $inverted with an output inverter"
mark_cells scan

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------

# Gates that synthesis inferred come with the test enable tied low, which
# would stop their flops in shift. Every gate's SE goes to scan_en.
set opened 0
set ties {}
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SE]
    if {![string match ICG* [[$inst getMaster] getName]] || $test_enable eq "NULL"} {
        continue
    }
    set net [$test_enable getNet]
    if {$net eq $scan_en_net} {
        continue
    }
    if {$net ne "NULL"} {
        lappend ties $net
        $test_enable disconnect
    }
    $test_enable connect $scan_en_net
    incr opened
}
foreach net [lsort -unique $ties] {
    remove_dead_drivers $net
}
puts "scan swap: $opened clock gates given scan_en as test enable"

connect_supplies
check_supplies
save_stage scan_swap

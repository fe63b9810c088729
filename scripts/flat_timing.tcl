# ===========================================================================
# flat_timing.tcl : timing of the whole engine across both levels
# ===========================================================================

# Reads the final netlists of the top and the partition, links them flat,
# and annotates each partition copy with the partition's own parasitics.
# Environment: TECH_DIR, MODE (func or shift), CORNER (ss or ff), REPORT,
# and SDC in place of the mode's own constraints where it is set.

set tech_dir $::env(TECH_DIR)
source $tech_dir/tech.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set sdc    constraints/analytics_engine.$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}

set top       analytics_engine
set partition analytics_pe
set copies    {u_pe0 u_pe1 u_pe2 u_pe3}
set memories  {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

# Inputs
set inputs [list build/$top/final.v build/$partition/final.v \
                 build/$top/parasitics/final.$corner.spef \
                 build/$partition/parasitics/final.$corner.spef \
                 $sdc]
foreach input $inputs {
    if {![file exists $input]} {
        puts "FLAT FAIL $mode $corner: missing $input"
        exit 1
    }
}

# Technology, cells and memories of one corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $memories {
    read_lef $memory_lef($master)
}
foreach lib $cell_libs($corner) {
    read_liberty $lib
}
foreach master $memories {
    read_liberty $memory_lib($master)
}

# Both levels, flat
read_verilog build/$partition/final.v
read_verilog build/$top/final.v
link_design -hier $top

# Parasitics: the top's nets, then each copy's own
read_spef build/$top/parasitics/final.$corner.spef
foreach copy $copies {
    read_spef -path $copy build/$partition/parasitics/final.$corner.spef
}

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Results
# The timer answers in seconds
set setup     [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold      [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set out [open $report w]
puts $out "mode $mode corner $corner"
puts $out [format "setup_wns_ps %.1f setup_tns_ps %.1f" $setup $setup_tns]
puts $out [format "hold_wns_ps %.1f hold_tns_ps %.1f" $hold $hold_tns]
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# Setup is judged at SS only; hold at both corners
set failed 0
if {$corner eq "ss" && $setup < 0} {
    set failed 1
}
if {$hold < 0} {
    set failed 1
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "FLAT %s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
          $verdict $mode $corner $setup $setup_tns $hold $hold_tns]
exit $failed

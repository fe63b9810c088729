# ===========================================================================
# route.tcl : global route, repair on its wires, detailed route
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

read_clocked_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set reports $build_dir/reports
set started [clock seconds]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The router ends with overflow left and only warns. Its congestion report,
# written only where overflow is left, is counted instead; a report left
# from the first route and not written again counts against the route.
proc overflow_count {} {
    set report $::reports/route.congestion.rpt
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report r]
    set count [regexp -all -line {^violation type: } [read $handle]]
    close $handle
    return $count
}

# Up to 100 rounds against overflow, without the router's early end,
# which stops once two rounds gain next to nothing and may leave an edge
file delete $reports/route.congestion.rpt
global_route -congestion_report_file $reports/route.congestion.rpt -verbose -congestion_iterations 100
set first_overflow [overflow_count]

estimate_parasitics -global_routing
report_stage global_route

# Setup and hold on the global routes' wires, then the touched nets again.
# Each repair runs only where its margin is missed: setup repair that has
# slack to give speeds up short paths too, which hold repair then pads,
# and every cell that they add lands where the routes are most crowded.
global_route -start_incremental
repair_limits
mark_cells limit
repair_setup $route_setup_margin
mark_cells setup
if {[sta::worst_slack -min] < $route_hold_margin} {
    repair_hold $route_hold_margin $route_setup_margin
}
mark_cells hold
detailed_placement
check_placement -verbose -report_file_name $reports/route.placement.rpt
global_route -end_incremental -congestion_report_file $reports/route.congestion.rpt

estimate_parasitics -global_routing
report_stage global_route_repaired

# Antennas: the kit's rules, if any, with diodes where it has them
if {$antenna_diode ne ""} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
}
set antenna_violations [check_antennas -report_file $reports/route.global_antenna.rpt]

# Detailed routing only from a route without overflow and nearly met timing
set overflow [overflow_count]
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
puts [format "global route: %d overflowed edges (%d before repair), setup %.1f ps, hold %.1f ps,\
              %d antenna violations, %d s" $overflow $first_overflow $setup_worst $hold_worst \
              $antenna_violations [expr {[clock seconds] - $started}]]
if {$overflow > $route_overflow_allowed} {
    write_db $build_dir/route.failed.odb
    error "global route: $overflow overflowed edges, see $reports/route.congestion.rpt"
}
if {$antenna_violations > 0} {
    error "global route: $antenna_violations antenna violations, see $reports/route.global_antenna.rpt"
}
if {$setup_worst < $route_setup_floor || $hold_worst < $route_hold_floor} {
    error [format "global route: setup %.1f ps or hold %.1f ps is below the floors of %.0f and %.0f ps" \
               $setup_worst $hold_worst $route_setup_floor $route_hold_floor]
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set drc_markers [route_details $reports/route.drc.rpt]
puts "detailed route: $drc_markers markers, [expr {[clock seconds] - $started}] s"
if {$drc_markers > 0} {
    write_db $build_dir/route.failed.odb
    error "detailed route: $drc_markers markers left, see $reports/route.drc.rpt"
}

set antenna_violations [check_antennas -report_file $reports/route.antenna.rpt]
if {$antenna_violations > 0} {
    error "detailed route: $antenna_violations antenna violations, see $reports/route.antenna.rpt"
}
connect_supplies
check_supplies

save_stage route

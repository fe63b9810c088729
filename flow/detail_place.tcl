# ===========================================================================
# detail_place.tcl : electrical repair, legal placement, placed timing
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer on every port, then slew, load and fanout repair. Case analysis
# holds the scan enable in this mode, and repair leaves the net of a held
# port unbuffered, so it is released for the repair and the SDC read again.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/detail_place.placement.rpt

check_macros
check_supplies
check_constraints detail_place

# ---------------------------------------------------------------------------
# Placed timing at SS, ideal clocks
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/detail_place.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/detail_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_place.electrical.rpt
report_design_area
report_cell_usage > $reports/detail_place.cells.rpt

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts [format "placed timing: WNS %.1f ps, TNS %.1f ps" $worst $total]
if {$worst < $placed_slack_floor} {
    puts [format "placed timing: %.1f ps past the period, more than the %.0f ps allowed" \
              [expr {-$worst}] [expr {-$placed_slack_floor}]]
}

save_stage detail_place

# ===========================================================================
# final.tcl : fill, final checks, hand-off views and GDS
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

read_clocked_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/reports

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only: decap placed after routing can break spacing to the
# wires, and the decks want every row filled.
filler_placement $fill_cells
mark_cells fill
connect_supplies
check_supplies
check_placement -verbose -report_file_name $reports/final.placement.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_macros
check_constraints final

drt::check_drc -output_file $reports/final.drc.rpt -marker_name final
set category [[ord::get_db_block] findMarkerCategory final]
if {$category eq "NULL"} {
    error "final: the router's check left no markers category"
}
set markers [$category getMarkerCount]
set antenna_violations [check_antennas -report_file $reports/final.antenna.rpt]
puts "final: $markers router markers, $antenna_violations antenna violations"
if {$markers > 0 || $antenna_violations > 0} {
    error "final: $markers router markers and $antenna_violations antenna violations"
}

# Saved ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------

file mkdir $build_dir/parasitics
extract_corners $build_dir/parasitics/final
report_stage final

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# Cell layouts from the kit, hardened blocks from their own final GDS;
# memories have no layout and stay black boxes.
set lefs [concat [list $tech_lef] $cell_lefs]
foreach master $macro_masters {
    lappend lefs $memory_lef($master)
}
set blocks {}
foreach master $block_masters {
    lappend lefs [block_view $master lef]
    set block_gds [file dirname $build_dir]/$master/final.gds
    if {![file exists $block_gds]} {
        error "no GDS of block $master at $block_gds"
    }
    lappend blocks $block_gds
}

exec klayout -zz \
    -rd def_file=$build_dir/final.def \
    -rd out=$build_dir/final.gds \
    -rd lyt=$platform_dir/asap7.lyt \
    -rd lefs=$lefs \
    -rd gds=$cell_gds \
    -rd blocks=$blocks \
    -rd black_boxes=$gds_black_boxes \
    -r $flow_dir/stream_gds.py >@ stdout 2>@ stderr
if {![file exists $build_dir/final.gds]} {
    error "final: no GDS written"
}

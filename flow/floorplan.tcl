# ===========================================================================
# floorplan.tcl : outline, macro, pin and tap placement
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $build_dir/synth/netlist.v
link_design $design
read_constraints
start_cell_record
check_constraints floorplan

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {$level eq "partition"} {
    # Near square at the starting utilization
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [snap [expr {sqrt($core_area * $core_aspect)}] $macro_grid_y]
    set core_width  [snap [expr {$core_area / $core_height}] $macro_grid_x]
} else {
    # Blocks in one row under the north edge, twice as wide as tall
    set block [lindex $block_masters 0]
    set block_master [[ord::get_db] findMaster $block]
    set block_width  [microns [$block_master getWidth]]
    set block_height [microns [$block_master getHeight]]
    set blocks [llength [macros_of $block]]

    # Every copy on the common pitch of the vertical layers' tracks, or the
    # pins of all but the first miss the top's tracks and the router finds
    # no way into them
    set block_pitch [expr {ceil(($block_width + $block_channel) / $block_grid_x - 1e-9) \
                           * $block_grid_x}]
    set core_width  [expr {ceil((($blocks - 1) * $block_pitch + $block_width) / $macro_grid_x \
                                - 1e-9) * $macro_grid_x}]
    set core_height [snap [expr {($core_width + 2 * $core_margin) / $die_aspect \
                                 - 2 * $core_margin}] $macro_grid_y]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      asap7sc7p5t
source $platform_dir/make_tracks.tcl

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
          $core_width $core_height $die_width $die_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Pins of every memory are on its west edge in R0, so MY faces them east.
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

if {$level eq "partition"} {
    # Staging banks flush with the north edge: bank 0 and 1 face each other
    # over the west channel, bank 2 and 3 over the east one.
    set banks [macros_of $staging_master]
    if {[llength $banks] != 4} {
        error "expected 4 $staging_master, found [llength $banks]"
    }
    set bank_master  [[lindex $banks 0] getMaster]
    set bank_width   [microns [$bank_master getWidth]]
    set bank_height  [microns [$bank_master getHeight]]
    set bank_y       [expr {$core_ury - $bank_height}]
    set west_pair_x  $core_llx
    set east_pair_x  [expr {$core_urx - 2 * $bank_width - $staging_channel}]

    place_fixed [lindex $banks 0] $west_pair_x $bank_y MY
    place_fixed [lindex $banks 1] [expr {$west_pair_x + $bank_width + $staging_channel}] $bank_y R0
    place_fixed [lindex $banks 2] $east_pair_x $bank_y MY
    place_fixed [lindex $banks 3] [expr {$east_pair_x + $bank_width + $staging_channel}] $bank_y R0

    # Run-head buffer on the west edge, centred in the height left below
    # the staging banks, so that both gaps hold rows with taps.
    set run_head [macros_of $run_head_master]
    if {[llength $run_head] != 1} {
        error "expected 1 $run_head_master, found [llength $run_head]"
    }
    set run_head [lindex $run_head 0]
    set run_head_height [microns [[$run_head getMaster] getHeight]]
    set run_head_gap [snap_down [expr {($bank_y - $core_lly - $run_head_height) / 2}] $macro_grid_y]
    place_fixed $run_head $core_llx [expr {$core_lly + $run_head_gap}] MY
} else {
    # Blocks in one row, the first at the west, all in R0
    set block_y [expr {$core_ury - $block_height}]
    set x $core_llx
    foreach inst [macros_of $block] {
        place_fixed $inst $x $block_y R0
        set x [expr {$x + $block_pitch}]
    }

    # Read buffer in mirrored pairs at the centre of the strip, each pair
    # sharing one pin channel
    set files [macros_of $read_buffer_master]
    set file_master [[lindex $files 0] getMaster]
    set file_width  [microns [$file_master getWidth]]
    set file_height [microns [$file_master getHeight]]
    set pair_width  [expr {2 * $file_width + $read_buffer_channel}]
    set pairs       [expr {[llength $files] / 2}]
    set row_width   [expr {$pairs * $pair_width + ($pairs - 1) * $read_buffer_pair_space}]
    set x [snap [expr {($core_llx + $core_urx - $row_width) / 2}] $macro_grid_x]
    set file_y [snap [expr {($core_lly + $block_y - $file_height) / 2}] $macro_grid_y]

    # The files' M4 pins stand in one column at the edge, 0.144 um apart.
    # With a track of the layer above right over that column, the router
    # drops a via on each pin and they short; each file is moved by at most
    # half a pitch so that the column lies halfway between two tracks.
    set pin_box [lindex [[lindex [[$file_master findMTerm $read_buffer_pin] getMPins] 0] \
                        getGeometry] 0]
    set pin_centre [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    proc between_tracks {x column} {
        lassign $::read_buffer_pin_track pitch offset
        set off [expr {fmod($x + $column - $offset, $pitch) - $pitch / 2}]
        return [expr {round(($x - $off) * 1000) / 1000.0}]
    }
    foreach {west east} $files {
        place_fixed $west [between_tracks $x [expr {$file_width - $pin_centre}]] $file_y MY
        place_fixed $east [between_tracks [expr {$x + $file_width + $read_buffer_channel}] \
                               $pin_centre] $file_y R0
        set x [expr {$x + $pair_width + $read_buffer_pair_space}]
    }

    # The files' M4 supply stripes start 48 nm inside the pin edge, under
    # the M5 track on the inner side of the pin column. A via on that track
    # breaks the stripes' spacing and the router cannot mend it, so the
    # strip is closed to vias and pins are reached from the channel side.
    set via_layer [[ord::get_db_tech] findLayer $read_buffer_via_keepout_layer]
    foreach file $files {
        set box [$file getBBox]
        lassign $read_buffer_via_keepout near far
        set near [expr {round($near * [dbu])}]
        set far  [expr {round($far * [dbu])}]
        if {[$file getOrient] eq "R0"} {
            set x1 [expr {[$box xMin] + $near}]
            set x2 [expr {[$box xMin] + $far}]
        } else {
            set x1 [expr {[$box xMax] - $far}]
            set x2 [expr {[$box xMax] - $near}]
        }
        odb::dbObstruction_create [ord::get_db_block] $via_layer $x1 [$box yMin] $x2 [$box yMax]
    }
}
check_macros

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# A cell must lie within the kit's tap distance of a tap along both of its
# wells, and each well is shared by the two rows that meet at it. The rows
# get taps at a step of twice tap_distance, the rows above and below
# offset by half a step, so that a well between two full rows has a tap
# every tap_distance, a reach of half that. Where a row has no neighbour
# across one of its wells (the core's edges, the rows along a macro), its
# own taps are too far apart: taps are added in it until every point of
# it lies within tap_reach of a tap along both wells.
proc fill_tap_gaps {master reach} {
    set block [ord::get_db_block]
    set segments [dict create]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set height [expr {[$box yMax] - $y}]
        dict lappend segments $y [list [$box xMin] [$box xMax] $row]
    }
    set tap_width [$master getWidth]
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {[$box xMin] + $tap_width / 2}]
        }
    }
    set reach_dbu [expr {round($reach * [dbu])}]
    set added 0
    foreach y [lsort -integer [dict keys $segments]] {
        foreach neighbour [list [expr {$y - $height}] [expr {$y + $height}]] {
            foreach segment [dict get $segments $y] {
                lassign $segment low high row
                set site [[$row getSite] getWidth]
                set own [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
                set other [expr {[dict exists $taps $neighbour] ? [dict get $taps $neighbour] : {}}]
                # Only taps over this segment share its stretch of well
                set points {}
                foreach tap [concat $own $other] {
                    if {$tap >= $low && $tap <= $high} {
                        lappend points $tap
                    }
                }
                set points [lsort -integer $points]
                # Walk the segment; x is the first point not yet covered
                set x $low
                while {$x <= $high} {
                    set covered_to ""
                    foreach tap $points {
                        if {abs($tap - $x) <= $reach_dbu} {
                            set covered_to [expr {$tap + $reach_dbu}]
                        }
                    }
                    if {$covered_to ne ""} {
                        set x [expr {$covered_to + 1}]
                        continue
                    }
                    # A new tap one reach on, kept inside the segment and on a site
                    set centre [expr {min($x + $reach_dbu, $high - $tap_width / 2)}]
                    set origin [expr {$low + (($centre - $tap_width / 2 - $low) / $site) * $site}]
                    set inst [odb::dbInst_create $block $master TAP_FILL_$added]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $origin $y
                    $inst setPlacementStatus FIRM
                    set tap [expr {$origin + $tap_width / 2}]
                    dict lappend taps $y $tap
                    lappend points $tap
                    set points [lsort -integer $points]
                    incr added
                }
            }
        }
    }
    puts "taps: $added added where a row has no neighbour across a well"
}
fill_tap_gaps [[ord::get_db] findMaster $tap_cell] $tap_reach
mark_cells tap

# Band under the partitions' pins, kept free of cells beyond the halo
if {$level ne "partition" && [info exists block_band_keepout]} {
    foreach inst [macros_of [lindex $block_masters 0]] {
        set box [$inst getBBox]
        set top [expr {[$box yMin] - round($macro_halo * [dbu])}]
        set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMin] \
                          [expr {$top - round($block_band_keepout * [dbu])}] [$box xMax] $top]
        $blockage setSoft
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

if {$level eq "partition"} {
    set pin_begin [expr {$die_width * (1 - $pin_edge_share) / 2}]
    set pin_end   [expr {$die_width - $pin_begin}]
    set_io_pin_constraint -pin_names [get_ports *] -region $pin_edge:$pin_begin-$pin_end
} else {
    foreach {edge share patterns} $pin_groups {
        set ports {}
        foreach pattern $patterns {
            lappend ports {*}[get_ports $pattern]
        }
        switch $edge {
            bottom {
                set begin [expr {$die_width * (1 - $share) / 2}]
                set end   [expr {$die_width - $begin}]
            }
            left {
                set begin $core_lly
                set end   [expr {$core_lly + $share * ($block_y - $core_lly)}]
            }
        }
        set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
    }
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

connect_supplies
check_supplies
save_stage floorplan

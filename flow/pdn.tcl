# ===========================================================================
# pdn.tcl : power grid of the level
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------

# Centre of the blocks' lowest VDD strap, from the core edge
proc block_supply_base {} {
    set core [[ord::get_db_block] getCoreArea]
    set lowest ""
    foreach master $::block_masters {
        foreach inst [macros_of $master] {
            set origin_y [lindex [$inst getOrigin] 1]
            foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne $::block_supply_layer} {
                        continue
                    }
                    set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
                    if {$lowest eq "" || $y < $lowest} {
                        set lowest $y
                    }
                }
            }
        }
    }
    if {$lowest eq ""} {
        error "no block VDD strap on $::block_supply_layer"
    }
    return [microns [expr {$lowest - [$core yMin]}]]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $grid_straps {
    lassign $strap layer width spacing pitch offset from
    if {$from eq "blocks"} {
        set offset [expr {fmod([block_supply_base] + $offset, $pitch)}]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq "-"} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Memories: supply pins are M4 bars across the macro, tied to M5 straps.
# The grid ends at the macro's edge, not at its keep-out, so that the core
# straps still cross the last rail beside it.
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
    -halo {0 0 0 0} -starts_with POWER
lassign $macro_strap layer width spacing pitch offset
add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Hardened blocks: supply pins on their top grid layer, reached by via
# stacks from the mesh above
if {[llength $block_masters]} {
    define_pdn_grid -name blocks -macro -cells $block_masters -voltage_domains CORE \
        -halo {0 0 0 0} -grid_over_pg_pins
    foreach strap $block_straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid blocks -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset
    }
    foreach connect $block_connects {
        lassign $connect lower upper cut_pitch
        add_pdn_connect -grid blocks -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

pdngen -failed_via_report $build_dir/reports/pdn.failed_vias.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_supplies
check_power_grid -net VDD -floorplanning -error_file $build_dir/reports/pdn.VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/reports/pdn.VSS.rpt

save_stage pdn

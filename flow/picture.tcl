# ===========================================================================
# picture.tcl : small PNG of a level's final layout
# ===========================================================================

# Run in OpenROAD with QT_QPA_PLATFORM=offscreen: DESIGN, BUILD_DIR,
# TECH_DIR and PICTURE (the PNG) come from the environment.

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set tech_dir  $::env(TECH_DIR)
source $tech_dir/tech.tcl
source [file join [file dirname [info script]] settings $design.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $memory_lef($master)
}
foreach master $block_masters {
    read_lef [file dirname $build_dir]/$master/abstract/$master.lef
}
read_def $build_dir/final.def

# Cells, macros and signal wires; the supply grid would hide the rest
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $picture_width {*}$options $::env(PICTURE)

# ===========================================================================
# picture.tcl : labelled PNG of a level's final layout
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

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Frame
# ---------------------------------------------------------------------------

# A margin beside the die for the pin markers and a strip below it for the
# legend, both in pixels
set font_size    [expr {max(8, round($picture_width / 48.0))}]
set margin_width [expr {$font_size + 2}]
set legend_width [expr {5 * $font_size + $margin_width}]
set scale        [expr {[$die dx] / $dbu / ($picture_width - 2 * $margin_width)}]

set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set frame  [list [expr {$die_x0 - $margin_width * $scale}] \
                 [expr {$die_y0 - $legend_width * $scale}] \
                 [expr {$die_x1 + $margin_width * $scale}] \
                 [expr {$die_y1 + $margin_width * $scale}]]

# ---------------------------------------------------------------------------
# Core outline
# ---------------------------------------------------------------------------

# The viewer outlines the die and the rows but not the core, so a region on
# the core box is made here and selected, which draws it in the selection
# colour (yellow). The database is never written back.
set core_region [odb::dbRegion_create $block picture_core]
odb::dbBox_create $core_region [$core xMin] [$core yMin] [$core xMax] [$core yMax]

# ---------------------------------------------------------------------------
# Cells and macros
# ---------------------------------------------------------------------------

# Standard cells are below the viewer's size limit at this width, so the
# logic cells are drawn as highlights; taps, end caps and fill are left out
set cells  {}
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells [$inst getName]
    }
}

# Highlight groups: teal cells, then one colour for each macro master
set cell_group   11
set macro_groups {8 3 2 10}

# A macro is labelled with the scope that holds it (g_slice[0], u_pe0) at
# the largest size that fits its width, and with its master below where
# that fits too. A master whose macros are too narrow for a legible label
# is named once under the group, with the scope that the group shares.

# Width of a label in pixels, from the usual sans-serif advances in ems; a
# point of font size is 4/3 of a pixel
proc label_width {text size} {
    set narrow [regexp -all {[ijlrtf1.\[\]()]} $text]
    set ems    [expr {0.35 * $narrow + 0.66 * ([string length $text] - $narrow)}]
    return [expr {$ems * $size * 4 / 3.0}]
}

set labels {}
foreach master [lsort [dict keys $macros]] {
    set insts      [dict get $macros $master]
    set group_box  {1e12 1e12 -1e12 -1e12}
    set shared     {}
    set fits       1
    set own_labels {}
    foreach inst $insts {
        set scopes [split [string map {\\ {}} [$inst getName]] .]
        if {[llength $scopes] > 1} {
            set scopes [lrange $scopes 0 end-1]
        }
        if {$inst eq [lindex $insts 0]} {
            set shared [lrange $scopes 0 end-1]
        }
        while {[lrange $scopes 0 [llength $shared]-1] ne $shared} {
            set shared [lrange $shared 0 end-1]
        }
        set text [lindex $scopes end]

        set box [$inst getBBox]
        set x0  [expr {[$box xMin] / $dbu}]
        set y0  [expr {[$box yMin] / $dbu}]
        set x1  [expr {[$box xMax] / $dbu}]
        set y1  [expr {[$box yMax] / $dbu}]
        lassign $group_box group_x0 group_y0 group_x1 group_y1
        set group_box [list [expr {min($group_x0, $x0)}] [expr {min($group_y0, $y0)}] \
                            [expr {max($group_x1, $x1)}] [expr {max($group_y1, $y1)}]]

        set width  [expr {($x1 - $x0) / $scale}]
        set height [expr {($y1 - $y0) / $scale}]
        set size   [expr {min($font_size, int($font_size * $width / [label_width $text $font_size]))}]
        if {$size < 0.75 * $font_size} {
            set fits 0
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {[label_width $master $size] <= $width && $height >= 4 * $size} {
            set step [expr {0.9 * $size * $scale}]
            lappend own_labels [list $x [expr {$y + $step}] center black $size $text]
            lappend own_labels [list $x [expr {$y - $step}] center black $size $master]
        } else {
            lappend own_labels [list $x $y center black $size $text]
        }
    }

    if {$fits} {
        lappend labels {*}$own_labels
        continue
    }
    lassign $group_box group_x0 group_y0 group_x1 group_y1
    set x [expr {($group_x0 + $group_x1) / 2}]
    set y [expr {$group_y0 - 0.5 * $font_size * $scale}]
    if {[llength $shared] > 0} {
        lappend labels [list $x $y "top center" white $font_size [join $shared .]]
        set y [expr {$y - 1.8 * $font_size * $scale}]
    }
    lappend labels [list $x $y "top center" white $font_size "[llength $insts] x $master"]
}

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

file delete $::env(PICTURE)

gui::show {
    # Wires, supply pins and fill would hide the placement; signal pins stay
    gui::set_display_controls "Nets/Power"                    visible false
    gui::set_display_controls "Nets/Ground"                   visible false
    gui::set_display_controls "Shape Types/Routing/*"         visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell"  visible false
    gui::set_display_controls "Misc/Instances/Names"          visible false
    gui::set_display_controls "Misc/Regions"                  visible false
    gui::set_display_controls "Misc/Scale bar"                visible false

    foreach cell $cells {
        gui::highlight_inst $cell $cell_group
    }
    set index 0
    foreach master [lsort [dict keys $macros]] {
        foreach inst [dict get $macros $master] {
            gui::highlight_inst [$inst getName] [lindex $macro_groups $index]
        }
        incr index
    }
    select -type Region -name picture_core

    foreach label $labels {
        lassign $label x y anchor color size text
        add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
    }

    # Legend
    set line_y [expr {$die_y0 - ($margin_width + 1.8 * $font_size) * $scale}]
    add_label -position [list $die_x0 $line_y] -anchor "bottom left" -color gray -size $font_size \
        [format "die %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
    add_label -position [list $die_x1 $line_y] -anchor "bottom right" -color teal -size $font_size \
        "standard cells"

    set line_y [expr {$line_y - 1.8 * $font_size * $scale}]
    add_label -position [list $die_x0 $line_y] -anchor "bottom left" -color yellow -size $font_size \
        [format "core %.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

    save_image -area $frame -width $picture_width $::env(PICTURE)
} false

# The viewer only warns when it cannot write the image
if {![file exists $::env(PICTURE)]} {
    error "no picture written to $::env(PICTURE)"
}

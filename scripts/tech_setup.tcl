#!/usr/bin/env tclsh
# ===========================================================================
# tech_setup.tcl : memory list and run-time kit views
# ===========================================================================

# Shapes of the memory release that are withdrawn
set withdrawn {fakeram_256x128}

set vts     {LVT RVT SLVT}
set corners {SS TT FF}
set groups  {AO INVBUF OA SEQ SIMPLE}

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/tech_setup.tcl BUILD_TECH_DIR"
    exit 2
}
set out [lindex $argv 0]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "tech_setup: FLOW_HOME is not set"
    exit 1
}
set kit [file join $env(FLOW_HOME) platforms asap7]
if {![file isdirectory $kit]} {
    puts stderr "tech_setup: no ASAP7 platform at $kit"
    exit 1
}

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

# Replace a link only when it points elsewhere.
proc link_to {target link} {
    if {![file exists $target]} { fail "missing kit file $target" }
    file mkdir [file dirname $link]
    if {![catch {file readlink $link} current] && $current eq $target} { return }
    file delete -force $link
    file link -symbolic $link $target
}

proc gunzip_to {source destination} {
    if {[file exists $destination] && [file mtime $destination] >= [file mtime $source]} { return }
    file mkdir [file dirname $destination]
    set in [open $source rb]
    zlib push gunzip $in
    set part $destination.part
    set copy [open $part wb]
    fcopy $in $copy
    close $in
    close $copy
    file rename -force $part $destination
}

# ---------------------------------------------------------------------------
# Technology and standard cells
# ---------------------------------------------------------------------------

set tech_lef [file join $out lef asap7_tech_1x_201209.lef]
link_to [file join $kit lef asap7_tech_1x_201209.lef] $tech_lef

set cell_lefs {}
set cell_gds  {}
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    set name asap7sc7p5t_28_${tag}_1x_220121a.lef
    link_to [file join $kit lef $name] [file join $out lef $name]
    lappend cell_lefs [file join $out lef $name]
    set name asap7sc7p5t_28_${tag}_220121a.gds
    link_to [file join $kit gds $name] [file join $out gds $name]
    lappend cell_gds [file join $out gds $name]
}

# Liberty by corner; the flow's readers take plain files
array set cell_libs {}
foreach corner $corners {
    set lower [string tolower $corner]
    set cell_libs($lower) {}
    foreach vt $vts {
        foreach group $groups {
            set found [glob -nocomplain -directory [file join $kit lib NLDM] \
                asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            set found [lsearch -all -inline -not $found *_250407*]
            if {[llength $found] != 1} {
                fail "expected one $group $vt $corner library, found [llength $found]"
            }
            set source [lindex $found 0]
            set name [file tail [file rootname $source]]
            if {[file extension $source] ne ".gz"} { set name [file tail $source] }
            set destination [file join $out lib $lower $name]
            if {[file extension $source] eq ".gz"} {
                gunzip_to $source $destination
            } else {
                link_to $source $destination
            }
            lappend cell_libs($lower) $destination
        }
    }
}

# ---------------------------------------------------------------------------
# Memory list
# ---------------------------------------------------------------------------

# A shape is listed when the kit has both its LEF and its Liberty.
set memories {}
set left_out {}
foreach lef [lsort [glob -directory [file join $kit lef] {fake*.lef}]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        lappend left_out "$name withdrawn"
        continue
    }
    set lib [file join $kit lib NLDM $name.lib]
    if {![file exists $lib]} {
        lappend left_out "$name no_liberty"
        continue
    }
    lappend memories $name
}
foreach name $withdrawn {
    if {$name in $memories} { fail "withdrawn shape $name is still listed" }
}

set memory_rows {}
foreach name $memories {
    set lef [file join $out lef $name.lef]
    link_to [file join $kit lef $name.lef] $lef

    # The kit gives one typical view, used at every corner
    set lib [file join $out lib typical $name.lib]
    link_to [file join $kit lib NLDM $name.lib] $lib
    foreach corner $corners {
        link_to [file join $kit lib NLDM $name.lib] [file join $out lib [string tolower $corner] $name.lib]
    }

    set handle [open $lef r]
    set text [read $handle]
    close $handle
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        fail "no SIZE in $name.lef"
    }
    regexp {(\d+)x(\d+)$} $name -> words bits
    lappend memory_rows [list $name $words $bits $width $height]
}

# Views of withdrawn shapes left over from an older run must go.
foreach name $withdrawn {
    foreach stale [glob -nocomplain -directory $out -types {f l} \
            lef/$name.lef lib/*/$name.lib] {
        file delete -force $stale
    }
}

# ---------------------------------------------------------------------------
# Platform files for placement and routing
# ---------------------------------------------------------------------------

foreach name {setRC.tcl rcx_patterns.rules fastroute.tcl} {
    link_to [file join $kit $name] [file join $out platform $name]
}
foreach name {make_tracks.tcl tapcell.tcl pdn} {
    link_to [file join $kit openRoad $name] [file join $out platform $name]
}
foreach name {asap7.lyt asap7.lyp} {
    link_to [file join $kit KLayout $name] [file join $out platform $name]
}
link_to [file join $kit drc asap7.lydrc] [file join $out platform asap7.lydrc]
link_to [file join $kit verilog stdcell] [file join $out verilog]

# ---------------------------------------------------------------------------
# Written lists
# ---------------------------------------------------------------------------

set handle [open [file join $out memories.txt] w]
puts $handle [format "%-22s %6s %6s %9s %9s" name words bits width_um height_um]
foreach row $memory_rows {
    puts $handle [format "%-22s %6s %6s %9s %9s" {*}$row]
}
close $handle

set handle [open [file join $out withdrawn.txt] w]
puts $handle [join $withdrawn \n]
close $handle

# Tcl view, sourced by synthesis and the layout scripts. Paths follow
# tech_dir, so a copy of the project with its build folder still works.
proc under {path} {
    return "\$tech_dir/[string range $path [string length $::out]+1 end]"
}
proc under_all {paths} {
    return [join [lmap path $paths { under $path }]]
}

set handle [open [file join $out tech.tcl] w]
puts $handle "# written by scripts/tech_setup.tcl from $kit"
puts $handle "if {!\[info exists tech_dir\]} { set tech_dir [list $out] }"
puts $handle "set tech_lef [under $tech_lef]"
puts $handle "set cell_lefs \"[under_all $cell_lefs]\""
puts $handle "set cell_gds \"[under_all $cell_gds]\""
foreach corner [lsort [array names cell_libs]] {
    puts $handle "set cell_libs($corner) \"[under_all $cell_libs($corner)]\""
}
puts $handle [list set memories $memories]
puts $handle [list set withdrawn $withdrawn]
foreach name $memories {
    puts $handle "set memory_lef($name) [under [file join $out lef $name.lef]]"
    puts $handle "set memory_lib($name) [under [file join $out lib typical $name.lib]]"
}
puts $handle "set platform_dir \$tech_dir/platform"
puts $handle "set rc_script [under [file join $out platform setRC.tcl]]"
puts $handle "set rcx_rules [under [file join $out platform rcx_patterns.rules]]"
close $handle

puts "tech_setup: [llength $memories] memory shapes listed in [file join $out memories.txt]"
foreach line $left_out {
    puts "tech_setup: left out [lindex $line 0] ([lindex $line 1])"
}
